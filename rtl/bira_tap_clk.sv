// Image access from the TAP, clk side

module bira_tap_clk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        fuse_toggle,
  input  logic        fuse_write,
  input  logic [7:0]  fuse_addr,
  input  logic [63:0] fuse_wdata,
  output logic        fuse_ack_toggle,
  output logic [63:0] fuse_rdata,
  output logic        image_valid,
  input  logic        image_ready,
  output logic        image_write,
  output logic [7:0]  image_addr,
  output logic [63:0] image_wdata,
  input  logic        image_rvalid,
  input  logic [63:0] image_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    READ_WAIT
  } state_t;

  state_t     state;
  logic       toggle_sync;
  logic       tap_in_reset;
  logic [2:0] window;
  logic       hold;
  logic       clk_hold;
  logic       start;
  logic       finish;

  // request toggle and the TAP reset
  bira_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fuse_toggle),
    .q     (toggle_sync)
  );

  bira_reset_sync_remote u_trst_sync (
    .clk       (clk),
    .reset_n   (trst_n),
    .test_mode (test_mode),
    .in_reset  (tap_in_reset)
  );

  // Copy the request toggle, issuing nothing, while either side is in reset
  // and for four cycles after.
  always_ff @(posedge clk) begin
    if (!rst_n || tap_in_reset) begin
      window <= 3'd4;
    end else if (window != 3'd0) begin
      window <= window - 3'd1;
    end
  end

  assign hold = tap_in_reset || (window != 3'd0);
  assign start = (state == IDLE) && !hold && (toggle_sync != fuse_ack_toggle);

  // capture the held request
  always_ff @(posedge clk) begin
    if (start) begin
      image_write <= fuse_write;
      image_addr <= fuse_addr;
      image_wdata <= fuse_wdata;
    end
  end

  assign image_valid = (state == REQUEST);
  assign finish = ((state == REQUEST) && image_ready && image_write) || ((state == READ_WAIT) && image_rvalid);

  // A TAP reset drops a request that the image has not granted yet, so an
  // access is either done whole or not at all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (image_ready && image_write) begin
            state <= IDLE;
          end else if (image_ready) begin
            state <= READ_WAIT;
          end else if (hold) begin
            state <= IDLE;
          end
        end
        READ_WAIT: begin
          if (image_rvalid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // acknowledge toggle and the word of the last access
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      fuse_ack_toggle <= toggle_sync;
    end else if (finish) begin
      fuse_ack_toggle <= !fuse_ack_toggle;
    end
  end

  // Mark the hold that follows a clk reset. A TAP reset ends the mark, since
  // the toggle that trst_n clears reaches clk only after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_hold <= 1'b1;
    end else if (tap_in_reset || (window == 3'd0)) begin
      clk_hold <= 1'b0;
    end
  end

  // Change the word only with the acknowledge toggle, since the TCK side
  // captures it without a synchronizer. An access that a clk reset cuts off
  // reads 0, and a toggle moved by trst_n keeps the word. The one exception
  // is a clk reset while the TAP is in reset, as at power-on: it clears the
  // word while the TAP cannot capture.
  always_ff @(posedge clk) begin
    if (!rst_n && tap_in_reset) begin
      fuse_rdata <= 64'h0;
    end else if (!rst_n || hold) begin
      if ((!rst_n || clk_hold) && (toggle_sync != fuse_ack_toggle)) begin
        fuse_rdata <= 64'h0;
      end
    end else if (finish) begin
      fuse_rdata <= image_write ? image_wdata : image_rdata;
    end
  end

endmodule
