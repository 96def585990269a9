// Hornby-BIRA top-level testbench

`timescale 1ns/1ps

module hornby_bira_tb;

  // Register addresses
  localparam logic [15:0] IDENT = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] TOP_STATUS = 16'h0100;
  localparam logic [15:0] TOP_COMMAND = 16'h0104;
  localparam logic [15:0] SOL_ADDR = 16'h0108;
  localparam logic [15:0] SOL_ROWS = 16'h010C;
  localparam logic [15:0] SOL_COLS = 16'h0110;
  localparam logic [15:0] RA_STATUS = 16'h0200;
  localparam logic [15:0] RA_COMMAND = 16'h0204;
  localparam logic [15:0] RANGE = 16'h0208;
  localparam logic [15:0] RA_ERROR = 16'h020C;
  localparam logic [15:0] MEMORIES_FAILING = 16'h0210;
  localparam logic [15:0] MEMORIES_UNREPAIRABLE = 16'h0214;
  localparam logic [15:0] MALFORMED = 16'h0218;
  localparam logic [15:0] INGRESS_LATENCY_MAX = 16'h021C;
  localparam logic [15:0] MEMORY_CYCLES_MAX = 16'h0220;
  localparam logic [15:0] ANALYSIS_CYCLES = 16'h0224;
  localparam logic [15:0] IMAGE_NEXT = 16'h0228;
  localparam logic [15:0] RA_CONFIG = 16'h022C;
  localparam logic [15:0] RECORDS = 16'h0230;
  localparam logic [15:0] FIRST_STEP = 16'h0240;

  // Register fields
  localparam int BUSY = 0;
  localparam int LOG_STALE = 2;
  localparam int CLEARING = 3;
  localparam int ISO_CLK = 3;
  localparam int SOL_VALID = 4;
  localparam logic [31:0] COMMAND_CLEAR = 32'h1;
  localparam logic [31:0] COMMAND_START = 32'h2;
  localparam logic [31:0] COMMAND_SHIFT = 32'h1;
  localparam logic [31:0] COMMAND_RELOAD = 32'h2;
  localparam logic [23:0] IDENT_CODE = 24'h484201;

  // TAP
  localparam logic [31:0] IDCODE = 32'h10B1_A001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_FUSE = 4'b0010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Sizes
  localparam int MEMORIES = 512;
  localparam int RING_BITS = 64 * 34;
  localparam int FUSE_WORDS = 512;
  localparam int ENTRIES = 32768;
  localparam int PHASES = 20;
  localparam int CHANNEL_RECORDS = 4096;
  localparam int ORDERED_RECORDS = 16384;
  localparam int REGISTER_CHECKS = 512;
  localparam int ALTERNATIVES = 8;
  localparam int RELEASE_EDGES = 3;

  // Vector kinds
  localparam logic [7:0] KIND_RECORD = 8'h01;
  localparam logic [7:0] KIND_SOLUTION = 8'h02;
  localparam logic [7:0] KIND_IMAGE = 8'h03;
  localparam logic [7:0] KIND_REGISTER = 8'h04;
  localparam logic [7:0] KIND_RING = 8'h05;
  localparam logic [7:0] KIND_FUSE = 8'h06;
  localparam logic [7:0] KIND_ALTERNATIVE = 8'h07;
  localparam logic [7:0] KIND_STEPS = 8'h08;
  localparam logic [7:0] KIND_END = 8'hFF;

  // Addresses that no register uses
  localparam logic [15:0] UNLISTED [10] = '{16'h0008, 16'h00FC, 16'h0114, 16'h01FC, 16'h0234, 16'h023C, 16'h0260,
                                            16'h0300, 16'h8000, 16'hFFFC};

  // Design pins
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         tck;
  logic         trst_n;
  logic [7:0]   in_valid;
  logic [511:0] in_data;
  logic [7:0]   in_ready;
  logic         fuse_valid;
  logic [31:0]  fuse_data;
  logic         fuse_ready;
  logic [7:0]   ring_data;
  logic [7:0]   ring_shift;
  logic [7:0]   ring_update;
  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode;
  logic         scan_en;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  hornby_bira dut (
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .fuse_valid  (fuse_valid),
    .fuse_data   (fuse_data),
    .fuse_ready  (fuse_ready),
    .ring_data   (ring_data),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name;
  string step_name = "start";
  int errors = 0;
  longint cycle = 0;
  real watchdog_us = 0.0;
  bit monitors_on = 0;
  int engines = 4;
  bit pending_done = 0;

  // Vectors
  logic [95:0] entries [ENTRIES];
  logic [63:0] channel_record [8][CHANNEL_RECORDS];
  int channel_total [8];
  int phase_first [PHASES][8];
  int phase_count [PHASES][8];
  int ordered_channel [ORDERED_RECORDS];
  int ordered_index [ORDERED_RECORDS];
  int ordered_phase [ORDERED_RECORDS];
  int ordered_total;
  logic [33:0] expected_solution [PHASES][MEMORIES];
  bit solution_listed [PHASES][MEMORIES];
  logic [33:0] expected_ring [PHASES][MEMORIES];
  bit ring_listed [PHASES];
  logic [63:0] expected_image [PHASES][256];
  bit image_listed [PHASES][256];
  logic [63:0] alternative_image [PHASES][256][ALTERNATIVES];
  int alternative_count [PHASES][256];
  logic [63:0] fuse_image [PHASES][256];
  bit fuse_listed [PHASES][256];
  logic [15:0] expected_steps [PHASES][MEMORIES];
  bit steps_listed [PHASES][MEMORIES];
  bit timed_phase [PHASES];
  int check_phase [REGISTER_CHECKS];
  logic [15:0] check_address [REGISTER_CHECKS];
  logic [31:0] check_mask [REGISTER_CHECKS];
  logic [31:0] check_value [REGISTER_CHECKS];
  int check_total;

  // Reporting

  task automatic step(input string name);
    step_name = name;
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, name);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns (clk cycle %0d) in '%s': %s", $realtime, cycle, step_name, message);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  function automatic string register_name(input logic [15:0] address);
    case (address)
      IDENT: return "IDENT";
      CTRL: return "CTRL";
      TOP_STATUS: return "TOP_STATUS";
      SOL_ADDR: return "SOL_ADDR";
      SOL_ROWS: return "SOL_ROWS";
      SOL_COLS: return "SOL_COLS";
      RA_STATUS: return "RA_STATUS";
      RANGE: return "RANGE";
      RA_ERROR: return "RA_ERROR";
      MEMORIES_FAILING: return "MEMORIES_FAILING";
      MEMORIES_UNREPAIRABLE: return "MEMORIES_UNREPAIRABLE";
      MALFORMED: return "MALFORMED";
      INGRESS_LATENCY_MAX: return "INGRESS_LATENCY_MAX";
      MEMORY_CYCLES_MAX: return "MEMORY_CYCLES_MAX";
      ANALYSIS_CYCLES: return "ANALYSIS_CYCLES";
      IMAGE_NEXT: return "IMAGE_NEXT";
      RA_CONFIG: return "RA_CONFIG";
      RECORDS: return "RECORDS";
      default: begin
        if (address >= FIRST_STEP && address < FIRST_STEP + 16'h20) begin
          return $sformatf("FIRST_STEP[%0d]", (address - FIRST_STEP) / 4);
        end
        return $sformatf("register 0x%04h", address);
      end
    endcase
  endfunction

  // Clocks

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    clk = 1'b0;
    #(2.0);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Keep cfg_clk and tck a little off their nominal periods, so that their phase to clk wanders.
  initial begin
    cfg_clk = 1'b0;
    #(3.3);
    forever begin
      #(5.002);
      cfg_clk = ~cfg_clk;
    end
  end

  bit tck_running = 1;

  initial begin
    tck = 1'b0;
    #(7.7);
    forever begin
      #(20.006);
      if (tck_running) begin
        tck = ~tck;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  longint cfg_cycle = 0;

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
  end

  // Watchdog

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    finish_run();
  end

  // Reset windows

  // A reset is asserted and released through a three-flop synchronizer, so an edge is quiet from the fourth
  // edge after the reset pin falls to the third edge after it rises. Test mode bypasses the synchronizers, and
  // then every edge from the second after the fall until the rise is quiet. No handshake may complete at a
  // quiet edge.
  realtime clk_reset_fall = -1.0;
  realtime clk_reset_rise = -1.0;
  realtime cfg_reset_fall = -1.0;
  realtime cfg_reset_rise = -1.0;
  realtime last_clk_edge = -1.0;
  realtime last_clk_edge_before = -1.0;
  realtime last_cfg_edge = -1.0;
  int clk_release_edges = RELEASE_EDGES;
  int cfg_release_edges = RELEASE_EDGES;
  int clk_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit ingress_closed = 0;

  always @(negedge rst_n) begin
    clk_reset_fall = $realtime;
  end

  always @(posedge rst_n) begin
    clk_reset_rise = $realtime;
  end

  function automatic string reset_timing(input bit asserted, input realtime fall, input realtime rise,
                                         input int edges);
    if (asserted) begin
      return $sformatf("edge %0d after the reset pin fell at %0.3f ns", edges, fall);
    end
    return $sformatf("edge %0d after the reset pin rose at %0.3f ns", edges, rise);
  endfunction

  always @(negedge cfg_rst_n) begin
    cfg_reset_fall = $realtime;
  end

  always @(posedge cfg_rst_n) begin
    cfg_reset_rise = $realtime;
  end

  always @(posedge clk) begin
    bit quiet;
    last_clk_edge_before = last_clk_edge;
    last_clk_edge = $realtime;
    if (clk_reset_fall > last_clk_edge_before) begin
      clk_reset_edges = 0;
    end
    if (!rst_n || clk_reset_fall > last_clk_edge_before) begin
      clk_reset_edges++;
      clk_release_edges = 0;
      quiet = clk_reset_edges > (test_mode ? 1 : RELEASE_EDGES);
    end else if (clk_release_edges < RELEASE_EDGES) begin
      clk_release_edges++;
      quiet = !test_mode;
    end else begin
      quiet = 0;
    end
    if (quiet && (in_valid & in_ready) != 8'h00) begin
      fail($sformatf("ingress handshake in_valid & in_ready = %08b while the clk domain is in reset (%s)",
                     in_valid & in_ready, reset_timing(clk_release_edges == 0, clk_reset_fall, clk_reset_rise,
                                                       clk_release_edges == 0 ? clk_reset_edges : clk_release_edges)));
    end
    if (quiet && fuse_valid && fuse_ready === 1'b1) begin
      fail($sformatf("fuse handshake while the clk domain is in reset (%s)",
                     reset_timing(clk_release_edges == 0, clk_reset_fall, clk_reset_rise,
                                  clk_release_edges == 0 ? clk_reset_edges : clk_release_edges)));
    end
    if (ingress_closed && (in_valid & in_ready) != 8'h00) begin
      fail($sformatf("ingress handshake %08b while the ingress must be closed", in_valid & in_ready));
    end
  end

  always @(posedge cfg_clk) begin
    bit quiet;
    if (cfg_reset_fall > last_cfg_edge) begin
      cfg_reset_edges = 0;
    end
    if (!cfg_rst_n || cfg_reset_fall > last_cfg_edge) begin
      cfg_reset_edges++;
      cfg_release_edges = 0;
      quiet = cfg_reset_edges > (test_mode ? 1 : RELEASE_EDGES);
    end else if (cfg_release_edges < RELEASE_EDGES) begin
      cfg_release_edges++;
      quiet = !test_mode;
    end else begin
      quiet = 0;
    end
    last_cfg_edge = $realtime;
    if (quiet && cfg_req && cfg_ack === 1'b1) begin
      fail($sformatf("register port handshake while the cfg_clk domain is in reset (%s)",
                     reset_timing(cfg_release_edges == 0, cfg_reset_fall, cfg_reset_rise,
                                  cfg_release_edges == 0 ? cfg_reset_edges : cfg_release_edges)));
    end
    if (monitors_on && !cfg_req && cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack is %b without a request", cfg_ack));
    end
  end

  // Hold in_ready to clk edges, also when ISO or a reset of another domain closes the ingress
  always @(in_ready) begin
    if (monitors_on && $realtime != last_clk_edge) begin
      fail($sformatf("in_ready changed to %08b away from a clk edge (last edge at %0.3f ns)", in_ready,
                     last_clk_edge));
    end
  end

  // Ingress channels

  localparam int IDLE = 0;
  localparam int ONCE = 1;
  localparam int LOOP = 2;

  int channel_mode [8];
  int channel_begin [8];
  int channel_end [8];
  int channel_next [8];
  int channel_passes [8];
  int channel_accepted [8];
  bit channel_stop [8];
  logic channel_valid [8];
  logic [63:0] channel_data [8];
  bit window_open = 0;
  int window_accepted = 0;
  longint handshake_cycle [8][8];
  int handshake_count [8];

  for (genvar c = 0; c < 8; c++) begin : channel
    assign in_valid[c] = channel_valid[c];
    assign in_data[64 * c +: 64] = channel_data[c];

    // Present the next record after every handshake, and withdraw it when the channel is stopped
    always @(negedge clk) begin
      if (channel_stop[c]) begin
        channel_mode[c] = IDLE;
        channel_stop[c] = 0;
      end
      if (channel_mode[c] != IDLE && channel_next[c] >= channel_end[c]) begin
        if (channel_mode[c] == LOOP && channel_end[c] > channel_begin[c]) begin
          channel_next[c] = channel_begin[c];
          channel_passes[c]++;
        end else begin
          channel_mode[c] = IDLE;
        end
      end
      if (channel_mode[c] == IDLE) begin
        channel_valid[c] <= 1'b0;
        channel_data[c] <= 64'h0;
      end else begin
        channel_valid[c] <= 1'b1;
        channel_data[c] <= channel_record[c][channel_next[c]];
      end
    end

    // Count handshakes
    always @(posedge clk) begin
      if (channel_valid[c] && in_ready[c] === 1'b1) begin
        channel_next[c]++;
        channel_accepted[c]++;
        if (window_open) begin
          window_accepted++;
        end
        if (handshake_count[c] < 8) begin
          handshake_cycle[c][handshake_count[c]] = cycle;
        end
        handshake_count[c]++;
      end
    end
  end

  task automatic channels_idle();
    for (int c = 0; c < 8; c++) begin
      channel_mode[c] = IDLE;
      channel_valid[c] = 1'b0;
      channel_data[c] = 64'h0;
      channel_stop[c] = 0;
    end
  endtask

  task automatic send_phase(input int phase, input int mode);
    for (int c = 0; c < 8; c++) begin
      channel_begin[c] = phase_first[phase][c];
      channel_end[c] = phase_first[phase][c] + phase_count[phase][c];
      channel_next[c] = channel_begin[c];
      channel_passes[c] = 0;
      channel_stop[c] = 0;
      channel_mode[c] = phase_count[phase][c] > 0 ? mode : IDLE;
    end
  endtask

  task automatic stop_channels();
    for (int c = 0; c < 8; c++) begin
      channel_stop[c] = 1;
    end
    @(negedge clk);
    @(negedge clk);
  endtask

  function automatic bit channels_done();
    for (int c = 0; c < 8; c++) begin
      if (channel_mode[c] != IDLE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit first_pass_done(input int phase);
    for (int c = 0; c < 8; c++) begin
      if (phase_count[phase][c] > 0 && channel_passes[c] == 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_channels(input int limit_cycles);
    int waited = 0;
    while (!channels_done() && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!channels_done()) begin
      for (int c = 0; c < 8; c++) begin
        if (channel_mode[c] != IDLE) begin
          fail($sformatf("channel %0d: %0d of its %0d records accepted within %0d cycles", c,
                         channel_next[c] - channel_begin[c], channel_end[c] - channel_begin[c], limit_cycles));
        end
      end
      stop_channels();
    end
  endtask

  task automatic wait_first_pass(input int phase, input int limit_cycles);
    int waited = 0;
    while (!first_pass_done(phase) && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!first_pass_done(phase)) begin
      fail($sformatf("the pool of phase %0d did not go round once within %0d cycles", phase, limit_cycles));
    end
  endtask

  // Send the records of a phase one at a time, in file order, with the pipeline empty in between
  task automatic send_spaced(input int phase, input int gap_cycles);
    for (int k = 0; k < ordered_total; k++) begin
      int c;
      if (ordered_phase[k] != phase) begin
        continue;
      end
      c = ordered_channel[k];
      channel_begin[c] = ordered_index[k];
      channel_end[c] = ordered_index[k] + 1;
      channel_next[c] = ordered_index[k];
      channel_mode[c] = ONCE;
      wait_channels(200);
      repeat (gap_cycles) @(posedge clk);
    end
  endtask

  // Fuse port

  int fuse_phase = 0;
  int fuse_index = 0;
  int fuse_gap = 0;
  int fuse_idle = 0;
  bit fuse_active = 0;
  bit ring_shift_forbidden = 0;
  longint fuse_last_cycle = 0;

  function automatic logic [31:0] fuse_word(input int phase, input int index);
    logic [63:0] word = fuse_image[phase][index / 2];
    return index % 2 == 0 ? word[31:0] : word[63:32];
  endfunction

  always @(negedge clk) begin
    if (!fuse_active || fuse_index >= FUSE_WORDS) begin
      fuse_valid <= 1'b0;
    end else if (fuse_idle > 0) begin
      fuse_idle--;
      fuse_valid <= 1'b0;
    end else begin
      fuse_valid <= 1'b1;
      fuse_data <= fuse_word(fuse_phase, fuse_index);
    end
  end

  always @(posedge clk) begin
    if (fuse_valid && fuse_ready === 1'b1) begin
      fuse_index++;
      fuse_idle = fuse_gap;
      if (fuse_index == FUSE_WORDS) begin
        fuse_last_cycle = cycle;
        fuse_active = 0;
        ring_shift_forbidden = 0;
      end
    end
  end

  // Note each image write that still waits for the image port when the next pair begins. fuse_ready low ahead of
  // word 2j+1 marks the write of image word j-1.
  localparam int STALLS = 64;
  int stalled_word [STALLS];
  int stalled_total = 0;

  always @(posedge clk) begin
    if (fuse_active && fuse_valid && fuse_ready === 1'b0 && fuse_index % 2 == 1 && fuse_index >= 3) begin
      int word = fuse_index / 2 - 1;
      if (stalled_total > 0 && stalled_word[stalled_total - 1] == word) begin
        // same wait, next cycle
      end else if (stalled_total == STALLS) begin
        fail($sformatf("more than %0d image writes of the fuse loader waited in one reload", STALLS));
      end else begin
        stalled_word[stalled_total] = word;
        stalled_total++;
      end
    end
  end

  task automatic load_fuses(input int phase, input int gap);
    if (!ring_listed[phase]) begin
      fail($sformatf("no ring streams listed for phase %0d", phase));
    end
    fuse_phase = phase;
    fuse_index = 0;
    fuse_gap = gap;
    fuse_idle = 0;
    fuse_active = 1;
  endtask

  // Repair rings

  logic [33:0] ring_word [8][64];
  int ring_bits [8];
  bit ring_update_before [8];
  int ring_updates = 0;
  int ring_expect_phase = -1;
  bit ring_contents_open = 0;
  int ring_activity = 0;
  longint ring_first_cycle [8];
  int ring_pause_cycles [8];
  longint shift_first_cycle [8];
  longint shift_update_cycle [8];
  int shift_pause_cycles [8];

  for (genvar r = 0; r < 8; r++) begin : ring

    // Collect each ring's stream and compare it at ring_update
    always @(posedge clk) begin
      if (!monitors_on || !rst_n) begin
        ring_bits[r] = 0;
        ring_update_before[r] = 0;
        ring_pause_cycles[r] = 0;
      end else begin
        if (ring_shift[r] === 1'b1) begin
          ring_activity++;
          if (ring_bits[r] == 0) begin
            ring_first_cycle[r] = cycle;
          end
          if (ring_shift_forbidden) begin
            fail($sformatf("ring %0d shifts although no shift may run now", r));
            ring_shift_forbidden = 0;
          end
          if (ring_bits[r] < RING_BITS) begin
            ring_word[r][ring_bits[r] / 34][ring_bits[r] % 34] = ring_data[r];
          end else if (ring_bits[r] == RING_BITS) begin
            fail($sformatf("ring %0d shifts more than %0d bits", r, RING_BITS));
          end
          ring_bits[r]++;
        end else if (ring_shift[r] !== 1'b0) begin
          fail($sformatf("ring_shift[%0d] is %b", r, ring_shift[r]));
        end else if (ring_data[r] !== 1'b0) begin
          fail($sformatf("ring_data[%0d] is %b while ring_shift[%0d] is 0", r, ring_data[r], r));
        end else if (ring_bits[r] > 0 && ring_bits[r] < RING_BITS) begin
          ring_pause_cycles[r]++;
        end
        if (ring_update[r] === 1'b1) begin
          check_ring(r);
        end else if (ring_update[r] !== 1'b0) begin
          fail($sformatf("ring_update[%0d] is %b", r, ring_update[r]));
        end
        ring_update_before[r] = ring_update[r] === 1'b1;
      end
    end
  end

  task automatic check_ring(input int r);
    if (ring_update_before[r]) begin
      fail($sformatf("ring_update[%0d] is 1 for more than one cycle", r));
      return;
    end
    if (ring_shift[r] !== 1'b0) begin
      fail($sformatf("ring_update[%0d] with ring_shift[%0d] at 1", r, r));
    end
    if (ring_bits[r] != RING_BITS) begin
      fail($sformatf("ring_update[%0d] after %0d bits, not %0d", r, ring_bits[r], RING_BITS));
    end else if (ring_contents_open) begin
      // Check only the length and ring_update, because the image changes during this shift
    end else if (ring_expect_phase < 0) begin
      fail($sformatf("ring_update[%0d] when no ring shift was started", r));
    end else begin
      for (int position = 0; position < 64; position++) begin
        logic [33:0] expected = expected_ring[ring_expect_phase][64 * r + position];
        if (ring_word[r][position] !== expected) begin
          fail($sformatf("ring %0d position %0d (memory %0d): expected %09h, shifted out %09h", r, position,
                         64 * r + position, expected, ring_word[r][position]));
          break;
        end
      end
    end
    shift_first_cycle[r] = ring_first_cycle[r];
    shift_update_cycle[r] = cycle;
    shift_pause_cycles[r] = ring_pause_cycles[r];
    ring_pause_cycles[r] = 0;
    ring_bits[r] = 0;
    ring_updates++;
  endtask

  // Hold the last shift of every ring to 2176 cycles without a pause, and report when each ring began
  task automatic check_shift_timing(input string image);
    string offsets = "";
    for (int r = 0; r < 8; r++) begin
      longint length = shift_update_cycle[r] - shift_first_cycle[r];
      if (shift_pause_cycles[r] != 0 || length != RING_BITS) begin
        fail($sformatf("ring %0d with %s: ring_update %0d cycles after the first bit, with ring_shift at 0 for %0d %s",
                       r, image, length, shift_pause_cycles[r],
                       $sformatf("of them, not %0d cycles of ring_shift at 1 and then ring_update", RING_BITS)));
      end
      offsets = {offsets, $sformatf(" %0d", shift_first_cycle[r] - shift_first_cycle[0])};
    end
    $display("[%10.3f us] %s: %s, first bits of rings 0 to 7 at%s cycles from ring 0's", $realtime / 1000.0,
             test_name, image, offsets);
  endtask

  task automatic wait_rings(input int updates_before, input int limit_cycles);
    int waited = 0;
    while (ring_updates < updates_before + 8 && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (ring_updates < updates_before + 8) begin
      fail($sformatf("%0d of 8 rings updated within %0d cycles", ring_updates - updates_before, limit_cycles));
    end
    repeat (2) @(posedge clk);
    ring_expect_phase = -1;
  endtask

  // Register port

  // One process drives every register access, so that a call site holds only a few assignments.
  bit cfg_pending = 0;
  bit cfg_holding = 0;
  bit cfg_request_write = 0;
  logic [15:0] cfg_request_address = '0;
  logic [31:0] cfg_request_data = '0;
  bit cfg_request_check = 0;
  logic [31:0] cfg_request_mask = '0;
  logic [31:0] cfg_request_expected = '0;
  logic [31:0] cfg_result = '0;
  int clk_accesses = 0;

  // Drop the request in the cycle after an acknowledge unless the next access is waiting by then.
  always @(negedge cfg_clk) begin
    if (cfg_holding && !cfg_pending) begin
      cfg_req = 1'b0;
      cfg_holding = 0;
    end
  end

  always begin
    int edges;
    int limit;
    bit reset_seen;
    realtime begun;
    logic [31:0] value;
    string access;
    wait (cfg_pending);
    @(negedge cfg_clk);
    begun = $realtime;
    cfg_req = 1'b1;
    cfg_write = cfg_request_write;
    cfg_addr = cfg_request_address;
    cfg_wdata = cfg_request_data;
    cfg_holding = 0;
    if (cfg_request_address >= 16'h0100) begin
      clk_accesses++;
    end
    edges = 0;
    reset_seen = 0;
    forever begin
      @(posedge cfg_clk);
      edges++;
      if (!cfg_rst_n || cfg_reset_fall > begun || begun - cfg_reset_rise < 50.0) begin
        reset_seen = 1;
      end
      if (cfg_ack === 1'b1 || edges >= 400) begin
        break;
      end
    end
    value = cfg_rdata;
    access = $sformatf("%s of %s", cfg_request_write ? "write" : "read", register_name(cfg_request_address));
    limit = cfg_request_address == IDENT || cfg_request_address == CTRL ? 2 : 12;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("%s: no acknowledge within %0d cycles", access, edges));
      value = 32'h0;
    end else if (!reset_seen && edges > limit) begin
      fail($sformatf("%s took %0d cfg_clk cycles, over %0d", access, edges, limit));
    end
    if (!cfg_request_write && $isunknown(value)) begin
      fail($sformatf("%s returned %h", access, value));
    end
    if (cfg_request_check && (value & cfg_request_mask) !== (cfg_request_expected & cfg_request_mask)) begin
      fail($sformatf("%s: expected %08h under mask %08h, read %08h", register_name(cfg_request_address),
                     cfg_request_expected, cfg_request_mask, value));
    end
    cfg_result = value;
    cfg_holding = 1;
    cfg_pending = 0;
  end

  task automatic cfg_call(input bit write, input logic [15:0] address, input logic [31:0] data, input bit check,
                          input logic [31:0] mask, input logic [31:0] expected, output logic [31:0] value);
    wait (!cfg_pending);
    cfg_request_write = write;
    cfg_request_address = address;
    cfg_request_data = data;
    cfg_request_check = check;
    cfg_request_mask = mask;
    cfg_request_expected = expected;
    cfg_pending = 1;
    wait (!cfg_pending);
    value = cfg_result;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    cfg_call(1'b0, address, 32'h0, 1'b0, 32'h0, 32'h0, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    cfg_call(1'b1, address, value, 1'b0, 32'h0, 32'h0, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] unused;
    cfg_call(1'b0, address, 32'h0, 1'b1, mask, expected, unused);
  endtask

  task automatic check_registers(input int phase);
    int checked = 0;
    for (int k = 0; k < check_total; k++) begin
      if (check_phase[k] == phase) begin
        expect_register(check_address[k], check_mask[k], check_value[k]);
        checked++;
      end
    end
    if (checked == 0) begin
      fail($sformatf("no register values listed for phase %0d", phase));
    end
  endtask

  task automatic check_solution(input int phase, input int memory);
    logic [31:0] status;
    logic [31:0] rows;
    logic [31:0] columns;
    logic [33:0] expected;
    int polls = 0;
    expected = expected_solution[phase][memory];
    write_register(SOL_ADDR, memory);
    do begin
      read_register(TOP_STATUS, status);
      polls++;
    end while (!status[SOL_VALID] && polls < 4);
    if (!status[SOL_VALID]) begin
      fail($sformatf("SOL_VALID stays 0 after SOL_ADDR = %0d", memory));
      return;
    end
    read_register(SOL_ROWS, rows);
    read_register(SOL_COLS, columns);
    if (rows !== {12'h0, expected[19:0]} || columns !== {18'h0, expected[33:20]}) begin
      fail($sformatf("solution of memory %0d: expected %09h (rows %05h, columns %04h), read rows %08h, columns %08h",
                     memory, expected, expected[19:0], expected[33:20], rows, columns));
    end
  endtask

  // Read listed solutions until the analysis ends. SOL_ADDR is acknowledged only once the solution is loaded.
  task automatic read_solutions_busy(input int phase, input int first, input int last, output int busy_reads);
    logic [31:0] status;
    logic [31:0] rows;
    logic [31:0] columns;
    logic [33:0] expected;
    busy_reads = 0;
    for (int memory = first; memory <= last; memory++) begin
      if (!solution_listed[phase][memory]) begin
        continue;
      end
      expected = expected_solution[phase][memory];
      write_register(SOL_ADDR, memory);
      read_register(SOL_ROWS, rows);
      read_register(SOL_COLS, columns);
      if (rows !== {12'h0, expected[19:0]} || columns !== {18'h0, expected[33:20]}) begin
        fail($sformatf("solution of memory %0d during an analysis: expected %09h, read rows %08h, columns %08h",
                       memory, expected, rows, columns));
      end
      if (busy_reads % 2 == 1) begin
        read_register(RA_STATUS, status);
        if (!status[BUSY]) begin
          break;
        end
      end
      busy_reads++;
    end
    $display("[%10.3f us] %s: %0d solutions read back during the analysis", $realtime / 1000.0, test_name,
             busy_reads);
  endtask

  task automatic check_solutions(input int phase);
    int checked = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (solution_listed[phase][memory]) begin
        check_solution(phase, memory);
        checked++;
      end
    end
    $display("[%10.3f us] %s: %0d solutions read back", $realtime / 1000.0, test_name, checked);
  endtask

  // Analysis commands

  task automatic wait_status(input int field, input bit value, input int limit_reads);
    logic [31:0] status;
    int reads = 0;
    do begin
      read_register(RA_STATUS, status);
      reads++;
    end while (status[field] !== value && reads < limit_reads);
    if (status[field] !== value) begin
      fail($sformatf("RA_STATUS bit %0d stays %b after %0d reads (RA_STATUS %08h)", field, status[field], reads,
                     status));
    end
  endtask

  task automatic clear_log();
    logic [31:0] status;
    int reads = 0;
    write_register(RA_COMMAND, COMMAND_CLEAR);
    do begin
      read_register(RA_STATUS, status);
      reads++;
    end while ((status[LOG_STALE] || status[CLEARING]) && reads < 40);
    if (status[LOG_STALE] || status[CLEARING]) begin
      fail($sformatf("CLEAR does not complete (RA_STATUS %08h)", status));
    end
  endtask

  task automatic start_analysis(input int first, input int last);
    write_register(RANGE, {21'h0, 3'(last), 5'h0, 3'(first)});
    write_register(RA_COMMAND, COMMAND_START);
  endtask

  task automatic wait_analysis(input int limit_reads);
    wait_status(BUSY, 1'b0, limit_reads);
    expect_register(RA_STATUS, 32'h0000_000B, 32'h0000_0002);
  endtask

  task automatic analyse(input int first, input int last, input int phase);
    start_analysis(first, last);
    wait_analysis(600);
    check_registers(phase);
  endtask

  task automatic shift_rings(input int phase);
    int start_updates = ring_updates;
    if (!ring_listed[phase]) begin
      fail($sformatf("no ring streams listed for phase %0d", phase));
    end
    ring_expect_phase = phase;
    write_register(TOP_COMMAND, COMMAND_SHIFT);
    wait_rings(start_updates, 4000);
  endtask

  // Power sequence

  task automatic power_on();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    fuse_data = '0;
    channels_idle();
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    #(1.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    #(30.3);
    rst_n = 1'b1;
    #(17.9);
    cfg_rst_n = 1'b1;
    #(67.1);
    trst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    monitors_on = 1;
  endtask

  task automatic power_up_partition();
    expect_register(CTRL, 32'h3, 32'h3);
    write_register(CTRL, 32'h1);
    write_register(CTRL, 32'h0);
    expect_register(RA_STATUS, 32'h1F, 32'h04);
  endtask

  task automatic read_engines();
    logic [31:0] ident;
    logic [31:0] config_value;
    read_register(IDENT, ident);
    read_register(RA_CONFIG, config_value);
    engines = config_value[3:0];
    if (ident[31:8] !== IDENT_CODE || ident[7:4] !== 4'h0 || ident[3:0] !== config_value[3:0]) begin
      fail($sformatf("IDENT reads %08h with RA_CONFIG %08h", ident, config_value));
    end
    if (engines < 3 || engines > 6) begin
      fail($sformatf("RA_CONFIG gives %0d engines, outside 3 to 6", engines));
      engines = 4;
    end
  endtask

  // TAP

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode_select);
    case (state)
      TEST_LOGIC_RESET: return mode_select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode_select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode_select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode_select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode_select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode_select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode_select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode_select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode_select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode_select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode_select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode_select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode_select ? UPDATE_IR : SHIFT_IR;
      default: return mode_select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the TAP controller from the pins, and hold tdo_en to the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      if (monitors_on && tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR)) begin
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // Requests to the TAP driver
  localparam int TAP_IDLE = 0;
  localparam int TAP_INSTRUCTION = 1;
  localparam int TAP_DATA = 2;
  localparam int TAP_ENTER_SHIFT = 3;
  localparam int TAP_SHIFT = 4;
  localparam int TAP_STEP = 5;

  bit tap_pending = 0;
  int tap_request_kind = TAP_IDLE;
  int tap_request_length = 0;
  int tap_request_pause = -1;
  logic [72:0] tap_request_data = '0;
  logic [72:0] tap_result = '0;

  // Set TMS and TDI after a falling edge of TCK and sample TDO at the next rising edge
  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // Shift a register from Shift-DR or Shift-IR to its Exit1 state, through Pause after bit 'pause' if it is set
  task automatic tap_shift(input int length, input int pause, input logic [72:0] data_in,
                           output logic [72:0] data_out);
    bit unused;
    data_out = '0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1 || bit_index == pause, data_in[bit_index], data_out[bit_index]);
      if (bit_index == pause && bit_index != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
  endtask

  always begin
    bit unused;
    logic [72:0] captured;
    wait (tap_pending);
    captured = '0;
    case (tap_request_kind)
      TAP_INSTRUCTION: begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_shift(4, tap_request_pause, tap_request_data, captured);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
      TAP_DATA: begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_shift(tap_request_length, tap_request_pause, tap_request_data, captured);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
      TAP_ENTER_SHIFT: begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
      TAP_SHIFT: begin
        for (int bit_index = 0; bit_index < tap_request_length; bit_index++) begin
          tap_step(1'b0, tap_request_data[bit_index], captured[bit_index]);
        end
      end
      TAP_STEP: begin
        tap_step(tap_request_data[0], tap_request_data[1], captured[0]);
      end
      default: begin
        repeat (tap_request_length) tap_step(1'b0, 1'b0, unused);
      end
    endcase
    tap_result = captured;
    tap_pending = 0;
  end

  task automatic tap_call(input int kind, input int length, input logic [72:0] data, output logic [72:0] captured);
    wait (!tap_pending);
    tap_request_kind = kind;
    tap_request_length = length;
    tap_request_data = data;
    tap_pending = 1;
    wait (!tap_pending);
    captured = tap_result;
    tap_request_pause = -1;
  endtask

  // Same, with a stop in Pause-DR or Pause-IR after bit 'pause'
  task automatic tap_call_paused(input int kind, input int length, input int pause, input logic [72:0] data,
                                 output logic [72:0] captured);
    wait (!tap_pending);
    tap_request_pause = pause;
    tap_call(kind, length, data, captured);
  endtask

  task automatic tap_idle(input int cycles);
    logic [72:0] unused;
    tap_call(TAP_IDLE, cycles, 73'h0, unused);
  endtask

  // Shift an instruction from Run-Test/Idle and return to it
  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [72:0] result;
    tap_call(TAP_INSTRUCTION, 4, {69'h0, code}, result);
    captured = result[3:0];
  endtask

  // Shift a data register from Run-Test/Idle through Update-DR and back
  task automatic tap_data(input int length, input logic [72:0] data_in, output logic [72:0] data_out);
    tap_call(TAP_DATA, length, data_in, data_out);
  endtask

  task automatic tap_check_idcode(input string when);
    logic [72:0] captured;
    tap_data(32, 73'h0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE %s: expected %08h, shifted out %08h", when, IDCODE, captured[31:0]));
    end
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [3:0] captured;
    tap_instruction(code, captured);
    if (captured !== IR_IDCODE) begin
      fail($sformatf("Capture-IR gives %04b, not 0001", captured));
    end
  endtask

  // One FUSE scan: issue an access and return what Capture-DR held from the previous one
  task automatic fuse_scan(input bit write, input logic [7:0] address, input logic [63:0] data,
                           output logic [72:0] captured);
    tap_data(73, {write, address, data}, captured);
  endtask

  task automatic fuse_write(input logic [7:0] address, input logic [63:0] data);
    logic [72:0] unused;
    fuse_scan(1'b1, address, data, unused);
  endtask

  // Read a word with two scans; the second checks the address that Capture-DR reports
  task automatic fuse_read(input logic [7:0] address, output logic [63:0] data);
    logic [72:0] captured;
    fuse_scan(1'b0, address, 64'h0, captured);
    fuse_scan(1'b0, address, 64'h0, captured);
    if (captured[72] !== 1'b0 || captured[71:64] !== address) begin
      fail($sformatf("FUSE capture after reading word %0d holds flag %b and address %0d", address, captured[72],
                     captured[71:64]));
    end
    data = captured[63:0];
  endtask

  task automatic expect_image_word(input int phase, input int address);
    logic [63:0] word;
    fuse_read(address, word);
    if (word !== expected_image[phase][address]) begin
      fail($sformatf("image word %0d through the TAP: expected %016h, read %016h", address,
                     expected_image[phase][address], word));
    end
  endtask

  // Shift a FUSE request and stop in Update-DR, at whose falling edge the access starts
  task automatic fuse_update(input logic [72:0] request);
    logic [72:0] unused;
    tap_call(TAP_ENTER_SHIFT, 0, 73'h0, unused);
    tap_call(TAP_SHIFT, 72, request, unused);
    tap_call(TAP_STEP, 1, {71'h0, request[72], 1'b1}, unused);
    tap_call(TAP_STEP, 1, 73'h1, unused);
  endtask

  // Stop TCK low after the next falling edge
  task automatic tck_stop();
    @(negedge tck);
    tck_running = 0;
    #(1.0);
  endtask

  task automatic tck_resume();
    tck_running = 1;
  endtask

  // Reset the TAP with TCK stopped low, then run TCK again from Run-Test/Idle
  task automatic tap_reset_stopped(input real wait_before = 0.0);
    tck_stop();
    #(wait_before);
    trst_n = 1'b0;
    #(60.0);
    trst_n = 1'b1;
    tms = 1'b0;
    tck_resume();
    @(posedge tck);
  endtask

  // Report how many cases a step checked, and fail when the vectors held none
  task automatic report_checked(input string what, input int count);
    $display("[%10.3f us] %s: %0d %s checked", $realtime / 1000.0, test_name, count, what);
    if (count == 0) begin
      fail($sformatf("no %s in the vectors", what));
    end
  endtask

  // Pulse trst_n between two clk edges with TCK stopped, then check that
  // Capture-DR of the fuse register still holds the word last read
  task automatic trst_pulse_keeps_capture(input logic [7:0] address, input logic [63:0] expected);
    logic [72:0] captured;
    tck_stop();
    @(posedge clk);
    #(0.3);
    trst_n = 1'b0;
    #(0.4);
    trst_n = 1'b1;
    #(100.0);
    tms = 1'b0;
    tck_resume();
    @(posedge tck);
    tap_select(IR_FUSE);
    fuse_scan(1'b0, address, 64'h0, captured);
    if (captured[63:0] !== expected) begin
      fail($sformatf("FUSE capture after a short trst_n pulse holds %016h, not the last read's %016h",
                     captured[63:0], expected));
    end
  endtask

  // Vector file

  task automatic load_vectors();
    string path;
    int ended = 0;
    path = {"tests/cases/bench_", test_name, ".hex"};
    for (int k = 0; k < ENTRIES; k++) begin
      entries[k] = '0;
    end
    for (int c = 0; c < 8; c++) begin
      channel_total[c] = 0;
      channel_accepted[c] = 0;
      channel_passes[c] = 0;
      for (int phase = 0; phase < PHASES; phase++) begin
        phase_first[phase][c] = 0;
        phase_count[phase][c] = 0;
      end
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      ring_listed[phase] = 0;
      timed_phase[phase] = 0;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        steps_listed[phase][memory] = 0;
        solution_listed[phase][memory] = 0;
        expected_solution[phase][memory] = '0;
        expected_ring[phase][memory] = '0;
      end
      for (int address = 0; address < 256; address++) begin
        image_listed[phase][address] = 0;
        fuse_listed[phase][address] = 0;
        expected_image[phase][address] = '0;
        fuse_image[phase][address] = '0;
        alternative_count[phase][address] = 0;
      end
    end
    ordered_total = 0;
    check_total = 0;
    $readmemh(path, entries);
    for (int k = 0; k < ENTRIES; k++) begin
      logic [7:0] kind;
      int phase;
      int index;
      logic [63:0] value;
      kind = entries[k][95:88];
      phase = int'(entries[k][87:80]);
      index = int'(entries[k][79:64]);
      value = entries[k][63:0];
      if (kind == KIND_END) begin
        ended = 1;
        break;
      end
      if (phase >= PHASES) begin
        fail($sformatf("%s entry %0d: phase %0d out of range", path, k, phase));
        break;
      end
      case (kind)
        KIND_RECORD: begin
          if (index > 7 || channel_total[index] >= CHANNEL_RECORDS || ordered_total >= ORDERED_RECORDS) begin
            fail($sformatf("%s entry %0d: record does not fit", path, k));
            break;
          end
          if (phase_count[phase][index] == 0) begin
            phase_first[phase][index] = channel_total[index];
          end
          channel_record[index][channel_total[index]] = value;
          ordered_channel[ordered_total] = index;
          ordered_index[ordered_total] = channel_total[index];
          ordered_phase[ordered_total] = phase;
          ordered_total++;
          channel_total[index]++;
          phase_count[phase][index]++;
        end
        KIND_SOLUTION: begin
          expected_solution[phase][index % MEMORIES] = value[33:0];
          solution_listed[phase][index % MEMORIES] = 1;
        end
        KIND_IMAGE: begin
          expected_image[phase][index % 256] = value;
          image_listed[phase][index % 256] = 1;
        end
        KIND_REGISTER: begin
          if (check_total < REGISTER_CHECKS) begin
            check_phase[check_total] = phase;
            check_address[check_total] = index[15:0];
            check_mask[check_total] = value[63:32];
            check_value[check_total] = value[31:0];
            check_total++;
          end
        end
        KIND_RING: begin
          expected_ring[phase][index % MEMORIES] = value[33:0];
          ring_listed[phase] = 1;
        end
        KIND_FUSE: begin
          fuse_image[phase][index % 256] = value;
          fuse_listed[phase][index % 256] = 1;
        end
        KIND_STEPS: begin
          expected_steps[phase][index % MEMORIES] = value[15:0];
          steps_listed[phase][index % MEMORIES] = 1;
          timed_phase[phase] = 1;
        end
        KIND_ALTERNATIVE: begin
          if (alternative_count[phase][index % 256] < ALTERNATIVES) begin
            alternative_image[phase][index % 256][alternative_count[phase][index % 256]] = value;
            alternative_count[phase][index % 256]++;
          end
        end
        default: begin
          fail($sformatf("%s entry %0d: unknown kind %02h", path, k, kind));
          break;
        end
      endcase
    end
    if (!ended) begin
      fail($sformatf("%s has no end entry", path));
      finish_run();
    end
    $display("[%10.3f us] %s: %0d records and %0d register values from %s", $realtime / 1000.0, test_name,
             ordered_total, check_total, path);
  endtask

  // Workload: latency, peak window, worst ring, read-back and reload

  task automatic run_workload();
    logic [31:0] value;
    logic [31:0] failing_start;
    logic [31:0] failing_end;
    realtime read_start;
    realtime read_end;
    realtime peak_start;
    realtime peak_end;
    int window_cycles;
    int needed;
    real rate;
    real cycles_per_memory;
    real period;
    int start_updates;
    int busy_reads;
    int more_reads;
    watchdog_us = 500.0;

    step("power-up and CLEAR");
    power_on();
    power_up_partition();
    read_engines();
    $display("FIGURE engines %0d", engines);
    clear_log();

    step("uncontended ingress");
    send_spaced(1, 16);
    repeat (16) @(posedge clk);
    read_register(INGRESS_LATENCY_MAX, value);
    $display("FIGURE ingress_latency_max %0d", value[3:0]);
    if (value[3:0] > 6 || value[3:0] == 0) begin
      fail($sformatf("INGRESS_LATENCY_MAX is %0d cycles, not within 1 to 6", value[3:0]));
    end
    check_registers(1);

    step("log rings 4 and 5");
    send_phase(2, ONCE);
    wait_channels(4000);

    step("peak: stream every channel while rings 4 and 5 are analysed");
    send_phase(3, LOOP);
    repeat (64) @(posedge clk);
    start_analysis(4, 5);
    repeat (32) @(posedge clk);

    // Open the window between two readings of MEMORIES_FAILING
    @(negedge clk);
    read_start = $realtime;
    read_register(MEMORIES_FAILING, failing_start);
    @(negedge clk);
    window_cycles = 2000 / engines;
    window_accepted = 0;
    window_open = 1;
    peak_start = $realtime;
    repeat (window_cycles) @(negedge clk);
    window_open = 0;
    peak_end = $realtime;
    read_register(MEMORIES_FAILING, failing_end);
    read_end = $realtime;
    expect_register(RA_STATUS, 32'h1 << BUSY, 32'h1 << BUSY);
    period = (peak_end - peak_start) / window_cycles;
    rate = 100.0 * window_accepted / (8.0 * window_cycles);
    $display("FIGURE peak_start_ns %0.3f", peak_start);
    $display("FIGURE peak_end_ns %0.3f", peak_end);
    $display("FIGURE ingress_rate_pct %0.2f", rate);
    $display("FIGURE peak_memories %0d", failing_end - failing_start);

    // Busy engines clear a memory each every 40 cycles or faster; allow 200 cycles for the two readings.
    needed = engines * (int'((read_end - read_start) / period) - 200) / 40 - engines;
    if (int'(failing_end - failing_start) < needed) begin
      fail($sformatf("engines fall behind in the peak window: %0d memories in %0.0f cycles with %0d engines, %0s",
                     failing_end - failing_start, (read_end - read_start) / period, engines,
                     $sformatf("%0d needed", needed)));
    end
    if (window_accepted == 0) begin
      fail("no record accepted in the peak window");
    end

    // Finish the pool's first pass, so that every record of rings 0 to 3, 6 and 7 has been sent once
    wait_first_pass(3, 20000);
    stop_channels();
    wait_analysis(400);
    check_registers(2);

    step("worst-case ring 3 with ingress streaming");
    send_phase(3, LOOP);
    repeat (32) @(posedge clk);
    start_analysis(3, 3);
    wait_analysis(400);
    stop_channels();
    check_registers(3);
    read_register(MEMORY_CYCLES_MAX, value);
    $display("FIGURE memory_cycles_max %0d", value[7:0]);
    if (value[7:0] > 40 || value[7:0] == 0) begin
      fail($sformatf("MEMORY_CYCLES_MAX is %0d, not within 1 to 40", value[7:0]));
    end
    read_register(ANALYSIS_CYCLES, value);
    $display("[%10.3f us] %s: ring 3 took %0d cycles", $realtime / 1000.0, test_name, value[23:0]);
    cycles_per_memory = value[23:0] / 64.0;
    $display("FIGURE cycles_per_memory %0.3f", cycles_per_memory);
    if (cycles_per_memory * engines > 40.0) begin
      fail($sformatf("ANALYSIS_CYCLES %0d for 64 memories with %0d engines is over 40 cycles per memory and engine",
                     value[23:0], engines));
    end

    // Retire writes and compressor reads take the solution SRAMs first, so these reads often have to wait a turn.
    step("rings 6 to 7 and 0 to 2, reading finished solutions meanwhile");
    start_analysis(6, 7);
    read_solutions_busy(5, 192, 255, busy_reads);
    wait_analysis(600);
    check_registers(4);
    start_analysis(0, 2);
    read_solutions_busy(5, 256, 511, more_reads);
    busy_reads += more_reads;
    wait_analysis(600);
    check_registers(5);
    if (busy_reads < 4) begin
      fail($sformatf("only %0d solution reads finished while an analysis was busy", busy_reads));
    end

    step("solutions through the register port");
    check_solutions(5);

    step("ring shift from the compressed image");
    shift_rings(5);

    step("image words through the TAP");
    tap_idle(2);
    tap_check_idcode("after power-up");
    tap_select(IR_FUSE);
    for (int address = 0; address < 256; address++) begin
      if (image_listed[5][address]) begin
        expect_image_word(5, address);
      end
    end

    step("fuse reload of the model's image");
    clear_log();
    expect_register(TOP_STATUS, 32'h3, 32'h1);
    start_updates = ring_updates;
    ring_expect_phase = 6;
    load_fuses(6, 0);
    wait_rings(start_updates, 6000);
    expect_register(TOP_STATUS, 32'h7, 32'h2);
  endtask

  // rst_n alone

  // FUSE reads that finish before rst_n, each with its reset length and the wait after it in clk cycles
  localparam int KEPT_CASES = 6;
  localparam logic [7:0] KEPT_ADDRESS [KEPT_CASES] = '{8'h00, 8'h5A, 8'hFF, 8'h81, 8'h3C, 8'hC7};
  localparam logic [63:0] KEPT_WORD [KEPT_CASES] = '{64'h0123_4567_89AB_CDEF, 64'hFFFF_FFFF_FFFF_FFFF,
                                                     64'h8000_0000_0000_0001, 64'hA5C3_0F96_5A3C_F069,
                                                     64'h0000_0000_0000_0100, 64'h7FED_CBA9_8765_4321};
  localparam int KEPT_LOW [KEPT_CASES] = '{4, 7, 12, 9, 5, 11};
  localparam int KEPT_WAIT [KEPT_CASES] = '{20, 57, 120, 33, 88, 71};

  // The request toggle crosses into clk within three edges and the clk side answers a TOP_STATUS read a few
  // edges later, so a reset whose pin falls this many clk edges after the request edge meets a finished access.
  localparam int FINISHED_EDGES = 8;

  task automatic pulse_clk_reset(input int low_cycles);
    @(posedge clk);
    #(0.4);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
  endtask

  // Read a word through the FUSE register, let the read finish, then reset the clk domain alone
  task automatic fuse_read_across_reset(input logic [7:0] address, input logic [63:0] word, input int low_cycles,
                                        input int wait_cycles);
    logic [72:0] captured;
    fuse_write(address, word);
    fuse_scan(1'b0, address, 64'h0, captured);
    tap_idle(4);
    pulse_clk_reset(low_cycles);
    repeat (wait_cycles) @(posedge clk);
    fuse_scan(1'b0, address, 64'h0, captured);
    if (captured !== {1'b0, address, word}) begin
      fail($sformatf("FUSE read of word %0d finished before a %0d-cycle rst_n: capture %019h, expected %019h",
                     address, low_cycles, captured, {1'b0, address, word}));
    end
  endtask

  // Start a FUSE read of 'address' and let rst_n cut it off, with the pin falling just after the Update-DR edge
  // that starts the access or, if 'early' is set, during Update-DR before it. The last finished read returned
  // 'kept_word' from 'kept_address'.
  task automatic fuse_read_cut_off(input logic [7:0] address, input logic [7:0] kept_address,
                                   input logic [63:0] kept_word, input bit early);
    logic [72:0] captured;
    string when = early ? "before its Update-DR edge" : "just after its Update-DR edge";
    fuse_update({1'b0, address, 64'h0});
    if (early) begin
      #(1.0);
      rst_n = 1'b0;
    end
    pending_done = 0;
    fork
      begin
        @(negedge tck);
        if (!early) begin
          #(0.3);
          rst_n = 1'b0;
        end
        repeat (8) @(posedge clk);
        #(0.3);
        rst_n = 1'b1;
        pending_done = 1;
      end
    join_none
    tap_call(TAP_STEP, 1, 73'h0, captured);
    wait (pending_done);
    repeat (40) @(posedge clk);
    fuse_scan(1'b0, kept_address, 64'h0, captured);
    if (captured !== {1'b0, address, 64'h0}) begin
      fail($sformatf("FUSE read of word %0d with rst_n falling %s: capture %019h, expected address %0d and data 0",
                     address, when, captured, address));
    end
    fuse_scan(1'b0, kept_address, 64'h0, captured);
    if (captured !== {1'b0, kept_address, kept_word}) begin
      fail($sformatf("FUSE read of word %0d after a read that rst_n cut off: capture %019h, expected %019h",
                     kept_address, captured, {1'b0, kept_address, kept_word}));
    end
  endtask

  // Read TOP_STATUS while the clk domain holds 'status', with the rst_n pin falling one clk edge later each time
  // from the request edge on, until the acknowledge comes first
  task automatic top_status_across_reset(input logic [31:0] status);
    int kept = 0;
    int cut = 0;
    int latest_cut = -1;
    int offset;
    logic [31:0] value;
    for (offset = 0; offset < 64; offset++) begin
      wait (!cfg_pending && !cfg_holding);
      pending_done = 0;
      fork
        begin
          read_register(TOP_STATUS, value);
          pending_done = 1;
        end
      join_none
      wait (cfg_req === 1'b1);
      @(posedge cfg_clk);
      repeat (offset) @(posedge clk);
      #(0.4);
      if (pending_done) begin
        break;
      end
      rst_n = 1'b0;
      repeat (4 + offset % 9) @(posedge clk);
      #(0.3);
      rst_n = 1'b1;
      wait (pending_done);
      if (value === status) begin
        kept++;
      end else if (value === 32'h0) begin
        cut++;
        latest_cut = offset;
        if (offset >= FINISHED_EDGES) begin
          fail($sformatf("TOP_STATUS read with rst_n falling %0d clk edges after the request edge returned 0, %s",
                         offset, $sformatf("though the clk side had finished it (%08h)", status)));
        end
      end else begin
        fail($sformatf("TOP_STATUS read with rst_n falling %0d clk edges after the request edge returned %08h, %s",
                       offset, value, $sformatf("neither %08h nor 0", status)));
      end
      repeat (8) @(posedge cfg_clk);
    end
    wait (pending_done);
    $display("[%10.3f us] %s: %0d TOP_STATUS reads with rst_n falling 0 to %0d clk edges after the request edge, %s",
             $realtime / 1000.0, test_name, kept + cut, offset - 1,
             $sformatf("%0d returned %08h, %0d returned 0 (the latest at %0d)", kept, status, cut, latest_cut));
    if (kept == 0 || offset <= FINISHED_EDGES) begin
      fail($sformatf("the TOP_STATUS reads across rst_n reached only %0d clk edges after the request edge", offset));
    end
  endtask

  task automatic run_reset_clk();
    logic [31:0] value;
    logic [72:0] captured;
    int start_updates;
    watchdog_us = 500.0;

    step("power-up, then FUSE reads finished before rst_n alone");
    power_on();
    tap_idle(2);
    tap_select(IR_FUSE);
    for (int k = 0; k < KEPT_CASES; k++) begin
      fuse_read_across_reset(KEPT_ADDRESS[k], KEPT_WORD[k], KEPT_LOW[k], KEPT_WAIT[k]);
    end
    $display("[%10.3f us] %s: %0d FUSE reads kept their data through rst_n", $realtime / 1000.0, test_name,
             KEPT_CASES);

    // The loader is armed and the partition isolated, before a reset and after it
    step("TOP_STATUS reads as rst_n falls");
    expect_register(TOP_STATUS, 32'hFFFF_FFFF, 32'h9);
    top_status_across_reset(32'h9);

    step("FUSE reads that rst_n cuts off");
    fuse_read_cut_off(8'h42, KEPT_ADDRESS[KEPT_CASES - 1], KEPT_WORD[KEPT_CASES - 1], 1'b0);
    fuse_read_cut_off(8'h43, KEPT_ADDRESS[KEPT_CASES - 1], KEPT_WORD[KEPT_CASES - 1], 1'b1);

    step("FUSE read data through trst_n");
    tap_idle(4);
    tap_reset_stopped();
    tap_select(IR_FUSE);
    fuse_scan(1'b0, 8'h00, 64'h0, captured);
    if (captured !== {1'b0, 8'h00, KEPT_WORD[KEPT_CASES - 1]}) begin
      fail($sformatf("FUSE capture after trst_n: %019h, expected address 0 and the last read's %016h", captured,
                     KEPT_WORD[KEPT_CASES - 1]));
    end

    step("boot image");
    expect_register(TOP_STATUS, 32'h3, 32'h1);
    start_updates = ring_updates;
    ring_expect_phase = 1;
    load_fuses(1, 0);
    wait_rings(start_updates, 6000);
    power_up_partition();
    read_engines();
    clear_log();

    step("log and analyse");
    send_phase(2, ONCE);
    wait_channels(4000);
    analyse(0, 7, 2);

    step("rst_n in mid-shift and mid-stream");
    send_phase(2, LOOP);
    if (clk_accesses % 2 == 0) begin
      read_register(TOP_STATUS, value);
    end
    write_register(TOP_COMMAND, COMMAND_SHIFT);
    repeat (600) @(posedge clk);
    fuse_phase = 3;
    fuse_index = 0;
    fuse_gap = 0;
    fuse_idle = 0;
    fuse_active = 1;
    @(posedge clk);
    #(0.4);
    rst_n = 1'b0;
    ring_shift_forbidden = 1;
    ring_expect_phase = 3;
    start_updates = ring_updates;
    stop_channels();
    repeat (6) @(posedge clk);
    send_phase(4, ONCE);
    repeat (20) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;

    // The register port may still see the clk domain in reset for a few cycles, and then answers 0.
    read_register(RA_STATUS, value);
    if (value != 32'h0 && value[4:0] != 5'h04) begin
      fail($sformatf("RA_STATUS reads %08h right after the rst_n release, neither 0 nor LOG_STALE alone", value));
    end
    repeat (16) @(posedge cfg_clk);
    expect_register(RA_STATUS, 32'h1F, 32'h04);
    expect_register(RANGE, 32'hFFFF_FFFF, 32'h0700);
    write_register(RA_COMMAND, COMMAND_START);
    expect_register(RA_ERROR, 32'h7, 32'h1);
    write_register(RA_ERROR, 32'h7);
    expect_register(RA_ERROR, 32'h7, 32'h0);
    wait_rings(start_updates, 6000);
    expect_register(TOP_STATUS, 32'h7, 32'h2);
    clear_log();
    wait_channels(4000);
    analyse(0, 7, 4);
    shift_rings(4);

    step("rst_n with a register access pending and the fuse port mid-transfer");
    write_register(TOP_COMMAND, COMMAND_RELOAD);
    expect_register(TOP_STATUS, 32'h1, 32'h1);
    load_fuses(5, 2);
    wait (fuse_index >= 200);
    pending_done = 0;
    fork
      begin
        logic [31:0] pending_value;
        read_register(TOP_STATUS, pending_value);
        pending_done = 1;
      end
    join_none
    wait (cfg_req === 1'b1);
    #(2.3);
    rst_n = 1'b0;
    ring_shift_forbidden = 1;
    wait (pending_done);
    expect_register(SOL_ROWS, 32'hFFFF_FFFF, 32'h0);
    write_register(TOP_COMMAND, COMMAND_SHIFT);
    expect_register(TOP_STATUS, 32'hFFFF_FFFF, 32'h0);
    fuse_index = 0;
    fuse_gap = 0;
    fuse_idle = 0;
    fuse_active = 1;
    start_updates = ring_updates;
    ring_expect_phase = 5;
    @(posedge clk);
    #(0.5);
    rst_n = 1'b1;
    wait_rings(start_updates, 6000);
    expect_register(TOP_STATUS, 32'h7, 32'h2);

    step("normal operation after the resets");
    expect_register(RA_STATUS, 32'h1F, 32'h04);
    clear_log();
    send_phase(6, ONCE);
    wait_channels(4000);
    analyse(0, 7, 6);
    check_solutions(6);

    // Test mode bypasses the synchronizers, so both ready outputs fall at the first edge after the pin
    step("rst_n in test mode");
    test_mode = 1'b1;
    write_register(TOP_COMMAND, COMMAND_RELOAD);
    repeat (8) @(posedge clk);
    if (in_ready !== 8'hFF || fuse_ready !== 1'b1) begin
      fail($sformatf("in_ready %08b and fuse_ready %b before the reset, both should be all ones", in_ready,
                     fuse_ready));
    end
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #(0.1);
    if (in_ready !== 8'h00 || fuse_ready !== 1'b0) begin
      fail($sformatf("in_ready %08b and fuse_ready %b one edge after rst_n fell in test mode", in_ready, fuse_ready));
    end
    repeat (4) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    expect_register(TOP_STATUS, 32'h3, 32'h1);
    expect_register(RA_STATUS, 32'h1F, 32'h04);

    // In test mode the partition's reset follows the pin, so a pulse can cover a single clk edge. Move the pulse
    // an edge at a time through an analysis of words that all sit in bank 5, so that some pulse meets a fetched
    // word on its way out of the bank, and check the analysis that follows each pulse. The words sit in every
    // eighth memory, so the bank is fetched at a steady pace, and 16 successive edges meet a fetch more than once.
    step("one-edge rst_n pulses in test mode while bank 5 is fetched");
    test_mode = 1'b1;
    repeat (4) @(posedge cfg_clk);
    for (int offset = 0; offset < 16; offset++) begin
      clear_log();
      send_phase(7, ONCE);
      wait_channels(4000);
      start_analysis(0, 1);
      repeat (offset) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      @(posedge clk);
      #(0.3);
      rst_n = 1'b1;
      repeat (4) @(posedge clk);
      expect_register(RA_STATUS, 32'h1F, 32'h04);
      clear_log();
      send_phase(8, ONCE);
      wait_channels(4000);
      analyse(0, 0, 8);
      check_solutions(8);
      $display("[%10.3f us] %s: pulse %0d edges after the START acknowledge, next analysis checked",
               $realtime / 1000.0, test_name, offset);
    end
    test_mode = 1'b0;
  endtask

  // Boot from an image, then power up the partition and CLEAR
  task automatic boot_and_clear(input int phase);
    int start_updates;
    power_on();
    start_updates = ring_updates;
    ring_expect_phase = phase;
    load_fuses(phase, 0);
    wait_rings(start_updates, 6000);
    power_up_partition();
    read_engines();
    clear_log();
  endtask

  // cfg_rst_n alone

  task automatic run_reset_cfg();
    logic [31:0] value;
    int next_word;
    int polls;
    int start_updates;
    int activity;
    watchdog_us = 500.0;

    step("power-up and random boot image");
    boot_and_clear(1);

    step("log rings 0 to 3");
    send_phase(2, ONCE);
    wait_channels(4000);

    step("cfg_rst_n in mid-compression and mid-stream");
    send_phase(3, LOOP);
    start_analysis(0, 3);
    polls = 0;
    do begin
      read_register(IMAGE_NEXT, value);
      next_word = value[8:0];
      polls++;
    end while (next_word < 30 && polls < 400);
    expect_register(RA_STATUS, 32'h1, 32'h1);

    // Assert the reset with a read held on the port, and keep it there across the reset
    pending_done = 0;
    fork
      begin
        logic [31:0] pending_value;
        read_register(RA_STATUS, pending_value);
        pending_done = 1;
      end
    join_none
    wait (cfg_req === 1'b1);
    #(1.3);
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    if (in_ready !== 8'h00) begin
      fail($sformatf("in_ready is %08b six cycles after cfg_rst_n", in_ready));
    end
    repeat (6) @(posedge cfg_clk);
    #(4.41);
    cfg_rst_n = 1'b1;
    wait (pending_done);
    expect_register(IDENT, 32'hFFFF_FF00, {IDENT_CODE, 8'h0});
    expect_register(CTRL, 32'h3, 32'h3);
    stop_channels();

    step("image words are old or new after the reset");
    tap_idle(2);
    tap_select(IR_FUSE);
    $display("[%10.3f us] %s: IMAGE_NEXT was %0d before the reset", $realtime / 1000.0, test_name, next_word);
    check_old_or_new(2, next_word > 3 ? next_word - 3 : 1, next_word + 6 < 255 ? next_word + 6 : 255, next_word);

    step("power-up, CLEAR and the same analysis");
    power_up_partition();
    clear_log();
    send_phase(2, ONCE);
    wait_channels(4000);
    analyse(0, 3, 4);
    if (clk_accesses % 2 == 0) begin
      read_register(TOP_STATUS, value);
    end
    start_updates = ring_updates;
    ring_expect_phase = 4;
    write_register(TOP_COMMAND, COMMAND_SHIFT);
    wait_rings(start_updates, 4000);

    step("cfg_rst_n after a SHIFT, with no replay afterwards");
    send_phase(3, LOOP);
    repeat (200) @(posedge clk);
    #(0.77);
    cfg_rst_n = 1'b0;
    ring_shift_forbidden = 1;
    activity = ring_activity;
    repeat (5) @(posedge cfg_clk);
    #(2.2);
    cfg_rst_n = 1'b1;
    expect_register(IDENT, 32'hFFFF_FF00, {IDENT_CODE, 8'h0});
    repeat (3000) @(posedge clk);
    stop_channels();
    if (ring_activity != activity) begin
      fail("the rings shifted after cfg_rst_n");
    end
    ring_shift_forbidden = 0;
    expect_register(TOP_STATUS, 32'hE, 32'hA);
    power_up_partition();
    clear_log();
    expect_register(RA_STATUS, 32'h1F, 32'h0);

    // A read that is acknowledged just before the logic enters reset must still carry the register's value
    step("IDENT reads as cfg_rst_n falls");
    for (int attempt = 0; attempt < 4; attempt++) begin
      pending_done = 0;
      fork
        begin
          expect_register(IDENT, 32'hFFFF_FF00, {IDENT_CODE, 8'h0});
          pending_done = 1;
        end
      join_none
      wait (cfg_req === 1'b1);
      #(1.0 + 2.5 * attempt);
      cfg_rst_n = 1'b0;
      repeat (5) @(posedge cfg_clk);
      #(2.7);
      cfg_rst_n = 1'b1;
      wait (pending_done);
      repeat (6) @(posedge cfg_clk);
    end

    // Test mode bypasses the synchronizer, so no acknowledge follows the first edge after the pin
    step("cfg_rst_n in test mode");
    test_mode = 1'b1;
    repeat (4) @(posedge cfg_clk);
    pending_done = 0;
    fork
      begin
        expect_register(IDENT, 32'hFFFF_FF00, {IDENT_CODE, 8'h0});
        pending_done = 1;
      end
    join_none
    wait (cfg_req === 1'b1);
    #(1.0);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    #(0.1);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack is 1 after the first cfg_clk edge of cfg_rst_n in test mode");
    end
    repeat (3) @(posedge cfg_clk);
    #(2.0);
    cfg_rst_n = 1'b1;
    wait (pending_done);

    // Leave test mode only after the edge that took the acknowledge, which the quiet-edge check must judge in test mode
    @(negedge cfg_clk);
    test_mode = 1'b0;
    expect_register(CTRL, 32'h3, 32'h3);

    // The third synchronizer stage releases the register port at the third edge after the pin rises, so a
    // request raised after that edge is the first that the port can take.
    step("first access after cfg_rst_n");
    for (int kind = 0; kind < 3; kind++) begin
      string cycles = "";
      string accesses = "IDENT reads";
      if (kind == 1) begin
        accesses = "CTRL reads";
      end else if (kind == 2) begin
        accesses = "CTRL writes";
      end
      for (int edges = RELEASE_EDGES; edges <= RELEASE_EDGES + 6; edges++) begin
        int waited;
        first_cfg_access(kind == 2, kind == 0 ? IDENT : CTRL, edges, waited);
        cycles = {cycles, $sformatf(" %0d", waited)};
      end
      $display("[%10.3f us] %s: %s raised after edges %0d to %0d after the release, acknowledged after%s cycles",
               $realtime / 1000.0, test_name, accesses, RELEASE_EDGES, RELEASE_EDGES + 6, cycles);
    end
  endtask

  // Pulse cfg_rst_n for four cfg_clk cycles, then raise one access right after edge 'edges' after the release and
  // expect cfg_ack at the second edge after the request
  task automatic first_cfg_access(input bit write, input logic [15:0] address, input int edges, output int waited);
    logic [31:0] expected;
    string access;
    wait (!cfg_pending && !cfg_holding);
    @(posedge cfg_clk);
    #(2.1);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #(2.3);
    cfg_rst_n = 1'b1;
    repeat (edges) @(posedge cfg_clk);
    #(1.0);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? 32'h1 : 32'h0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 20);
    expected = write ? 32'h0 : address == IDENT ? {IDENT_CODE, 4'h0, 4'(engines)} : 32'h3;
    access = $sformatf("of %s raised after edge %0d after the cfg_rst_n release", register_name(address), edges);
    access = write ? {"write ", access} : {"read ", access};
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("%s: no acknowledge within %0d cycles", access, waited));
    end else if (waited != 2) begin
      fail($sformatf("%s: cfg_ack after %0d cycles, not 2", access, waited));
    end
    if (cfg_ack === 1'b1 && cfg_rdata !== expected) begin
      fail($sformatf("%s: read data %08h, not %08h", access, cfg_rdata, expected));
    end
    #(1.0);
    cfg_req = 1'b0;
    if (write) begin
      expect_register(CTRL, 32'hFFFF_FFFF, 32'h1);
    end
  endtask

  // Read word 0 and the words from first to last, one scan each, and hold each to its new value or an
  // alternative. Words below 'written' were written before the reset and must hold their new value.
  task automatic check_old_or_new(input int phase, input int first, input int last, input int written);
    int addresses [16];
    int total = 1;
    logic [72:0] captured;
    addresses[0] = 0;
    for (int address = first; address <= last && total < 16; address++) begin
      addresses[total] = address;
      total++;
    end
    for (int k = 0; k <= total; k++) begin
      int address;
      logic [63:0] word;
      bit matched;
      fuse_scan(1'b0, addresses[k < total ? k : total - 1], 64'h0, captured);
      if (k == 0) begin
        continue;
      end
      address = addresses[k - 1];
      word = captured[63:0];
      if (captured[71:64] !== address) begin
        fail($sformatf("FUSE capture reports address %0d, not %0d", captured[71:64], address));
      end
      matched = word === expected_image[phase][address];
      if (address == 0 || address >= written) begin
        for (int alternative = 0; alternative < alternative_count[phase][address]; alternative++) begin
          matched |= word === alternative_image[phase][address][alternative];
        end
      end
      if (!matched) begin
        fail($sformatf("image word %0d is %016h, neither its old value %016h nor its new %016h%s", address, word,
                       alternative_image[phase][address][0], expected_image[phase][address],
                       address != 0 && address < written ? ", which it must hold" : ""));
      end
    end
  endtask

  // trst_n alone

  task automatic run_reset_tap();
    localparam logic [63:0] FIRST = 64'h0123_4567_89AB_CDEF;
    localparam logic [63:0] OLD_251 = 64'h1111_2222_3333_4444;
    localparam logic [63:0] NEW_251 = 64'h5555_6666_7777_8888;
    localparam logic [63:0] OLD_252 = 64'h0F0F_0F0F_F0F0_F0F0;
    localparam logic [63:0] NEW_252 = 64'hA5A5_5A5A_C3C3_3C3C;
    localparam logic [63:0] NEW_253 = 64'hDEAD_BEEF_0BAD_F00D;
    localparam logic [63:0] NEW_254 = 64'h8000_0000_0000_0001;
    logic [72:0] captured;
    logic [63:0] table_word;
    watchdog_us = 500.0;

    step("power-up, log and start an analysis with traffic");
    power_on();
    power_up_partition();
    read_engines();
    clear_log();
    send_phase(1, ONCE);
    wait_channels(4000);
    send_phase(1, LOOP);
    start_analysis(0, 7);

    step("TAP image accesses");
    tap_idle(2);
    tap_check_idcode("after power-up");
    tap_select(IR_FUSE);
    fuse_write(8'd250, FIRST);
    fuse_write(8'd251, OLD_251);
    fuse_write(8'd252, OLD_252);
    fuse_scan(1'b0, 8'd250, 64'h0, captured);
    fuse_scan(1'b0, 8'd250, 64'h0, captured);
    if (captured !== {1'b0, 8'd250, FIRST}) begin
      fail($sformatf("FUSE capture of word 250: %019h", captured));
    end

    step("trst_n with TCK stopped in Shift-DR");
    tap_call(TAP_ENTER_SHIFT, 0, 73'h0, captured);
    tap_call(TAP_SHIFT, 40, {1'b1, 8'd251, NEW_251}, captured);
    tck_stop();
    if (tdo_en !== 1'b1) begin
      fail($sformatf("tdo_en is %b in Shift-DR", tdo_en));
    end
    #(13.0);
    trst_n = 1'b0;
    #(1.0);
    if (tdo_en !== 1'b0) begin
      fail($sformatf("tdo_en is %b 1 ns after trst_n with TCK stopped", tdo_en));
    end
    #(99.0);
    trst_n = 1'b1;
    #(7.0);
    if (tdo_en !== 1'b0) begin
      fail($sformatf("tdo_en is %b after trst_n", tdo_en));
    end

    step("IDCODE from the first TCK edge after trst_n");
    tms = 1'b0;
    tdi = 1'b0;
    tck_resume();
    @(posedge tck);
    tap_check_idcode("from the first edge after trst_n");

    step("trst_n just after an Update-DR");
    tap_select(IR_FUSE);
    fuse_update({1'b1, 8'd252, NEW_252});
    tap_reset_stopped();

    step("trst_n long after an Update-DR");
    tap_select(IR_FUSE);
    fuse_update({1'b1, 8'd253, NEW_253});
    tap_reset_stopped(120.0);

    step("image words after the TAP resets");
    tap_select(IR_FUSE);
    fuse_scan(1'b0, 8'd251, 64'h0, captured);
    fuse_scan(1'b0, 8'd252, 64'h0, captured);
    if (captured !== {1'b0, 8'd251, OLD_251}) begin
      fail($sformatf("word 251 after an interrupted Shift-DR: capture %019h, expected data %016h", captured, OLD_251));
    end
    fuse_scan(1'b0, 8'd253, 64'h0, captured);
    if (captured[71:64] !== 8'd252 || (captured[63:0] !== OLD_252 && captured[63:0] !== NEW_252)) begin
      fail($sformatf("word 252 after trst_n at its Update-DR: capture %019h", captured));
    end
    fuse_scan(1'b1, 8'd254, NEW_254, captured);
    if (captured !== {1'b0, 8'd253, NEW_253}) begin
      fail($sformatf("word 253 after trst_n once its write had started: capture %019h", captured));
    end
    fuse_scan(1'b0, 8'd254, 64'h0, captured);
    fuse_scan(1'b0, 8'd254, 64'h0, captured);
    if (captured !== {1'b0, 8'd254, NEW_254}) begin
      fail($sformatf("word 254 written after the resets: capture %019h", captured));
    end

    // A pulse shorter than a clk period still clears the request toggle, and the clk side must not take the
    // cleared toggle for a new access. The read between the pulses leaves the toggle at 1 for the second one.
    step("trst_n pulses between two clk edges");
    for (int pulse = 0; pulse < 2; pulse++) begin
      trst_pulse_keeps_capture(8'd254, NEW_254);
    end

    step("analysis result under TAP activity");
    wait_analysis(600);
    stop_channels();
    check_registers(1);
    shift_rings(1);

    // The request toggle must be 1 when the short pulse clears it, so the pulse follows an odd number of accesses
    // after a full TAP reset. CLEAR then rewrites the word that the last access read, and a repeated read would
    // show up as the new word in Capture-DR.
    step("trst_n pulse between two clk edges after CLEAR has rewritten the last word read");
    tap_reset_stopped();
    tap_select(IR_FUSE);
    fuse_scan(1'b0, 8'd0, 64'h0, captured);
    fuse_scan(1'b0, 8'd0, 64'h0, captured);
    fuse_scan(1'b0, 8'd0, 64'h0, captured);
    table_word = captured[63:0];
    if (table_word == 64'h0) begin
      fail("image word 0 is 0 after the analysis, so a repeated read of it cannot be told apart");
    end
    clear_log();
    trst_pulse_keeps_capture(8'd0, table_word);
    fuse_scan(1'b0, 8'd0, 64'h0, captured);
    if (captured !== {1'b0, 8'd0, 64'h0}) begin
      fail($sformatf("FUSE capture of word 0 after CLEAR: %019h", captured));
    end
  endtask

  // Power-down and power-up

  // ISO and RA_RESET cross into clk through equal two-flop synchronizers, and in_ready falls one edge after the
  // second stage in both cases. Writes made at the same cfg_clk phase to clk must therefore close the ingress
  // after the same number of clk edges. The cfg_clk period is 10.004 ns, so 312 of its cycles bring the phase
  // back to within 2 ps.
  localparam int PHASE_CYCLES = 312;

  task automatic close_ingress(input logic [31:0] control, input longint phase_from, output longint at_cycle,
                               output int edges);
    longint begun;
    at_cycle = cfg_cycle + 2;
    if (phase_from >= 0) begin
      at_cycle = phase_from + PHASE_CYCLES * ((at_cycle - phase_from + PHASE_CYCLES - 1) / PHASE_CYCLES);
    end
    while (cfg_cycle < at_cycle) begin
      @(posedge cfg_clk);
    end
    if (in_ready !== 8'hFF) begin
      fail($sformatf("in_ready is %08b before CTRL = %0h, not all ones", in_ready, control));
    end
    begun = cycle;
    fork
      write_register(CTRL, control);
    join_none
    edges = -1;
    for (int waited = 0; waited < 400; waited++) begin
      @(posedge clk);
      #(0.1);
      if (in_ready === 8'h00) begin
        edges = int'(cycle - begun);
        break;
      end
    end
    wait (!cfg_pending);
    $display("[%10.3f us] %s: CTRL = %0h closes the ingress %0d clk edges after the write began", $realtime / 1000.0,
             test_name, control, edges);
    if (edges < 0) begin
      fail($sformatf("in_ready stays open after CTRL = %0h", control));
    end
  endtask

  task automatic run_power();
    longint iso_cycle;
    longint reset_cycle;
    int iso_edges;
    int reset_edges;
    watchdog_us = 500.0;

    step("power-up, log and analyse");
    power_on();
    power_up_partition();
    read_engines();
    clear_log();
    send_phase(1, ONCE);
    wait_channels(4000);
    analyse(0, 7, 1);
    shift_rings(1);

    step("power-down");
    expect_register(RA_STATUS, 32'h9, 32'h0);
    close_ingress(32'h1, -1, iso_cycle, iso_edges);
    repeat (6) @(posedge clk);
    ingress_closed = 1;
    expect_register(TOP_STATUS, 32'h1 << ISO_CLK, 32'h1 << ISO_CLK);
    expect_register(RA_STATUS, 32'hFFFF_FFFF, 32'h0);
    expect_register(RANGE, 32'hFFFF_FFFF, 32'h0);
    expect_register(RA_CONFIG, 32'hFFFF_FFFF, 32'h0);

    // Offer the next records now; no channel may take one until CLEAR has completed after power-up
    send_phase(2, ONCE);
    write_register(CTRL, 32'h3);
    write_register(RANGE, 32'h0000_0102);

    step("repair data while the analysis domain is off");
    shift_rings(1);
    tap_idle(2);
    tap_select(IR_FUSE);
    expect_image_word(1, 0);

    step("power-up");
    write_register(CTRL, 32'h1);
    write_register(CTRL, 32'h0);
    expect_register(RA_STATUS, 32'h1F, 32'h04);
    expect_register(RANGE, 32'hFFFF_FFFF, 32'h0700);
    expect_register(RA_CONFIG, 32'hF, engines);
    repeat (50) @(posedge clk);
    write_register(RA_COMMAND, COMMAND_START);
    expect_register(RA_ERROR, 32'h7, 32'h1);
    expect_register(RA_STATUS, 32'h1F, 32'h04);
    write_register(RA_ERROR, 32'h1);
    expect_register(RA_ERROR, 32'h7, 32'h0);

    step("CLEAR and normal operation");
    ingress_closed = 0;
    clear_log();
    wait_channels(4000);
    analyse(0, 7, 2);
    shift_rings(2);
    check_solutions(2);

    // CTRL allows RA_RESET with ISO open, and the ingress must then stay closed although no clamp holds it
    step("RA_RESET with ISO open");
    close_ingress(32'h2, iso_cycle, reset_cycle, reset_edges);
    if (reset_edges != iso_edges) begin
      fail($sformatf("RA_RESET closes the ingress after %0d clk edges, ISO after %0d, at the same cfg_clk phase",
                     reset_edges, iso_edges));
    end
    ingress_closed = 1;
    send_phase(2, LOOP);
    repeat (200) @(posedge clk);
    if (in_ready !== 8'h00) begin
      fail($sformatf("in_ready is %08b with RA_RESET set and ISO clear", in_ready));
    end
    expect_register(RA_STATUS, 32'hFFFF_FFFF, 32'h0);
    write_register(CTRL, 32'h0);
    expect_register(RA_STATUS, 32'h1F, 32'h04);
    repeat (50) @(posedge clk);
    stop_channels();
    ingress_closed = 0;
  endtask

  // Fault patterns

  task automatic run_patterns();
    watchdog_us = 500.0;

    step("power-up and CLEAR");
    power_on();
    power_up_partition();
    read_engines();
    clear_log();

    step("full rows, full columns, crossings, scattered cells and malformed records");
    send_phase(1, ONCE);
    wait_channels(8000);
    analyse(0, 7, 1);

    step("solutions through the register port");
    check_solutions(1);
    shift_rings(1);
  endtask

  // Engine probes

  // Analyse each phase of probe words and check every solution on the rings
  task automatic run_engines();
    int phases = 0;
    int timed = 0;
    int least = 1000;
    int most = -1000;
    int least_memory = 0;
    int most_memory = 0;
    watchdog_us = 500.0;

    step("power-up");
    power_on();
    power_up_partition();
    read_engines();

    for (int phase = 1; phase < PHASES; phase++) begin
      if (!ring_listed[phase] || timed_phase[phase]) begin
        continue;
      end
      step($sformatf("probe words, phase %0d", phase));
      clear_log();
      send_phase(phase, ONCE);
      wait_channels(8000);
      analyse(0, 7, phase);
      shift_rings(phase);
      phases++;
    end
    if (phases == 0) begin
      fail("no probe words in the vectors");
    end

    // Must-repair takes two cycles a rule and the search one a node, so a memory's fetch-to-write interval
    // less its model steps is the same for every word. Only the wait for the bank's read slot, at most two
    // cycles, may move it.
    for (int phase = 1; phase < PHASES; phase++) begin
      if (!timed_phase[phase]) begin
        continue;
      end
      step($sformatf("timed words, one ring at a time, phase %0d", phase));
      clear_log();
      send_phase(phase, ONCE);
      wait_channels(8000);
      for (int memory = 0; memory < MEMORIES; memory++) begin
        logic [31:0] value;
        int must;
        int nodes;
        int rest;
        if (!steps_listed[phase][memory]) begin
          continue;
        end
        start_analysis(memory / 64, memory / 64);
        wait_analysis(100);
        read_register(MEMORY_CYCLES_MAX, value);
        must = int'(expected_steps[phase][memory][15:8]);
        nodes = int'(expected_steps[phase][memory][7:0]);
        rest = int'(value[7:0]) - 2 * must - nodes;
        $display("[%10.3f us] %s: memory %0d, %0d must-repair rules, %0d search nodes, %0d cycles",
                 $realtime / 1000.0, test_name, memory, must, nodes, value[7:0]);
        if (value[7:0] > 40) begin
          fail($sformatf("memory %0d took %0d cycles, over 40", memory, value[7:0]));
        end
        if (rest < least) begin
          least = rest;
          least_memory = memory;
        end
        if (rest > most) begin
          most = rest;
          most_memory = memory;
        end
        timed++;
      end
      check_registers(phase);
      shift_rings(phase);
    end
    if (timed == 0) begin
      fail("no timed words in the vectors");
    end else if (most - least > 2) begin
      fail($sformatf("interval less model steps is %0d cycles for memory %0d but %0d for memory %0d", least,
                     least_memory, most, most_memory));
    end
    $display("[%10.3f us] %s: %0d memories timed, interval less model steps %0d to %0d cycles",
             $realtime / 1000.0, test_name, timed, least, most);
  endtask

  // Ingress latency

  // Present one record on each channel in 'members' at the same clk edge
  task automatic send_together(input bit [7:0] members, inout int cursor [8]);
    longint begun;
    for (int c = 0; c < 8; c++) begin
      if (members[c]) begin
        channel_begin[c] = cursor[c];
        channel_end[c] = cursor[c] + 1;
        channel_next[c] = cursor[c];
        channel_mode[c] = ONCE;
        cursor[c]++;
      end
    end
    begun = cycle;
    wait_channels(200);
    if (cycle - begun > 2) begin
      fail($sformatf("channels %08b took %0d cycles to hand over one record each", members, cycle - begun));
    end
  endtask

  // Step field of channel c's record at 'index', or -1 past the end of the phase
  function automatic int next_step(input int phase, input int c, input int index);
    if (index >= phase_first[phase][c] + phase_count[phase][c]) begin
      return -1;
    end
    return int'(channel_record[c][index][63:48]);
  endfunction

  task automatic run_latency();
    logic [31:0] value;
    int least;
    int most;
    int cursor [8];
    int lead_cursor [8];
    int bursts;
    int trains;
    int groups;
    int least_from;
    int most_from;
    watchdog_us = 500.0;

    step("power-up");
    power_on();
    power_up_partition();
    read_engines();

    // A merge reads, registers the word and writes it three cycles later, so no record lands in under 3 cycles.
    // Uncontended records differ by at most the one cycle that waits for the bank's read slot.
    step("one record at a time, each bank from two channels");
    least = 15;
    most = 0;
    for (int k = 0; k < ordered_total; k++) begin
      int c = ordered_channel[k];
      if (ordered_phase[k] != 1) begin
        continue;
      end
      clear_log();
      channel_begin[c] = ordered_index[k];
      channel_end[c] = ordered_index[k] + 1;
      channel_next[c] = ordered_index[k];
      channel_mode[c] = ONCE;
      wait_channels(200);
      repeat (16) @(posedge clk);
      read_register(INGRESS_LATENCY_MAX, value);
      $display("[%10.3f us] %s: channel %0d to bank %0d, latency %0d cycles", $realtime / 1000.0, test_name, c,
               channel_record[c][ordered_index[k]][34:32], value[3:0]);
      if (value[3:0] < 3 || value[3:0] > 6) begin
        fail($sformatf("INGRESS_LATENCY_MAX is %0d after one record on channel %0d, not within 3 to 6", value[3:0],
                       c));
      end
      least = value[3:0] < least ? value[3:0] : least;
      most = value[3:0] > most ? value[3:0] : most;
    end
    if (most - least > 1) begin
      fail($sformatf("uncontended latencies range from %0d to %0d cycles", least, most));
    end
    least_from = most - 1;
    most_from = least + 1;

    // A bank merges one record every two cycles, so of k records that reach it in one cycle the last lands
    // 2(k - 1) cycles after the first, which itself takes an uncontended latency.
    step("bursts of 2 to 8 channels into one bank");
    for (int c = 0; c < 8; c++) begin
      cursor[c] = phase_first[2][c];
      lead_cursor[c] = phase_first[3][c];
    end
    bursts = 0;
    forever begin
      bit [7:0] leads;
      bit [7:0] members;
      int burst_step;
      int count;
      int low;
      int high;

      // Gather the channels whose next record carries the lowest step
      burst_step = -1;
      for (int c = 0; c < 8; c++) begin
        int record_step = next_step(2, c, cursor[c]);
        if (record_step >= 0 && (burst_step < 0 || record_step < burst_step)) begin
          burst_step = record_step;
        end
      end
      if (burst_step < 0) begin
        break;
      end
      for (int c = 0; c < 8; c++) begin
        members[c] = next_step(2, c, cursor[c]) == burst_step;
        leads[c] = next_step(3, c, lead_cursor[c]) == burst_step;
      end
      count = $countones(members);
      low = most - 1 + 2 * (count - 1);
      high = least + 1 + 2 * (count - 1);
      low = low > 15 ? 15 : low;
      high = high > 15 ? 15 : high;

      // Send the lead record alone, then the burst
      clear_log();
      if (leads != '0) begin
        send_together(leads, lead_cursor);
        repeat (16) @(posedge clk);
      end
      send_together(members, cursor);
      repeat (32) @(posedge clk);
      read_register(INGRESS_LATENCY_MAX, value);
      if (value[3:0] < low || value[3:0] > high) begin
        fail($sformatf("INGRESS_LATENCY_MAX is %0d after channels %08b sent one record each into one bank, %0s",
                       value[3:0], members, $sformatf("not within %0d to %0d", low, high)));
      end
      bursts++;
    end
    report_checked("bursts", bursts);

    // Each record of a train lands an uncontended latency after its own handshake at the earliest, and no
    // sooner than two cycles after the record before it. The bounds follow the handshakes that the bench saw.
    step("trains from one channel into one bank");
    trains = 0;
    for (int c = 0; c < 8; c++) begin
      cursor[c] = phase_first[4][c];
      while (next_step(4, c, cursor[c]) >= 0) begin
        int train_step;
        int length;
        int low;
        int high;
        longint early;
        longint late;
        train_step = next_step(4, c, cursor[c]);
        length = 0;
        while (next_step(4, c, cursor[c] + length) == train_step) begin
          length++;
        end
        clear_log();
        handshake_count[c] = 0;
        channel_begin[c] = cursor[c];
        channel_end[c] = cursor[c] + length;
        channel_next[c] = cursor[c];
        channel_mode[c] = ONCE;
        wait_channels(200);
        cursor[c] += length;
        repeat (32) @(posedge clk);
        read_register(INGRESS_LATENCY_MAX, value);
        low = 0;
        high = 0;
        for (int j = 0; j < length && j < 8; j++) begin
          longint arrival = handshake_cycle[c][j];
          early = (j == 0 || arrival + least_from > early + 2) ? arrival + least_from : early + 2;
          late = (j == 0 || arrival + most_from > late + 2) ? arrival + most_from : late + 2;
          low = int'(early - arrival) > low ? int'(early - arrival) : low;
          high = int'(late - arrival) > high ? int'(late - arrival) : high;
        end
        low = low > 15 ? 15 : low;
        high = high > 15 ? 15 : high;
        $display("[%10.3f us] %s: channel %0d, %0d records into bank %0d, latency %0d cycles (%0d to %0d)",
                 $realtime / 1000.0, test_name, c, length, channel_record[c][channel_begin[c]][34:32], value[3:0],
                 low, high);
        if (handshake_count[c] != length) begin
          fail($sformatf("channel %0d handed over %0d records of a train of %0d", c, handshake_count[c], length));
        end
        if (value[3:0] < low || value[3:0] > high) begin
          fail($sformatf("INGRESS_LATENCY_MAX is %0d after a train of %0d records on channel %0d, %0s", value[3:0],
                         length, c, $sformatf("not within %0d to %0d", low, high)));
        end
        trains++;
      end
    end
    report_checked("trains", trains);

    // Records from several channels may merge in any order among themselves, so the upper bound runs from the
    // first handshake to the last write. The lower bound holds for every order.
    step("groups of channels into one bank, staggered by a cycle");
    for (int c = 0; c < 8; c++) begin
      cursor[c] = phase_first[5][c];
    end
    groups = 0;
    forever begin
      int group;
      int count [8];
      int start [8];
      int low;
      int high;
      longint arrivals [$];
      longint early;
      longint late;

      // Gather the next group, which is the lowest step group among the channels
      group = -1;
      for (int c = 0; c < 8; c++) begin
        int record_step = next_step(5, c, cursor[c]);
        if (record_step >= 0 && (group < 0 || record_step / 16 < group)) begin
          group = record_step / 16;
        end
      end
      if (group < 0) begin
        break;
      end
      clear_log();

      // Send the lead records alone, then each channel in its own start cycle
      for (int c = 0; c < 8; c++) begin
        count[c] = 0;
        start[c] = 15;
        while (next_step(5, c, cursor[c] + count[c]) >= 0 && next_step(5, c, cursor[c] + count[c]) / 16 == group) begin
          start[c] = next_step(5, c, cursor[c] + count[c]) % 16;
          count[c]++;
        end
        if (count[c] > 0 && start[c] == 15) begin
          channel_begin[c] = cursor[c];
          channel_end[c] = cursor[c] + count[c];
          channel_next[c] = cursor[c];
          channel_mode[c] = ONCE;
          wait_channels(200);
          cursor[c] += count[c];
          count[c] = 0;
        end
      end
      repeat (16) @(posedge clk);
      for (int c = 0; c < 8; c++) begin
        handshake_count[c] = 0;
      end
      for (int offset = 0; offset < 4; offset++) begin
        @(negedge clk);
        for (int c = 0; c < 8; c++) begin
          if (count[c] > 0 && start[c] == offset) begin
            channel_begin[c] = cursor[c];
            channel_end[c] = cursor[c] + count[c];
            channel_next[c] = cursor[c];
            channel_mode[c] = ONCE;
            cursor[c] += count[c];
          end
        end
      end
      wait_channels(200);
      repeat (32) @(posedge clk);
      read_register(INGRESS_LATENCY_MAX, value);

      // Bound the longest latency from the handshakes, taken in the order of their cycles
      for (int c = 0; c < 8; c++) begin
        for (int j = 0; j < handshake_count[c] && j < 8; j++) begin
          arrivals.push_back(handshake_cycle[c][j]);
        end
      end
      arrivals.sort();
      low = 0;
      for (int j = 0; j < arrivals.size(); j++) begin
        early = (j == 0 || arrivals[j] + least_from > early + 2) ? arrivals[j] + least_from : early + 2;
        late = (j == 0 || arrivals[j] + most_from > late + 2) ? arrivals[j] + most_from : late + 2;
        low = int'(early - arrivals[j]) > low ? int'(early - arrivals[j]) : low;
      end
      high = arrivals.size() > 0 ? int'(late - arrivals[0]) : 0;
      low = low > 15 ? 15 : low;
      high = high > 15 ? 15 : high;
      $display("[%10.3f us] %s: group %0d, %0d records, latency %0d cycles (%0d to %0d)", $realtime / 1000.0,
               test_name, group % 256, arrivals.size(), value[3:0], low, high);
      if (value[3:0] < low || value[3:0] > high) begin
        fail($sformatf("INGRESS_LATENCY_MAX is %0d after group %0d, not within %0d to %0d", value[3:0],
                       group % 256, low, high));
      end
      groups++;
    end
    if (groups == 0) begin
      fail("no groups in the vectors");
    end
  endtask

  // Commands

  task automatic run_commands();
    logic [31:0] value;
    logic [31:0] records_before;
    watchdog_us = 500.0;

    step("START before CLEAR after power-up");
    power_on();
    power_up_partition();
    read_engines();
    write_register(RA_COMMAND, COMMAND_START);
    expect_register(RA_ERROR, 32'h7, 32'h1);
    expect_register(RA_STATUS, 32'h1F, 32'h04);
    write_register(RA_ERROR, 32'h1);
    expect_register(RA_ERROR, 32'h7, 32'h0);
    clear_log();

    // Crowd bank 0 so that every slice holds records when CLEAR comes; none of them may reach the log
    step("CLEAR while records are held in the ingress");
    send_phase(1, LOOP);
    repeat (300) @(posedge clk);
    write_register(RA_COMMAND, COMMAND_CLEAR);
    ingress_closed = 1;
    if (in_ready !== 8'h00) begin
      fail($sformatf("in_ready is %08b once CLEAR has been acknowledged", in_ready));
    end
    stop_channels();
    wait_status(LOG_STALE, 1'b0, 40);
    wait_status(CLEARING, 1'b0, 40);
    ingress_closed = 0;
    check_registers(1);

    // Issue START right after the last handshake, while bank 0 still works through its backlog
    step("START with records of its range still in flight");
    send_phase(2, ONCE);
    wait_channels(8000);
    write_register(RA_COMMAND, COMMAND_START);

    step("range write, START and CLEAR while busy");
    expect_register(RA_STATUS, 32'h1, 32'h1);
    write_register(RANGE, 32'h0000_0300);
    write_register(RA_COMMAND, COMMAND_START);
    write_register(RA_COMMAND, COMMAND_CLEAR);
    expect_register(RANGE, 32'hFFFF_FFFF, 32'h0700);
    read_register(RA_STATUS, value);
    if (!value[BUSY]) begin
      fail("the analysis ended before the refused commands had all been written");
    end
    wait_analysis(600);
    check_registers(2);

    // Eight channels sharing one bank wait far longer than 15 cycles, so the latency register saturates
    expect_register(INGRESS_LATENCY_MAX, 32'hF, 32'hF);
    write_register(RA_ERROR, 32'h1);
    expect_register(RA_ERROR, 32'h7, 32'h2);
    write_register(RA_ERROR, 32'h2);
    expect_register(RA_ERROR, 32'h7, 32'h0);
    shift_rings(2);
    check_solutions(2);

    step("START with LAST_RING below FIRST_RING, and CLEAR with START");
    read_register(RECORDS, records_before);
    write_register(RANGE, 32'h0000_0205);
    expect_register(RANGE, 32'hFFFF_FFFF, 32'h0205);
    write_register(RA_COMMAND, COMMAND_START);
    expect_register(RA_ERROR, 32'h7, 32'h1);
    expect_register(RA_STATUS, 32'h1F, 32'h02);
    write_register(RA_ERROR, 32'h1);
    write_register(RA_COMMAND, COMMAND_START | COMMAND_CLEAR);
    expect_register(RA_ERROR, 32'h7, 32'h1);
    expect_register(RA_STATUS, 32'h1F, 32'h02);
    expect_register(RECORDS, 32'hFF_FFFF, records_before);
    if (records_before == 0) begin
      fail("RECORDS is 0 after an analysis of logged records");
    end
    write_register(RA_ERROR, 32'h1);
    write_register(RANGE, 32'h0000_0700);
  endtask

  // Image capacity

  task automatic run_capacity();
    int start_updates;
    watchdog_us = 500.0;

    // The fuse port holds fuse_valid at 1 and nothing else uses the image port, so no ring may pause
    step("boot image with a solution at positions 1 to 63 of rings 0 to 3");
    power_on();
    start_updates = ring_updates;
    ring_expect_phase = 5;
    load_fuses(5, 0);
    wait_rings(start_updates, 6000);
    check_shift_timing("63 words on rings 0 to 3");
    $display("[%10.3f us] %s: ring 0's first bit %0d cycles after the last fuse word", $realtime / 1000.0,
             test_name, shift_first_cycle[0] - fuse_last_cycle);

    step("RELOAD of an image with solutions at positions 0 to 30 of every ring");
    write_register(TOP_COMMAND, COMMAND_RELOAD);
    expect_register(TOP_STATUS, 32'h1, 32'h1);
    start_updates = ring_updates;
    ring_expect_phase = 6;
    load_fuses(6, 0);
    wait_rings(start_updates, 6000);
    check_shift_timing("31 words on every ring");
    $display("[%10.3f us] %s: ring 0's first bit %0d cycles after the last fuse word", $realtime / 1000.0,
             test_name, shift_first_cycle[0] - fuse_last_cycle);

    step("power-up, CLEAR and an empty image");
    power_up_partition();
    read_engines();
    clear_log();
    tap_idle(2);
    tap_select(IR_FUSE);
    expect_image_word(1, 0);
    shift_rings(1);

    step("255 failing memories, rings 4 to 7 before 0 to 3");
    send_phase(2, ONCE);
    wait_channels(4000);
    analyse(4, 7, 2);
    analyse(0, 3, 3);
    shift_rings(3);
    for (int address = 0; address < 256; address++) begin
      if (image_listed[3][address]) begin
        expect_image_word(3, address);
      end
    end

    step("300 failing memories overflow the image");
    clear_log();
    send_phase(4, ONCE);
    wait_channels(4000);
    analyse(0, 7, 4);
    shift_rings(4);
    for (int address = 0; address < 256; address++) begin
      if (image_listed[4][address]) begin
        expect_image_word(4, address);
      end
    end
  endtask

  // TAP and register port

  task automatic run_tap();
    localparam logic [7:0] PATTERN = 8'b1011_0010;
    logic [3:0] captured_instruction;
    logic [72:0] captured;
    logic [31:0] value;
    int start_updates;
    watchdog_us = 500.0;

    step("IDCODE, BYPASS and Capture-IR");
    power_on();
    tap_idle(2);
    tap_check_idcode("after power-up");
    tap_instruction(IR_BYPASS, captured_instruction);
    if (captured_instruction !== IR_IDCODE) begin
      fail($sformatf("Capture-IR gives %04b, not 0001", captured_instruction));
    end
    tap_data(9, {65'h0, PATTERN}, captured);
    if (captured[0] !== 1'b0 || captured[8:1] !== PATTERN) begin
      fail($sformatf("BYPASS shifts %09b for %08b after a 0", captured[8:0], PATTERN));
    end
    tap_select(4'b0101);
    tap_data(9, {65'h0, ~PATTERN}, captured);
    if (captured[0] !== 1'b0 || captured[8:1] !== ~PATTERN) begin
      fail($sformatf("instruction 0101 shifts %09b for %08b, not as BYPASS", captured[8:0], ~PATTERN));
    end
    tap_select(IR_IDCODE);
    tap_check_idcode("selected again");

    // Capture the FUSE register before any access: power-on clears it
    tap_select(IR_FUSE);
    tap_data(73, 73'h0, captured);
    if (captured !== 73'h0) begin
      fail($sformatf("first FUSE capture after power-on gives %019h, not 0", captured));
    end
    tap_idle(4);
    tap_select(IR_IDCODE);

    // Stop in Pause-IR and Pause-DR halfway, where tdo_en must be 0
    tap_call_paused(TAP_INSTRUCTION, 4, 1, {69'h0, IR_IDCODE}, captured);
    if (captured[3:0] !== IR_IDCODE) begin
      fail($sformatf("Capture-IR gives %04b through Pause-IR, not 0001", captured[3:0]));
    end
    tap_call_paused(TAP_DATA, 32, 15, 73'h0, captured);
    if (captured[31:0] !== IDCODE) begin
      fail($sformatf("IDCODE through Pause-DR: expected %08h, shifted out %08h", IDCODE, captured[31:0]));
    end

    step("image written through the TAP and shifted out");
    tap_select(IR_FUSE);
    for (int address = 0; address < 256; address++) begin
      if (fuse_listed[1][address]) begin
        fuse_write(address, fuse_image[1][address]);
      end
    end
    for (int address = 0; address < 256; address += 50) begin
      logic [63:0] word;
      if (!fuse_listed[1][address]) begin
        continue;
      end
      fuse_read(address, word);
      if (word !== fuse_image[1][address]) begin
        fail($sformatf("image word %0d reads %016h after writing %016h", address, word, fuse_image[1][address]));
      end
    end
    shift_rings(1);

    step("register port");
    expect_register(IDENT, 32'hFFFF_FFF0, {IDENT_CODE, 8'h0});
    expect_register(CTRL, 32'hFFFF_FFFF, 32'h3);
    expect_register(RA_CONFIG, 32'hFFFF_FFFF, 32'h0);
    expect_register(RA_STATUS, 32'hFFFF_FFFF, 32'h0);

    // Check that test_mode opens the analysis domain with CTRL still at ISO and RA_RESET
    test_mode = 1'b1;
    repeat (8) @(posedge cfg_clk);
    expect_register(TOP_STATUS, 32'h1 << ISO_CLK, 32'h0);
    read_register(RA_CONFIG, value);
    if (value[3:0] < 3 || value[3:0] > 6) begin
      fail($sformatf("RA_CONFIG reads %08h in test mode, so ISO or RA_RESET is not forced to 0", value));
    end
    test_mode = 1'b0;
    repeat (8) @(posedge cfg_clk);
    expect_register(TOP_STATUS, 32'h1 << ISO_CLK, 32'h1 << ISO_CLK);
    expect_register(RA_CONFIG, 32'hFFFF_FFFF, 32'h0);
    write_register(IDENT, 32'hFFFF_FFFF);
    expect_register(IDENT, 32'hFFFF_FFF0, {IDENT_CODE, 8'h0});
    write_register(16'h0008, 32'hFFFF_FFFF);
    foreach (UNLISTED[k]) begin
      expect_register(UNLISTED[k], 32'hFFFF_FFFF, 32'h0);
    end
    write_register(CTRL, 32'h1);
    expect_register(CTRL, 32'hFFFF_FFFF, 32'h1);
    write_register(CTRL, 32'h0);
    expect_register(CTRL, 32'hFFFF_FFFF, 32'h0);
    read_engines();
    expect_register(RA_STATUS, 32'h1F, 32'h04);
    expect_register(RANGE, 32'hFFFF_FFFF, 32'h0700);
    write_register(RANGE, 32'hFFFF_F8F8);
    expect_register(RANGE, 32'hFFFF_FFFF, 32'h0000);
    write_register(RANGE, 32'h0000_0700);

    step("solutions that use every field");
    clear_log();
    send_phase(2, ONCE);
    wait_channels(4000);
    analyse(0, 7, 2);
    check_solutions(2);
    write_register(SOL_ADDR, 32'h0000_004D);
    expect_register(SOL_ADDR, 32'h1FF, 32'h04D);

    step("boot image, then RELOAD and a second image with gaps");
    expect_register(TOP_STATUS, 32'h3, 32'h1);
    start_updates = ring_updates;
    ring_expect_phase = 3;
    load_fuses(3, 0);
    wait_rings(start_updates, 6000);
    expect_register(TOP_STATUS, 32'h3, 32'h2);
    write_register(TOP_COMMAND, COMMAND_RELOAD);
    expect_register(TOP_STATUS, 32'h1, 32'h1);
    start_updates = ring_updates;
    ring_expect_phase = 4;
    load_fuses(4, 2);
    wait_rings(start_updates, 8000);
    expect_register(TOP_STATUS, 32'h3, 32'h2);

    // Let TAP reads meet the decompressor's first reads: hold each scan in Exit1-DR, then start the ring shift
    // and Update-DR together, with the SHIFT request moved by 4 ns each time. Each scan also captures the
    // word that the previous one read.
    step("TAP reads against the decompressor");
    tap_select(IR_FUSE);
    for (int attempt = 0; attempt <= 10; attempt++) begin
      logic [7:0] address = 8'(17 + 23 * attempt);
      logic [7:0] previous = 8'(17 + 23 * (attempt - 1));
      tap_call(TAP_ENTER_SHIFT, 0, 73'h0, captured);
      tap_call(TAP_SHIFT, 72, {1'b0, address, 64'h0}, captured);
      if (attempt > 0 && captured[71:0] !== {previous, fuse_image[4][previous]}) begin
        fail($sformatf("TAP read of word %0d during a ring shift: capture %018h, expected data %016h", previous,
                       captured[71:0], fuse_image[4][previous]));
      end
      if (attempt > 0) begin
        wait_rings(start_updates, 1000);
      end
      if (attempt == 10) begin
        tap_call(TAP_STEP, 1, 73'h1, captured);
        tap_call(TAP_STEP, 1, 73'h1, captured);
        tap_call(TAP_STEP, 1, 73'h0, captured);
        break;
      end
      tap_call(TAP_STEP, 1, 73'h1, captured);
      start_updates = ring_updates;
      ring_expect_phase = 4;
      pending_done = 0;
      fork
        begin
          logic [72:0] unused;
          tap_call(TAP_STEP, 1, 73'h1, unused);
          tap_call(TAP_STEP, 1, 73'h0, unused);
          pending_done = 1;
        end
      join_none
      #(4.0 + 4.0 * attempt);
      write_register(TOP_COMMAND, COMMAND_SHIFT);
      wait (pending_done);
    end
  endtask

  // Fuse reload while the compressor writes the image

  // Read image words through the TAP, one scan each, whose Capture-DR returns the word that the scan before read.
  // A word must hold its loaded value, or one that the compressor wrote during the reload.
  task automatic check_loaded_words(input int phase, input int addresses [STALLS + 2], input int total);
    logic [72:0] captured;
    for (int k = 0; k <= total; k++) begin
      int address;
      logic [63:0] word;
      bit matched;
      fuse_scan(1'b0, 8'(addresses[k < total ? k : total - 1]), 64'h0, captured);
      if (k == 0) begin
        continue;
      end
      address = addresses[k - 1];
      word = captured[63:0];
      if (captured[71:64] !== 8'(address)) begin
        fail($sformatf("FUSE capture reports address %0d, not %0d", captured[71:64], address));
      end
      matched = word === expected_image[phase][address];
      for (int alternative = 0; alternative < alternative_count[phase][address]; alternative++) begin
        matched |= word === alternative_image[phase][address][alternative];
      end
      if (!matched) begin
        fail($sformatf("image word %0d is %016h after the reload, not the loaded %016h%s", address, word,
                       expected_image[phase][address],
                       alternative_count[phase][address] > 0 ? " nor a word that the compressor wrote" : ""));
      end
    end
  endtask

  task automatic run_reload();
    localparam int ATTEMPTS = 3;
    localparam int RELOAD_DELAY [ATTEMPTS] = '{0, 251, 502};
    int start_updates;
    int addresses [STALLS + 2];
    int total;
    int stalls = 0;
    watchdog_us = 500.0;

    step("power-up and random boot image");
    boot_and_clear(1);

    step("log three memories of every ring");
    send_phase(2, ONCE);
    wait_channels(4000);

    // Write RELOAD later in each attempt, so that the 512 words meet other compressor writes
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      int phase = 3 + attempt;
      step($sformatf("START of every ring, then RELOAD %0d cycles later", RELOAD_DELAY[attempt]));
      start_updates = ring_updates;
      ring_contents_open = 1;
      start_analysis(0, 7);
      repeat (RELOAD_DELAY[attempt]) @(posedge clk);
      stalled_total = 0;
      fuse_phase = phase;
      fuse_index = 0;
      fuse_gap = 0;
      fuse_idle = 0;
      fuse_active = 1;
      write_register(TOP_COMMAND, COMMAND_RELOAD);
      wait_rings(start_updates, 8000);
      ring_contents_open = 0;
      if (fuse_active) begin
        fail($sformatf("the fuse port took %0d of 512 words", fuse_index));
      end
      wait_analysis(600);
      check_registers(phase);
      expect_register(TOP_STATUS, 32'h3, 32'h2);

      step("image words whose write waited, and the first and last word");
      total = 0;
      addresses[total++] = 0;
      for (int k = 0; k < stalled_total; k++) begin
        addresses[total++] = stalled_word[k];
      end
      addresses[total++] = 255;
      $display("[%10.3f us] %s: %0d writes waited for the image port", $realtime / 1000.0, test_name,
               stalled_total);
      stalls += stalled_total;
      tap_idle(2);
      tap_select(IR_FUSE);
      check_loaded_words(phase, addresses, total);
    end
    report_checked("fuse loader writes that waited for the compressor", stalls);
  endtask

  // Run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    channels_idle();
    fuse_valid = 1'b0;
    load_vectors();
    case (test_name)
      "workload": run_workload();
      "reset_clk": run_reset_clk();
      "reset_cfg": run_reset_cfg();
      "reset_tap": run_reset_tap();
      "power": run_power();
      "patterns": run_patterns();
      "latency": run_latency();
      "engines": run_engines();
      "commands": run_commands();
      "capacity": run_capacity();
      "tap": run_tap();
      "reload": run_reload();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    repeat (8) @(posedge clk);
    finish_run();
  end

endmodule
