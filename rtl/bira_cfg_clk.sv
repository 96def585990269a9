// Register port, clk side

module bira_cfg_clk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        bridge_toggle,
  input  logic        bridge_write,
  input  logic [7:0]  bridge_index,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack_toggle,
  output logic [31:0] bridge_rdata,
  input  logic        iso,
  input  logic        ra_rst_ready_n,
  input  logic        ra_rst_n,
  input  logic        fuse_armed,
  input  logic        fuse_done,
  input  logic        shift_busy,
  output logic        shift_command,
  output logic        reload_command,
  output logic        ctl_valid,
  output logic        ctl_write,
  output logic [5:0]  ctl_addr,
  output logic [31:0] ctl_wdata,
  input  logic        sts_rvalid,
  input  logic [31:0] sts_rdata,
  input  logic        sts_busy,
  output logic        sol_req,
  output logic [8:0]  sol_addr,
  input  logic        sol_valid,
  input  logic [33:0] sol_data
);

  localparam logic [7:0] TOP_STATUS = 8'h40;
  localparam logic [7:0] TOP_COMMAND = 8'h41;
  localparam logic [7:0] SOL_ADDR = 8'h42;
  localparam logic [7:0] SOL_ROWS = 8'h43;
  localparam logic [7:0] SOL_COLS = 8'h44;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    CTL_WAIT,
    SOL_WAIT
  } state_t;

  state_t      state;
  logic        toggle_sync;
  logic        cfg_ready;
  logic [2:0]  window;
  logic        hold;
  logic        start;
  logic        write;
  logic [7:0]  index;
  logic [31:0] wdata;
  logic        ra_open;
  logic        ra_lost;
  logic        finish;
  logic [31:0] finish_rdata;
  logic        sol_loaded;
  logic [19:0] sol_rows;
  logic [13:0] sol_cols;
  logic [31:0] status;

  // request toggle and the register port reset
  bira_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bridge_toggle),
    .q     (toggle_sync)
  );

  bira_sync #(
    .WIDTH (1)
  ) u_cfg_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_ready)
  );

  // Copy the request toggle, issuing nothing, while either side is in reset
  // and for four cycles after. A toggle cleared by a reset is never taken
  // for a new request.
  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_ready) begin
      window <= 3'd4;
    end else if (window != 3'd0) begin
      window <= window - 3'd1;
    end
  end

  assign hold = !cfg_ready || (window != 3'd0);
  assign start = (state == IDLE) && !hold && (toggle_sync != bridge_ack_toggle);

  // partition state
  assign ra_open = !iso && ra_rst_ready_n && ra_rst_n;
  assign ra_lost = iso || !ra_rst_n;

  // capture the held request
  always_ff @(posedge clk) begin
    if (start) begin
      write <= bridge_write;
      index <= bridge_index;
      wdata <= bridge_wdata;
    end
  end

  // status word
  assign status = {26'h0, sts_busy, sol_loaded, iso, shift_busy, fuse_done, fuse_armed};

  // decide completion and its read data
  always_comb begin
    finish = 1'b0;
    finish_rdata = 32'h0;
    case (state)
      DECODE: begin
        if (index[7]) begin
          finish = !ra_open;
        end else if (index == SOL_ADDR) begin
          finish = !write || !ra_open;
          finish_rdata = write ? 32'h0 : {23'h0, sol_addr};
        end else begin
          finish = 1'b1;
          if (!write) begin
            case (index)
              TOP_STATUS: finish_rdata = status;
              SOL_ROWS: finish_rdata = {12'h0, sol_rows};
              SOL_COLS: finish_rdata = {18'h0, sol_cols};
              default: finish_rdata = 32'h0;
            endcase
          end
        end
      end
      CTL_WAIT: begin
        finish = sts_rvalid || ra_lost;
        finish_rdata = (sts_rvalid && !write) ? sts_rdata : 32'h0;
      end
      SOL_WAIT: begin
        finish = sol_valid || ra_lost;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (finish) begin
            state <= IDLE;
          end else if (index[7]) begin
            state <= CTL_WAIT;
          end else begin
            state <= SOL_WAIT;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // acknowledge toggle and read data
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      bridge_ack_toggle <= toggle_sync;
    end else if (finish) begin
      bridge_ack_toggle <= !bridge_ack_toggle;
    end
  end

  // Change the word only with the acknowledge toggle, since cfg_clk loads it
  // two to three cycles after the toggle moves. A reset or hold answers a
  // pending access with 0 and keeps a finished one.
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      if (toggle_sync != bridge_ack_toggle) begin
        bridge_rdata <= 32'h0;
      end
    end else if (finish) begin
      bridge_rdata <= finish_rdata;
    end
  end

  // partition register access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
    end else begin
      ctl_valid <= (state == DECODE) && index[7] && ra_open;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == DECODE) && index[7]) begin
      ctl_write <= write;
      ctl_addr <= index[5:0];
      ctl_wdata <= wdata;
    end
  end

  // top commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_command <= 1'b0;
      reload_command <= 1'b0;
    end else begin
      shift_command <= (state == DECODE) && (index == TOP_COMMAND) && write && wdata[0];
      reload_command <= (state == DECODE) && (index == TOP_COMMAND) && write && wdata[1];
    end
  end

  // solution read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol_req <= 1'b0;
      sol_addr <= 9'h0;
      sol_loaded <= 1'b0;
      sol_rows <= 20'h0;
      sol_cols <= 14'h0;
    end else begin
      sol_req <= (state == DECODE) && (index == SOL_ADDR) && write && ra_open;
      if ((state == DECODE) && (index == SOL_ADDR) && write) begin
        sol_addr <= wdata[8:0];
        sol_loaded <= 1'b0;
      end
      if ((state == SOL_WAIT) && sol_valid) begin
        sol_rows <= sol_data[19:0];
        sol_cols <= sol_data[33:20];
        sol_loaded <= 1'b1;
      end
    end
  end

endmodule
