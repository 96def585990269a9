// Register port and register file

module bira_cfg #(
  parameter logic [3:0] ENGINES = 4'd3
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        ack_rst_n,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        iso,
  output logic        ra_reset,
  output logic        bridge_toggle,
  output logic        bridge_write,
  output logic [7:0]  bridge_index,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack_toggle,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] IDENT = 32'h4842_0100 | {28'h0, ENGINES};

  logic        ack_sync;
  logic [2:0]  window;
  logic        active;
  logic        waiting;
  logic        is_ident;
  logic        is_ctrl;
  logic        is_top_clk;
  logic        is_ra;
  logic        is_remote;
  logic        start;
  logic        local_done;
  logic        launch;
  logic        remote_done;
  logic        iso_flop;
  logic        ra_reset_flop;
  logic [31:0] local_rdata;

  // acknowledge toggle from the clk side
  bira_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (bridge_ack_toggle),
    .q     (ack_sync)
  );

  // Ignore the acknowledge toggle for four cycles after reset, while the clk
  // side copies the cleared request toggle back. cfg_clk registers do not
  // wait for it.
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      window <= 3'd4;
    end else if (window != 3'd0) begin
      window <= window - 3'd1;
    end
  end

  assign active = ack_rst_n && (window == 3'd0);

  // address decode
  assign is_ident = (cfg_addr == 16'h0000);
  assign is_ctrl = (cfg_addr == 16'h0004);
  assign is_top_clk = (cfg_addr[15:5] == 11'h008) && (cfg_addr[4:2] <= 3'd4) && (cfg_addr[1:0] == 2'b00);
  assign is_ra = (cfg_addr[15:8] == 8'h02) && (cfg_addr[1:0] == 2'b00);
  assign is_remote = is_top_clk || is_ra;

  // A request is taken one cycle after cfg_ack at the earliest, because
  // cfg_req is still high for the finished access in the acknowledge cycle.
  assign start = ack_rst_n && cfg_req && !cfg_ack && !waiting;
  assign local_done = start && !is_remote;
  assign launch = start && active && is_remote && (bridge_toggle == ack_sync);
  assign remote_done = active && waiting && (bridge_toggle == ack_sync);

  // local read data
  always_comb begin
    local_rdata = 32'h0;
    if (is_ident) begin
      local_rdata = IDENT;
    end else if (is_ctrl) begin
      local_rdata = {30'h0, ra_reset_flop, iso_flop};
    end
  end

  // launch a clk-domain access
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      bridge_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (launch) begin
      bridge_toggle <= !bridge_toggle;
      waiting <= 1'b1;
    end else if (remote_done) begin
      waiting <= 1'b0;
    end
  end

  // hold the request fields
  always_ff @(posedge cfg_clk) begin
    if (launch) begin
      bridge_write <= cfg_write;
      bridge_index <= cfg_addr[9:2];
      bridge_wdata <= cfg_wdata;
    end
  end

  // acknowledge
  always_ff @(posedge cfg_clk) begin
    if (!ack_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= local_done || remote_done;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'h0;
    end else if (remote_done) begin
      cfg_rdata <= bridge_rdata;
    end else if (local_done) begin
      cfg_rdata <= cfg_write ? 32'h0 : local_rdata;
    end
  end

  // ISO and RA_RESET are non-scan flops set straight from the pin, so a
  // register port reset isolates the partition even with cfg_clk stopped.
  // The set is released while the register port logic is still in reset,
  // so the data input equals the output and recovery timing is harmless.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      iso_flop <= 1'b1;
      ra_reset_flop <= 1'b1;
    end else if (local_done && is_ctrl && cfg_write) begin
      iso_flop <= cfg_wdata[0];
      ra_reset_flop <= cfg_wdata[1];
    end
  end

  // open both in test mode
  assign iso = iso_flop && !test_mode;
  assign ra_reset = ra_reset_flop && !test_mode;

endmodule
