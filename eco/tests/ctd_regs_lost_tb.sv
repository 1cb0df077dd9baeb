// Lost-record flag of the register file

`timescale 1ns/1ps

module ctd_regs_lost_tb;

  localparam realtime HALF = 6.4;
  localparam realtime SKEW = 1.0;
  localparam int      FULL = 65535;
  localparam int      ACK_LIMIT = 20;
  localparam int      HOLD_CYCLES = 64;

  // Word addresses
  localparam logic [9:0] CTRL             = 10'd0;
  localparam logic [9:0] STATUS           = 10'd1;
  localparam logic [9:0] THRESH           = 10'd2;
  localparam logic [9:0] DEC_INTERVAL     = 10'd3;
  localparam logic [9:0] DEC_CFG          = 10'd4;
  localparam logic [9:0] SKIPPED          = 10'd5;
  localparam logic [9:0] DROPPED          = 10'd6;
  localparam logic [9:0] DEC_FAIL         = 10'd7;
  localparam logic [9:0] SEARCH_CYCLES    = 10'd8;
  localparam logic [9:0] TRANSFORM_CYCLES = 10'd9;
  localparam logic [9:0] BLOCKS           = 10'd10;

  localparam logic [31:0] LOST = 32'h4;

  logic clk = 1'b0;

  always #(HALF) clk = ~clk;

  logic                 rst_n = 1'b1;
  logic                 scan_en = 1'b0;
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
  logic                 drop = 1'b0;
  logic                 enable;
  logic                 single;
  logic [23:0]          thresh;
  logic [19:0]          interval;
  logic [4:0]           count_n;
  logic [7:0]           tol;
  logic                 dec_clear;
  logic [16*17-1:0]     idtab;
  logic [12*7*32-1:0]   rep_table;

  ctd_regs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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
    .skip_inc         (1'b0),
    .drop_inc         (drop),
    .fail_inc         (1'b0),
    .search_cycles    (16'h0),
    .transform_cycles (16'h0),
    .cycles_valid     (1'b0),
    .blocks           (16'h0),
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

  int errors = 0;
  int checks = 0;
  int latency = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 100) $display("ERROR %0.1f ns: %s", $realtime, what);
  endfunction

  // Expected flag and count, stepped at each edge from the drop input and from the access that the testbench
  // expects the register file to carry out in that cycle
  bit          lost_expected = 1'b0;
  int          dropped_expected = 0;
  bit          in_exec = 1'b0;
  bit          exec_write = 1'b0;
  logic [9:0]  exec_word = '0;
  logic [31:0] exec_data = '0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_expected    <= 1'b0;
      dropped_expected <= 0;
    end else begin
      if (in_exec && exec_write && exec_word == DROPPED) begin
        dropped_expected <= 0;
      end else if (drop && dropped_expected < FULL) begin
        dropped_expected <= dropped_expected + 1;
      end
      if (drop) begin
        lost_expected <= 1'b1;
      end else if (in_exec && exec_write && exec_word == STATUS && exec_data[2]) begin
        lost_expected <= 1'b0;
      end
    end
  end

  // Carry out one access, with drops driven in the cycle before the one in which the register file carries it
  // out (drops[0]), in that cycle (drops[1]) and in the one after (drops[2]). Every access must take the same
  // number of edges.
  task automatic access(bit write, logic [9:0] word, logic [31:0] data, logic [2:0] drops,
                        output logic [31:0] rdata, output bit err, output logic [31:0] status_seen,
                        output bit drop_seen);
    int edges = 0;
    status_seen = '0;
    drop_seen   = 1'b0;
    @(posedge clk);
    #(SKEW);
    req_write = write;
    req_addr  = word;
    req_wdata = data;
    req       = !req;
    do begin
      if (latency != 0) begin
        drop    = edges == latency - 2 ? drops[0] : edges == latency - 1 ? drops[1] : 1'b0;
        in_exec = edges == latency - 1;
        if (in_exec) begin
          exec_write  = write;
          exec_word   = word;
          exec_data   = data;
          status_seen = {29'd0, lost_expected, primed, busy};
          drop_seen   = drop;
        end
      end
      @(posedge clk);
      #(SKEW);
      edges++;
      in_exec = 1'b0;
    end while (ack !== req && edges < ACK_LIMIT);
    drop = 1'b0;
    if (ack !== req) begin
      fail($sformatf("access to word %0d not acknowledged in %0d cycles", word, ACK_LIMIT));
    end else if (latency == 0) begin
      latency = edges;
      $display("regs lost: an access is carried out %0d cycles after its request", latency);
    end else if (edges != latency) begin
      fail($sformatf("access to word %0d took %0d cycles, the first took %0d", word, edges, latency));
    end
    rdata = rsp_rdata;
    err   = rsp_err;

    // Run the cycle after the access with its drop
    if (drops[2]) begin
      drop = 1'b1;
      @(posedge clk);
      #(SKEW);
    end
    drop = 1'b0;
  endtask

  // Write STATUS or another register. STATUS and the counters never refuse a write, and every write answers 0.
  task automatic write_word(logic [9:0] word, logic [31:0] data, logic [2:0] drops, string what);
    logic [31:0] rdata;
    logic [31:0] status_seen;
    bit          err;
    bit          drop_seen;
    access(1'b1, word, data, drops, rdata, err, status_seen, drop_seen);
    checks++;
    if (rdata !== 32'h0) begin
      fail($sformatf("%s: write of %08h to word %0d answered rsp_rdata %08h", what, data, word, rdata));
    end
    if ((word == STATUS || word == DROPPED) && err !== 1'b0) begin
      fail($sformatf("%s: write of %08h to word %0d ended with rsp_err %0b", what, data, word, err));
    end
  endtask

  // Read STATUS, whose flag may read either value in the cycle of a drop
  task automatic read_status(logic [2:0] drops, string what);
    logic [31:0] rdata;
    logic [31:0] status_seen;
    bit          err;
    bit          drop_seen;
    access(1'b0, STATUS, 32'hFFFF_FFFF, drops, rdata, err, status_seen, drop_seen);
    checks++;
    if (err !== 1'b0) begin
      fail($sformatf("%s: read of STATUS ended with rsp_err %0b", what, err));
    end else if (drop_seen && (rdata | LOST) === (status_seen | LOST)) begin
      return;
    end else if (rdata !== status_seen) begin
      fail($sformatf("%s: STATUS reads %08h, expected %08h", what, rdata, status_seen));
    end
  endtask

  task automatic read_dropped(string what);
    logic [31:0] rdata;
    logic [31:0] status_seen;
    bit          err;
    bit          drop_seen;
    access(1'b0, DROPPED, 32'hFFFF_FFFF, 3'b000, rdata, err, status_seen, drop_seen);
    checks++;
    if (err !== 1'b0 || rdata !== 32'(dropped_expected)) begin
      fail($sformatf("%s: DROPPED reads %0d (rsp_err %0b), expected %0d", what, rdata, err, dropped_expected));
    end
    if (!$isunknown(rdata)) dropped_expected = int'(rdata[15:0]);
  endtask

  // Check the flag and the count, with no drop near the reads
  task automatic check(bit lost, string what);
    checks++;
    if (lost_expected !== lost) begin
      fail($sformatf("%s: the testbench expects the flag at %0b, the step should leave %0b", what, lost_expected,
                     lost));
    end
    read_status(3'b000, what);
    read_dropped(what);
  endtask

  // Drive drops for a number of cycles
  task automatic pulse(int cycles);
    @(posedge clk);
    #(SKEW);
    drop = 1'b1;
    repeat (cycles) @(posedge clk);
    #(SKEW);
    drop = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #(SKEW);
  endtask

  // Set the flag with one drop, read in the cycle right after it
  task automatic set_flag(string what);
    read_status(3'b001, {what, ", read right after the drop"});
    check(1'b1, what);
  endtask

  task automatic clear_flag(string what);
    write_word(STATUS, LOST, 3'b000, what);
    check(1'b0, what);
  endtask

  string       drop_names [8] = '{"no drop", "drop before", "drop with", "drops before and with", "drop after",
                                  "drops before and after", "drops with and after", "drops around"};
  logic [31:0] leaving [3] = '{32'h0000_0000, 32'hFFFF_FFFB, 32'h0000_0003};
  logic [31:0] clearing [3] = '{32'h0000_0004, 32'hFFFF_FFFF, 32'h8000_0007};
  logic [9:0]  others [15] = '{CTRL, THRESH, DEC_INTERVAL, DEC_CFG, SKIPPED, DEC_FAIL, SEARCH_CYCLES, TRANSFORM_CYCLES,
                               BLOCKS, 10'h00B, 10'h011, 10'h041, 10'h101, 10'h181, 10'h3F1};
  string       lock_names [4] = '{"idle", "busy", "enabled", "enabled and busy"};

  initial begin
    logic [31:0] rdata;
    logic [31:0] status_seen;
    bit          err;
    bit          drop_seen;

    // Assert the reset after time zero, so that the flops behind clock gates see its edge
    $display("regs lost: reset");
    #(SKEW);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    idle(4);
    read_status(3'b000, "first access");
    check(1'b0, "after reset");

    // Set by a drop, read in the drop's cycle and right after it
    $display("regs lost: set by a drop");
    read_status(3'b010, "read in the cycle of the first drop");
    check(1'b1, "after the first drop");
    idle(HOLD_CYCLES);
    check(1'b1, $sformatf("%0d idle cycles later, scan_en at 0", HOLD_CYCLES));

    // Writes with bit 2 at 0 leave the flag and writes with bit 2 at 1 clear it, each answering 0
    $display("regs lost: write 0 and write 1");
    foreach (leaving[n]) begin
      write_word(STATUS, leaving[n], 3'b000, $sformatf("write %08h with the flag set", leaving[n]));
      check(1'b1, $sformatf("after writing %08h", leaving[n]));
    end
    foreach (clearing[n]) begin
      write_word(STATUS, clearing[n], 3'b000, $sformatf("write %08h with the flag set", clearing[n]));
      check(1'b0, $sformatf("after writing %08h", clearing[n]));
      set_flag($sformatf("set again after writing %08h", clearing[n]));
    end
    foreach (leaving[n]) begin
      clear_flag($sformatf("clear before writing %08h", leaving[n]));
      write_word(STATUS, leaving[n], 3'b000, $sformatf("write %08h with the flag clear", leaving[n]));
      check(1'b0, $sformatf("after writing %08h to the clear flag", leaving[n]));
    end
    set_flag("set before the other accesses");

    // Reads and writes of other registers leave the flag
    $display("regs lost: other accesses");
    foreach (others[n]) begin
      write_word(others[n], 32'hFFFF_FFFF, 3'b000, $sformatf("write to word %03h", others[n]));
      read_status(3'b000, $sformatf("after a write to word %03h", others[n]));
    end
    write_word(CTRL, 32'h0, 3'b000, "CTRL");
    check(1'b1, "after writes to other registers");

    // Clearing writes in every lock state, with drops around them
    for (int lock = 0; lock < 4; lock++) begin
      $display("regs lost: drops around clearing writes while %s", lock_names[lock]);
      write_word(CTRL, 32'(lock[1]), 3'b000, lock_names[lock]);
      @(posedge clk);
      #(SKEW);
      busy   = lock[0];
      primed = lock[1];
      access(1'b1, THRESH, 32'h0055_5555, 3'b000, rdata, err, status_seen, drop_seen);
      checks++;
      if (err !== (lock != 0)) fail($sformatf("%s: THRESH write ended with rsp_err %0b", lock_names[lock], err));
      for (int pattern = 0; pattern < 8; pattern++) begin
        for (int start = 0; start < 2; start++) begin
          string what = $sformatf("%s, flag %0d, %s", lock_names[lock], start, drop_names[pattern]);
          if (start == 0) clear_flag(what); else set_flag(what);
          write_word(STATUS, LOST, 3'(pattern), what);
          check(pattern[1] || pattern[2], what);
        end
      end
      @(posedge clk);
      #(SKEW);
      busy = 1'b0;
      write_word(CTRL, 32'h0, 3'b000, lock_names[lock]);
    end
    primed = 1'b0;

    // Clears of DROPPED with drops around them, which leave the flag or let the drops set it
    $display("regs lost: DROPPED cleared around drops");
    for (int pattern = 0; pattern < 8; pattern++) begin
      for (int start = 0; start < 2; start++) begin
        string what = $sformatf("DROPPED clear, flag %0d, %s", start, drop_names[pattern]);
        if (start == 0) clear_flag(what); else set_flag(what);
        write_word(DROPPED, $urandom, 3'(pattern), what);
        check(start || pattern != 0, what);
      end
    end

    // Reads around drops
    $display("regs lost: reads around drops");
    for (int pattern = 1; pattern < 8; pattern++) begin
      string what = $sformatf("read with the flag clear, %s", drop_names[pattern]);
      clear_flag(what);
      read_status(3'(pattern), what);
      check(1'b1, what);
    end

    // Saturated counter
    $display("regs lost: saturation");
    pulse(FULL + 8);
    check(1'b1, "saturated");
    clear_flag("saturated, cleared");
    set_flag("drop while saturated");
    clear_flag("saturated, cleared again");
    write_word(STATUS, LOST, 3'b010, "drop with the clearing write, saturated");
    check(1'b1, "drop with the clearing write, saturated");
    write_word(DROPPED, 32'h0, 3'b000, "clear of the saturated DROPPED");
    check(1'b1, "after the clear of the saturated DROPPED");

    // APB reset. A write whose toggle meets the reset is never carried out, and the toggle back to 0 that the
    // bridge's reset makes after a write is not taken as another one. The toggle starts at 0 in both cases.
    $display("regs lost: APB reset");
    if (req) read_status(3'b000, "toggle to 0 before the cut write");
    @(posedge clk);
    #(SKEW);
    req_write = 1'b1;
    req_addr  = STATUS;
    req_wdata = LOST;
    req       = 1'b1;
    apb_rst_n = 1'b0;
    idle(1);
    req = 1'b0;
    idle(8);
    apb_rst_n = 1'b1;
    idle(8);
    checks++;
    if (ack !== 1'b0) fail("ack toggled by a write cut by the APB reset");
    check(1'b1, "write cut by the APB reset");
    if (req) read_status(3'b000, "toggle to 0 before the clearing write");
    write_word(STATUS, LOST, 3'b000, "clearing write before the APB reset");
    pulse(1);
    apb_rst_n = 1'b0;
    req       = 1'b0;
    idle(8);
    apb_rst_n = 1'b1;
    idle(8);
    check(1'b1, "after the APB reset that took a clearing write's toggle back");

    // Core reset with drops held through its edges
    $display("regs lost: core reset");
    check(1'b1, "before the core reset");
    @(posedge clk);
    #(SKEW);
    drop  = 1'b1;
    rst_n = 1'b0;
    req   = 1'b0;
    idle(2);
    drop = 1'b0;
    idle(1);
    rst_n = 1'b1;
    idle(4);
    check(1'b0, "after the core reset met a drop");
    set_flag("first drop after the core reset");

    // Core reset with no drop near it
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(4);
    check(1'b0, "after a plain core reset");

    $display("regs lost: %0d checks, %0d errors", checks, errors);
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
