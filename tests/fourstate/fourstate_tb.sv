// Four-state netlist bench

`timescale 1ps / 1ps

module fourstate_tb;

  localparam int CLK_PS = 1250;
  localparam int CFG_PS = 10000;
  localparam int TCK_HALF_PS = 20000;
  localparam logic [31:0] IDCODE = 32'h10B1_A001;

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
  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         tck;
  logic         trst_n;
  logic         test_mode;
  logic         scan_en;
  logic [18:0]  scan_in;
  logic [18:0]  scan_out;

  // The partition stub reads this to model VDD_RA.
  logic ra_powered;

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

  // Flop and image probes, written for this netlist by the runner
  `include "fourstate_probes.svh"

  int passed = 0;
  int failed = 0;
  string test;

  task automatic result(input string name, input logic ok, input string text);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, text);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, text);
    end
  endtask

  task automatic step(input string text);
    $display("fourstate: %0t ns %s", $time / 1000, text);
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PS / 2) clk = !clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #(CFG_PS / 2) cfg_clk = !cfg_clk;
  end

  // register port
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (cfg_ack !== 1'b1 && cycles < 200);
    rdata = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      result("register port", 1'b0, $sformatf("no acknowledge for address %h", address));
      rdata = 'x;
    end
    cfg_req = 1'b0;
  endtask

  task automatic cfg_write_word(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, address, wdata, unused);
  endtask

  task automatic cfg_read_word(input logic [15:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic wait_status(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] wanted,
                             input int limit, input string what);
    logic [31:0] value;
    int tries = 0;
    do begin
      cfg_read_word(address, value);
      tries++;
    end while ((value & mask) !== wanted && tries < limit);
    result(what, (value & mask) === wanted, $sformatf("register %h reads %h after %0d reads", address, value,
                                                       tries));
  endtask

  // TAP
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_PS);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF_PS);
    tck = 1'b0;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift_ir(input logic [3:0] value);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, value[i], unused);
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Stop after the given number of Shift-DR clocks when hold is set, so that
  // a reset can arrive with the TAP in Shift-DR.
  task automatic tap_shift_dr(input int length, input logic [72:0] value, output logic [72:0] captured,
                              input int hold = -1);
    logic unused;
    logic bit_value;
    captured = '0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      if (i == hold) begin
        return;
      end
      tap_clock(i == length - 1, value[i], bit_value);
      captured[i] = bit_value;
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_idcode(input string what);
    logic [72:0] captured;
    tap_reset_by_tms();
    tap_shift_dr(32, 73'h0, captured);
    result(what, captured[31:0] === IDCODE, $sformatf("IDCODE reads %h", captured[31:0]));
  endtask

  task automatic tap_fuse_access(input logic write, input logic [7:0] address, input logic [63:0] word,
                                 output logic [63:0] read_word);
    logic [72:0] captured;
    tap_shift_ir(4'b0010);
    tap_shift_dr(73, {write, address, word}, captured);
    tap_idle(4);
    tap_shift_dr(73, {1'b0, address, 64'h0}, captured);
    read_word = captured[63:0];
  endtask

  // Give every ring a segment of four words, so that a ring shift loads every
  // register of the decompressor.
  function automatic logic [63:0] image_word(input int address);
    logic [63:0] word;
    int ring;
    word = '0;
    if (address == 0) begin
      for (ring = 0; ring < 8; ring++) begin
        word[8 * ring +: 8] = 8'(1 + 4 * ring);
      end
    end else if (address <= 32) begin
      word[33:0] = 34'h2_5A5A_1234 ^ 34'(address * 34'h0_0101_0203);
      word[39:34] = 6'd3;
      word[40] = ((address - 1) % 4) == 3;
    end
    return word;
  endfunction

  // fuse port
  task automatic fuse_send(input int count, input int seed);
    int sent = 0;
    int cycles = 0;
    logic [63:0] word;
    while (sent < count && cycles < 8 * count + 100) begin
      @(negedge clk);
      fuse_valid = 1'b1;
      word = image_word(sent / 2);
      if (sent / 2 != 0 && word != 64'h0) begin
        word[31:0] = word[31:0] ^ seed;
      end
      fuse_data = sent[0] ? word[63:32] : word[31:0];
      @(posedge clk);
      cycles++;
      if (fuse_ready === 1'b1) begin
        sent++;
      end
    end
    @(negedge clk);
    fuse_valid = 1'b0;
    result("fuse port", sent == count, $sformatf("%0d of %0d fuse words taken", sent, count));
  endtask

  // ingress traffic
  logic traffic = 1'b0;

  always @(negedge clk) begin
    if (traffic) begin
      for (int c = 0; c < 8; c++) begin
        in_valid[c] <= $urandom_range(0, 1);
        in_data[64 * c +: 64] <= {16'($urandom), 7'd0, 9'($urandom), 7'd0, 9'($urandom), 10'd0, 6'($urandom)};
      end
    end else begin
      in_valid <= '0;
    end
  end

  // Watch the outputs named in the check at every clk falling edge
  logic watch_all = 1'b0;
  logic watch_control = 1'b0;
  logic want_ready_low = 1'b0;
  int unknown_outputs = 0;
  int ready_high = 0;
  string first_unknown = "";

  function automatic string unknown_control();
    string found = "";
    if ($isunknown(in_ready)) found = {found, $sformatf(" in_ready=%b", in_ready)};
    if ($isunknown(fuse_ready)) found = {found, " fuse_ready=x"};
    if ($isunknown(cfg_ack)) found = {found, " cfg_ack=x"};
    if ($isunknown(tdo_en)) found = {found, " tdo_en=x"};
    if ($isunknown(ring_shift)) found = {found, $sformatf(" ring_shift=%b", ring_shift)};
    if ($isunknown(ring_update)) found = {found, $sformatf(" ring_update=%b", ring_update)};
    return found;
  endfunction

  function automatic string unknown_other();
    string found = "";
    if ($isunknown(ring_data)) found = {found, $sformatf(" ring_data=%b", ring_data)};
    if ($isunknown(cfg_rdata)) found = {found, $sformatf(" cfg_rdata=%b", cfg_rdata)};
    if ($isunknown(tdo)) found = {found, " tdo=x"};
    if ($isunknown(scan_out)) found = {found, $sformatf(" scan_out=%b", scan_out)};
    return found;
  endfunction

  always @(negedge clk) begin
    string found;
    found = "";
    if (watch_all || watch_control) begin
      found = unknown_control();
    end
    if (watch_all) begin
      found = {found, unknown_other()};
    end
    if (found != "") begin
      if (unknown_outputs == 0) begin
        first_unknown = $sformatf("%0t ns:%s", $time / 1000, found);
        $display("fourstate: %s unknown", first_unknown);
      end
      unknown_outputs++;
    end
    if (want_ready_low && in_ready !== 8'h00) begin
      ready_high++;
    end
  end

  // Count activity, so that a quiet run cannot pass by accident
  int ring_updates = 0;
  int ready_cycles = 0;
  int fuse_ready_cycles = 0;
  int shift_cycles = 0;
  int ack_cycles = 0;
  int tdo_en_cycles = 0;

  always @(negedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (ring_update[r] === 1'b1) begin
        ring_updates++;
      end
    end
    ready_cycles += (in_ready != 8'h00) ? 1 : 0;
    fuse_ready_cycles += (fuse_ready === 1'b1) ? 1 : 0;
    shift_cycles += (ring_shift != 8'h00) ? 1 : 0;
    ack_cycles += (cfg_ack === 1'b1) ? 1 : 0;
    tdo_en_cycles += (tdo_en === 1'b1) ? 1 : 0;
  end

  // Flops known when VDD_RA goes off must stay known
  logic [FLOP_COUNT-1:0] known_at_off = '0;
  int flop_turns = 0;

  // Test bit by bit, because Icarus 13 found $isunknown(flop_state & known_at_off)
  // true in cycles where every masked bit was known.
  function automatic bit any_unknown(input logic [FLOP_COUNT-1:0] value, input logic [FLOP_COUNT-1:0] mask);
    for (int i = 0; i < FLOP_COUNT; i++) begin
      if (mask[i] === 1'b1 && value[i] !== 1'b0 && value[i] !== 1'b1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    if (watch_all && any_unknown(flop_state, known_at_off)) begin
      if (flop_turns == 0) begin
        for (int i = 0; i < FLOP_COUNT; i++) begin
          if (known_at_off[i] && $isunknown(flop_state[i])) begin
            $display("fourstate: %0t ns: flop %s turned unknown", $time / 1000, flop_name(i));
            break;
          end
        end
      end
      flop_turns++;
    end
  end

  task automatic mark_known_flops();
    int known = 0;
    for (int i = 0; i < FLOP_COUNT; i++) begin
      known_at_off[i] = !$isunknown(flop_state[i]);
      known += known_at_off[i];
    end
    step($sformatf("%0d of %0d flops known at power-off", known, FLOP_COUNT));
  endtask

  task automatic check_flops(output int unknown);
    unknown = 0;
    for (int i = 0; i < FLOP_COUNT; i++) begin
      if ($isunknown(flop_state[i])) begin
        unknown++;
        if (unknown <= 10) begin
          $display("  unknown flop %s", flop_name(i));
        end
      end
    end
  endtask

  // Check every flop and image word once
  task automatic check_state(input string when);
    int flops_unknown;
    int words_unknown;
    check_flops(flops_unknown);
    result($sformatf("flops %s", when), flops_unknown == 0,
           $sformatf("%0d of %0d flops unknown", flops_unknown, FLOP_COUNT));
    check_image(words_unknown);
    result($sformatf("image %s", when), words_unknown == 0,
           $sformatf("%0d of %0d image words unknown", words_unknown, IMAGE_WORDS));
  endtask

  // VDD_RA off behind the clamps
  task automatic run_isolation();
    logic [31:0] value;
    logic [63:0] word;

    step("power-on reset with the partition on");
    ra_powered = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (10) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    step("boot: fuse reload of 512 words, then the ring shift");
    fuse_send(512, 32'h0);
    wait_status(16'h0100, 32'h6, 32'h2, 400, "boot ring shift done");

    step("partition in use: ISO and RA_RESET cleared");
    cfg_write_word(16'h0004, 32'h0);
    wait_status(16'h0100, 32'h8, 32'h0, 20, "ISO_CLK clear");

    step("power-down sequence: ISO, then RA_RESET, through the register port");
    cfg_write_word(16'h0004, 32'h1);
    cfg_write_word(16'h0004, 32'h3);
    cfg_read_word(16'h0004, value);
    result("CTRL", value[1:0] === 2'b11, $sformatf("CTRL reads %h", value));
    wait_status(16'h0100, 32'h8, 32'h8, 20, "ISO_CLK set");

    step("VDD_RA off: every partition output unknown");
    mark_known_flops();
    ra_powered = 1'b0;
    watch_all = 1'b1;
    want_ready_low = 1'b1;
    traffic = 1'b1;

    step("fuse reload of 512 words, then the ring shift");
    cfg_write_word(16'h0104, 32'h2);
    ring_updates = 0;
    fork
      fuse_send(512, 32'h0F0F_3C3C);
      begin
        step("TAP: IDCODE and a FUSE write and read");
        tap_idcode("IDCODE while isolated");
        tap_fuse_access(1'b1, 8'hC8, 64'h0123_4567_89AB_CDEF, word);
        result("FUSE access", word === 64'h0123_4567_89AB_CDEF, $sformatf("image word 200 reads %h", word));
        tap_reset_by_tms();
      end
      begin
        step("register reads and writes across the partition's addresses");
        for (int address = 16'h0200; address < 16'h0260; address += 4) begin
          cfg_read_word(address[15:0], value);
          if (value !== 32'h0) begin
            result("partition registers", 1'b0, $sformatf("address %h reads %h while isolated", address, value));
          end
        end
        cfg_write_word(16'h0204, 32'h1);
        cfg_write_word(16'h0108, 32'h17);
        cfg_read_word(16'h010C, value);
        cfg_read_word(16'h0110, value);
        cfg_read_word(16'h0000, value);
      end
    join
    wait_status(16'h0100, 32'h6, 32'h2, 400, "ring shift done");
    result("ring updates", ring_updates == 8, $sformatf("%0d ring updates after the reload", ring_updates));
    traffic = 1'b0;
    repeat (20) @(negedge clk);

    if (unknown_outputs == 0) begin
      result("outputs", 1'b1, "no output unknown after isolation");
    end else begin
      result("outputs", 1'b0, $sformatf("%0d cycles with an unknown output, first at %s", unknown_outputs,
                                        first_unknown));
    end
    result("ingress ready", ready_high == 0, $sformatf("in_ready not 0 in %0d cycles while isolated", ready_high));
    result("flops while isolated", flop_turns == 0,
           $sformatf("%0d cycles in which a flop known at power-off was unknown", flop_turns));
    check_state("after isolation");
  endtask

  // Each reset alone, in mid-traffic
  task automatic run_resets();
    logic [31:0] value;
    logic [72:0] captured;
    logic tap_ready = 1'b0;
    logic clk_done = 1'b0;

    step("power-on reset");
    ra_powered = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (5) @(negedge cfg_clk);
    watch_control = 1'b1;
    repeat (5) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    // The TAP walks to Shift-DR and stops there while the other domains are
    // reset, because TCK is slow.
    fork
      begin
        tap_reset_by_tms();
        tap_shift_dr(32, 73'h0, captured, 10);
        tap_ready = 1'b1;
      end
      begin
        step("power-up sequence and CLEAR");
        cfg_write_word(16'h0004, 32'h0);
        cfg_write_word(16'h0204, 32'h1);
        wait_status(16'h0200, 32'hC, 32'h0, 40, "CLEAR done");
        traffic = 1'b1;

        step("rst_n alone in mid-traffic and mid-reload");
        fork
          fuse_send(64, 32'h0);
          begin
            repeat (40) @(negedge clk);
            rst_n = 1'b0;
            repeat (8) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        repeat (20) @(negedge clk);
        wait_status(16'h0200, 32'h4, 32'h4, 20, "LOG_STALE after rst_n");
        cfg_write_word(16'h0204, 32'h1);
        wait_status(16'h0200, 32'hC, 32'h0, 40, "CLEAR done after rst_n");
        cfg_write_word(16'h0104, 32'h1);
        repeat (40) @(negedge clk);

        step("cfg_rst_n alone in mid-traffic and mid-access");
        @(negedge cfg_clk);
        cfg_req = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = 16'h0200;
        cfg_wdata = 32'h0;
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (6) @(negedge cfg_clk);
        cfg_req = 1'b0;
        cfg_rst_n = 1'b1;
        repeat (8) @(negedge cfg_clk);
        cfg_read_word(16'h0004, value);
        result("CTRL after cfg_rst_n", value[1:0] === 2'b11, $sformatf("CTRL reads %h", value));
        cfg_write_word(16'h0004, 32'h0);
        cfg_write_word(16'h0204, 32'h1);
        wait_status(16'h0200, 32'hC, 32'h0, 40, "CLEAR done after cfg_rst_n");
        clk_done = 1'b1;
      end
    join

    step("trst_n alone with TCK stopped in Shift-DR");
    result("tdo_en in Shift-DR", tdo_en === 1'b1, $sformatf("tdo_en is %b", tdo_en));
    trst_n = 1'b0;
    #(TCK_HALF_PS);
    trst_n = 1'b1;
    #(TCK_HALF_PS);
    result("tdo_en after trst_n", tdo_en === 1'b0, $sformatf("tdo_en is %b", tdo_en));
    tap_shift_ir(4'b1111);
    tap_idle(2);

    traffic = 1'b0;
    repeat (20) @(negedge clk);
    result("activity", ready_cycles > 0 && fuse_ready_cycles > 0 && shift_cycles > 0 && ack_cycles > 0
                       && tdo_en_cycles > 0,
           $sformatf("clk cycles with in_ready %0d, fuse_ready %0d, ring_shift %0d, cfg_ack %0d, tdo_en %0d",
                     ready_cycles, fuse_ready_cycles, shift_cycles, ack_cycles, tdo_en_cycles));
    if (unknown_outputs == 0) begin
      result("control outputs", 1'b1, "no control output unknown after reset");
    end else begin
      result("control outputs", 1'b0, $sformatf("%0d cycles with an unknown control output, first at %s",
                                                unknown_outputs, first_unknown));
    end
  endtask

  initial begin
    in_valid = '0;
    in_data = '0;
    fuse_valid = 1'b0;
    fuse_data = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    tck = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "isolation";
    end

    if (test == "isolation") begin
      run_isolation();
    end else if (test == "resets") begin
      run_resets();
    end else begin
      result("test", 1'b0, {"unknown test ", test});
    end

    $display("fourstate: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #200_000_000;
    result("watchdog", 1'b0, "run did not finish in 200 us");
    $display("fourstate: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
