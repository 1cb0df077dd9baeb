// Counter clears of the register file

`timescale 1ns/1ps

module ctd_regs_clear_tb;

  localparam realtime HALF = 6.4;
  localparam realtime SKEW = 1.0;
  localparam int      FULL = 65535;
  localparam int      ACK_LIMIT = 20;

  // Settings that no counter write may change
  localparam logic [23:0] THRESH_SET   = 24'hA1_2345;
  localparam logic [19:0] INTERVAL_SET = 20'h6_4321;
  localparam logic [4:0]  COUNT_SET    = 5'd5;
  localparam logic [7:0]  TOL_SET      = 8'd12;

  // Word addresses
  localparam logic [9:0] CTRL             = 10'd0;
  localparam logic [9:0] STATUS           = 10'd1;
  localparam logic [9:0] THRESH           = 10'd2;
  localparam logic [9:0] DEC_INTERVAL     = 10'd3;
  localparam logic [9:0] DEC_CFG          = 10'd4;
  localparam logic [9:0] SKIPPED          = 10'd5;
  localparam logic [9:0] SEARCH_CYCLES    = 10'd8;
  localparam logic [9:0] TRANSFORM_CYCLES = 10'd9;
  localparam logic [9:0] BLOCKS           = 10'd10;

  logic clk = 1'b0;

  always #(HALF) clk = ~clk;

  logic                 rst_n = 1'b0;
  logic                 apb_rst_n = 1'b1;
  logic                 req = 1'b0;
  logic                 req_write = 1'b0;
  logic [9:0]           req_addr = '0;
  logic [31:0]          req_wdata = '0;
  logic                 ack;
  logic [31:0]          rsp_rdata;
  logic                 rsp_err;
  logic                 busy = 1'b0;
  logic                 primed = 1'b0;
  logic [2:0]           inc = '0;
  logic [15:0]          search_cycles = '0;
  logic [15:0]          transform_cycles = '0;
  logic                 cycles_valid = 1'b0;
  logic [15:0]          blocks = '0;
  logic                 enable;
  logic                 single;
  logic [23:0]          thresh;
  logic [19:0]          interval;
  logic [4:0]           count_n;
  logic [7:0]           tol;
  logic                 dec_clear;
  logic [16*17-1:0]     idtab;
  logic [12*8*32-1:0]   rep_table;

  ctd_regs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .apb_rst_n        (apb_rst_n),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .rsp_rdata        (rsp_rdata),
    .rsp_err          (rsp_err),
    .busy             (busy),
    .primed           (primed),
    .skip_inc         (inc[0]),
    .drop_inc         (inc[1]),
    .fail_inc         (inc[2]),
    .search_cycles    (search_cycles),
    .transform_cycles (transform_cycles),
    .cycles_valid     (cycles_valid),
    .blocks           (blocks),
    .enable           (enable),
    .single           (single),
    .thresh           (thresh),
    .interval         (interval),
    .count_n          (count_n),
    .tol              (tol),
    .dec_clear        (dec_clear),
    .idtab            (idtab),
    .rep_table        (rep_table)
  );

  string names [3] = '{"SKIPPED", "DROPPED", "DEC_FAIL"};
  int    expected [3];
  int    errors = 0;
  int    checks = 0;
  int    latency = 0;
  int    dec_clears = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 100) $display("ERROR %0.1f ns: %s", $realtime, what);
  endfunction

  // Count the decoder clear pulses, which only DEC_INTERVAL and DEC_CFG writes may give
  always @(posedge clk) begin
    if (dec_clear === 1'b1) dec_clears++;
  end

  // Step the expected counts of the increments seen at one edge
  function automatic void count(logic [2:0] mask);
    for (int k = 0; k < 3; k++) begin
      if (mask[k] && expected[k] < FULL) expected[k]++;
    end
  endfunction

  // Carry out one access and return its answer; every access must take the same number of edges
  task automatic access(bit write, logic [9:0] word, logic [31:0] data, output logic [31:0] rdata, output bit err);
    int edges = 0;
    @(posedge clk);
    #(SKEW);
    req_write = write;
    req_addr  = word;
    req_wdata = data;
    req       = !req;
    do begin
      @(posedge clk);
      count(inc);
      #(SKEW);
      edges++;
    end while (ack !== req && edges < ACK_LIMIT);
    if (ack !== req) begin
      fail($sformatf("access to word %0d not acknowledged in %0d cycles", word, ACK_LIMIT));
    end else if (latency == 0) begin
      latency = edges;
      $display("regs clear: an access is carried out %0d cycles after its request", latency);
    end else if (edges != latency) begin
      fail($sformatf("access to word %0d took %0d cycles, the first took %0d", word, edges, latency));
    end
    rdata = rsp_rdata;
    err   = rsp_err;
  endtask

  task automatic write_expect(logic [9:0] word, logic [31:0] data, bit refused, string what);
    logic [31:0] rdata;
    bit          err;
    access(1'b1, word, data, rdata, err);
    checks++;
    if (err !== refused) fail($sformatf("%s: write to word %0d ended with rsp_err %0b", what, word, err));
  endtask

  task automatic read_expect(logic [9:0] word, logic [31:0] value, string what, output logic [31:0] rdata);
    bit err;
    access(1'b0, word, 32'h0, rdata, err);
    checks++;
    if (err !== 1'b0 || rdata !== value) begin
      fail($sformatf("%s: word %0d reads %0d (rsp_err %0b), expected %0d", what, word, rdata, err, value));
    end
  endtask

  // Compare the counters with the expected counts, and go on from what they read so that each step is judged
  // on its own
  task automatic check_counters(string what);
    logic [31:0] value;
    for (int k = 0; k < 3; k++) begin
      read_expect(SKIPPED + 10'(k), 32'(expected[k]), {names[k], " ", what}, value);
      if (!$isunknown(value)) expected[k] = int'(value[15:0]);
    end
  endtask

  // Drive increments for a number of cycles
  task automatic pulse(logic [2:0] mask, int cycles);
    @(posedge clk);
    #(SKEW);
    inc = mask;
    repeat (cycles) begin
      @(posedge clk);
      count(inc);
    end
    #(SKEW);
    inc = '0;
  endtask

  // Clear counter k with increments driven in the cycle before the write, in its cycle and in the one after.
  // The write wins over an increment of its own counter in the same cycle.
  task automatic clear_with(int k, logic [2:0] before_write, logic [2:0] with_write, logic [2:0] after_write,
                            string what);
    @(posedge clk);
    #(SKEW);
    req_write = 1'b1;
    req_addr  = SKIPPED + 10'(k);
    req_wdata = $urandom;
    req       = !req;
    for (int edges = 1; edges <= latency + 1; edges++) begin
      if (edges == latency - 1) inc = before_write;
      if (edges == latency)     inc = with_write;
      if (edges == latency + 1) inc = after_write;
      @(posedge clk);
      if (edges == latency) begin
        count(inc & ~(3'b001 << k));
        expected[k] = 0;
      end else begin
        count(inc);
      end
      #(SKEW);
      if ((ack === req) != (edges >= latency)) begin
        fail($sformatf("%s: clear of %s acknowledged at the wrong cycle (%0d)", what, names[k], edges));
      end
    end
    inc = '0;
    checks++;
    if (rsp_err !== 1'b0) fail($sformatf("%s: clear of %s ended with rsp_err", what, names[k]));
    check_counters(what);
  endtask

  task automatic check_settings(bit enable_set, string what);
    checks++;
    if (thresh !== THRESH_SET || interval !== INTERVAL_SET || count_n !== COUNT_SET || tol !== TOL_SET ||
        enable !== enable_set || single !== 1'b0) begin
      fail($sformatf("%s: settings changed to THRESH %06h, DEC_INTERVAL %05h, count %0d, tolerance %0d, CTRL %0b%0b",
                     what, thresh, interval, count_n, tol, single, enable));
    end
  endtask

  task automatic load_settings();
    write_expect(THRESH, 32'(THRESH_SET), 1'b0, "settings");
    write_expect(DEC_INTERVAL, 32'(INTERVAL_SET), 1'b0, "settings");
    write_expect(DEC_CFG, {16'h0, TOL_SET, 3'h0, COUNT_SET}, 1'b0, "settings");
  endtask

  // Tell whether a write outside the first eleven registers is refused
  function automatic bit refused_far(logic [9:0] word, bit locked);
    if (word >= 10'h040 && word < 10'h0A0) return locked;
    if (word >= 10'h100 && word < 10'h110) return locked;
    return 1'b1;
  endfunction

  string       lock_names [4] = '{"idle", "busy", "enabled", "enabled and busy"};
  logic [31:0] fills [2] = '{32'hFFFF_FFFF, 32'h0};

  // Byte addresses whose word addresses end in 5, 6 or 7 as the counters' do
  logic [11:0] far_bytes [] = '{12'h054, 12'h058, 12'h05C, 12'h114, 12'h118, 12'h11C, 12'h254, 12'h258, 12'h25C,
                                12'h294, 12'h298, 12'h29C, 12'h414, 12'h418, 12'h41C, 12'h454, 12'h458, 12'h45C,
                                12'h814, 12'h818, 12'h81C, 12'hFD4, 12'hFD8, 12'hFDC};

  initial begin
    int          clears_seen;
    logic [31:0] value;
    $display("regs clear: reset");
    repeat (4) @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expected = '{0, 0, 0};
    check_counters("after reset");

    // Load settings while unlocked
    load_settings();
    clears_seen = dec_clears;

    // Clear each counter idle, busy, enabled, and both; a THRESH write shows the lock in force
    for (int lock = 0; lock < 4; lock++) begin
      $display("regs clear: clears while %s", lock_names[lock]);
      write_expect(CTRL, 32'(lock[1]), 1'b0, lock_names[lock]);
      @(posedge clk);
      #(SKEW);
      busy = lock[0];
      write_expect(THRESH, 32'h0055_5555, lock != 0, {lock_names[lock], ", THRESH"});
      for (int k = 0; k < 3; k++) begin
        pulse(3'b111, 3 + k + lock);
        check_counters({lock_names[lock], ", counted"});
        clear_with(k, 3'b000, 3'b000, 3'b000, {lock_names[lock], ", plain"});
        pulse(3'b001 << k, 2);
        clear_with(k, 3'b000, 3'b001 << k, 3'b000, {lock_names[lock], ", own event in the write cycle"});
        clear_with(k, 3'b001 << k, 3'b001 << k, 3'b001 << k, {lock_names[lock], ", own events around the write"});
        clear_with(k, 3'b000, 3'b111, 3'b000, {lock_names[lock], ", every event in the write cycle"});
        clear_with(k, 3'b111, 3'b111, 3'b111, {lock_names[lock], ", every event around the write"});
      end
      @(posedge clk);
      #(SKEW);
      busy = 1'b0;
      write_expect(CTRL, 32'h0, 1'b0, lock_names[lock]);
      if (lock == 0) write_expect(THRESH, 32'(THRESH_SET), 1'b0, "settings");
      check_settings(1'b0, lock_names[lock]);
    end

    // Write the other read-only registers with figures in them
    $display("regs clear: writes to the other read-only registers");
    @(posedge clk);
    #(SKEW);
    search_cycles    = 16'h9876;
    transform_cycles = 16'h0539;
    cycles_valid     = 1'b1;
    @(posedge clk);
    #(SKEW);
    cycles_valid = 1'b0;
    blocks       = 16'h00AB;
    primed       = 1'b1;
    busy         = 1'b1;
    pulse(3'b111, 9);
    foreach (fills[n]) begin
      write_expect(STATUS, fills[n], 1'b0, "STATUS");
      write_expect(SEARCH_CYCLES, fills[n], 1'b0, "SEARCH_CYCLES");
      write_expect(TRANSFORM_CYCLES, fills[n], 1'b0, "TRANSFORM_CYCLES");
      write_expect(BLOCKS, fills[n], 1'b0, "BLOCKS");
    end
    read_expect(STATUS, 32'h3, "STATUS after writes", value);
    read_expect(SEARCH_CYCLES, 32'h9876, "SEARCH_CYCLES after writes", value);
    read_expect(TRANSFORM_CYCLES, 32'h0539, "TRANSFORM_CYCLES after writes", value);
    read_expect(BLOCKS, 32'h00AB, "BLOCKS after writes", value);
    check_counters("after writes to the other read-only registers");
    busy = 1'b0;

    // Write other addresses that share the counters' low word bits, unlocked and locked
    for (int lock = 0; lock < 4; lock++) begin
      $display("regs clear: writes beyond the counters while %s", lock_names[lock]);
      write_expect(CTRL, 32'(lock[1]), 1'b0, lock_names[lock]);
      @(posedge clk);
      #(SKEW);
      busy = lock[0];
      foreach (far_bytes[n]) begin
        string what = $sformatf("%s, write to byte 0x%03h", lock_names[lock], far_bytes[n]);
        pulse(3'b111, 1 + lock);
        write_expect(far_bytes[n][11:2], $urandom, refused_far(far_bytes[n][11:2], lock != 0), what);
        check_counters(what);
      end
      @(posedge clk);
      #(SKEW);
      busy = 1'b0;
      write_expect(CTRL, 32'h0, 1'b0, lock_names[lock]);
    end
    check_settings(1'b0, "after writes beyond the counters");

    // Saturate every counter, clear each with every event in its cycle, count again and saturate again
    $display("regs clear: saturation");
    pulse(3'b111, FULL + 8);
    check_counters("saturated");
    for (int k = 0; k < 3; k++) begin
      clear_with(k, 3'b111, 3'b111, 3'b000, "saturated");
      pulse(3'b001 << k, 4);
      check_counters("counting again after the clear");
    end
    pulse(3'b111, FULL + 8);
    check_counters("saturated again");

    // Check the settings and the decoder clears once more
    read_expect(THRESH, 32'(THRESH_SET), "THRESH at the end", value);
    read_expect(DEC_INTERVAL, 32'(INTERVAL_SET), "DEC_INTERVAL at the end", value);
    read_expect(DEC_CFG, {16'h0, TOL_SET, 3'h0, COUNT_SET}, "DEC_CFG at the end", value);
    check_settings(1'b0, "end");
    checks++;
    if (dec_clears != clears_seen) begin
      fail($sformatf("dec_clear pulsed %0d times on counter and read-only writes", dec_clears - clears_seen));
    end

    // Reset the core with the request toggle held low, as the bridge holds it
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    req   = 1'b0;
    repeat (2) @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    expected = '{0, 0, 0};
    check_counters("after the core reset");

    $display("regs clear: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

// Behavioural model of the kit's scan clock gate
module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE || SCE;
  end

  assign GCLK = CLK && enable_latch;

endmodule
