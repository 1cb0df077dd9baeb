// SRAM bank scan mode

`timescale 1ns/1ps

module ctd_sram_bank_scan_tb;

  import ctd_macro_gate_totals::*;

  localparam realtime HALF = 6.4;
  localparam realtime SKEW = 1.0;
  localparam int      SCAN_CYCLES = 40;
  localparam int      SHORT_SCAN_CYCLES = 12;
  localparam int      REPORTS = 20;

  logic clk = 1'b0;

  always #(HALF) clk = ~clk;

  logic        rst_n   = 1'b1;
  logic        scan_en = 1'b0;
  logic        wr_en   = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en   = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [31:0] rd_data;

  ctd_sram_bank dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  logic [31:0] memory [int];
  int          errors = 0;
  int          writes_issued = 0;
  int          reads_issued = 0;
  int          reads_checked = 0;
  int          closings_expected = 0;
  int          scan_cycles_driven = 0;
  int          scan_cycles = 0;
  int          scan_clk0_edges = 0;
  int          scan_clk1_edges = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= REPORTS) $display("ERROR %0.1f ns: %s", $realtime, what);
  endfunction

  // Count the clock edges and the macro pin edges taken with scan_en high
  always @(posedge clk) begin
    if (scan_en === 1'b1) scan_cycles++;
  end

  always @(posedge dut.u_macro.clk0) begin
    if (scan_en === 1'b1) scan_clk0_edges++;
  end

  always @(posedge dut.u_macro.clk1) begin
    if (scan_en === 1'b1) scan_clk1_edges++;
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(SKEW);
  endtask

  // Write consecutive words, one a cycle
  task automatic write_burst(int first, int count);
    for (int n = 0; n < count; n++) begin
      wr_en   = 1'b1;
      wr_addr = 9'(first + n);
      wr_data = $urandom;
      memory[int'(wr_addr)] = wr_data;
      step();
    end
    wr_en = 1'b0;
    writes_issued += count;
  endtask

  // Write consecutive words and let the write port close before the next access
  task automatic write_words(int first, int count);
    write_burst(first, count);
    step(3);
    closings_expected++;
  endtask

  // Read consecutive words and compare each with the word written
  // A word reaches rd_data two edges after the edge that registers its select.
  task automatic read_words(int first, int count, string what);
    int due [$];
    for (int n = 0; n < count + 2; n++) begin
      rd_en = n < count;
      if (n < count) begin
        rd_addr = 9'(first + n);
        due.push_back(int'(rd_addr));
      end
      step();
      if (n >= 2) begin
        int word = due.pop_front();
        reads_checked++;
        if (rd_data !== memory[word]) begin
          fail($sformatf("%s: word %0d read as %h, written as %h", what, word, rd_data, memory[word]));
        end
      end
    end
    rd_en = 1'b0;
    reads_issued += count;
    step(2);
  endtask

  // Read back every word written so far
  task automatic read_all(string what);
    int words [$];
    foreach (memory[word]) words.push_back(word);
    foreach (words[n]) read_words(words[n], 1, what);
  endtask

  // Shift with both selects off and scan data on the address and data inputs
  task automatic scan_shift(int cycles);
    int clk0_before = scan_clk0_edges;
    int clk1_before = scan_clk1_edges;
    scan_en = 1'b1;
    for (int n = 0; n < cycles; n++) begin
      wr_addr = 9'($urandom);
      wr_data = $urandom;
      rd_addr = 9'($urandom);
      step();
    end
    scan_en = 1'b0;
    scan_cycles_driven += cycles;
    $display("bank scan: shift of %0d cycles, %0d clk0 and %0d clk1 edges at the macro", cycles,
             scan_clk0_edges - clk0_before, scan_clk1_edges - clk1_before);
  endtask

  function automatic void expect_total(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("assertions counted %0d %s, the testbench %0d", seen, what, expected));
  endfunction

  initial begin
    automatic int total_failures = 0;

    // Reset
    $display("bank scan: reset");
    #(SKEW);
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step(2);

    // Access the bank with scan_en low
    $display("bank scan: writes and reads with scan_en low");
    write_words(16, 8);
    read_words(16, 8, "before scan");
    write_words(500, 4);
    write_words(100, 1);
    read_words(500, 4, "before scan");
    read_words(100, 1, "before scan");
    write_words(40, 3);
    read_words(41, 2, "before scan");
    step(4);

    // Shift from idle
    $display("bank scan: scan shift from idle");
    scan_shift(SCAN_CYCLES);
    step(2);

    // Check that the shift left the array alone, then access it again
    $display("bank scan: reads and writes after the shift");
    read_all("after the first shift");
    write_words(200, 6);
    read_words(200, 6, "after the first shift");
    write_words(16, 2);
    read_words(16, 2, "after the first shift");

    // Shift between the last write of a burst and its closing edge
    $display("bank scan: scan shift before the closing edge of a write burst");
    write_burst(300, 4);
    step();
    scan_shift(SHORT_SCAN_CYCLES);
    step(2);

    $display("bank scan: reads and writes after the second shift");
    read_all("after the second shift");
    write_words(301, 2);
    read_words(300, 4, "after the second shift");
    step(4);

    // Compare the assertion totals with the accesses and edges of the testbench
    $display("bank scan: %0d writes, %0d reads, %0d words compared", writes_issued, reads_issued, reads_checked);
    $display("bank scan: assertions counted %0d writes, %0d reads, %0d closing edges, %0d clk0 and %0d clk1 edges",
             writes, reads, closing_edges, write_edges, read_edges);
    $display("bank scan: %0d scan cycles, %0d clk0 and %0d clk1 edges in scan mode", scan_cycles, scan_clk0_edges,
             scan_clk1_edges);
    foreach (failures[n]) begin
      total_failures += failures[n];
      if (failures[n] != 0) fail($sformatf("assertion %s failed %0d times", check_name[n], failures[n]));
    end
    expect_total("macro writes", writes, writes_issued);
    expect_total("macro reads", reads, reads_issued);
    expect_total("read loads", read_loads, reads_issued);
    expect_total("closing edges", closing_edges, closings_expected);
    expect_total("clk0 edges", write_edges, writes_issued + closings_expected + scan_clk0_edges);
    expect_total("clk1 edges", read_edges, reads_issued + scan_clk1_edges);
    if (reads_checked != reads_issued) fail($sformatf("%0d of %0d reads compared", reads_checked, reads_issued));

    // Require every check to have held somewhere, so that an idle bank cannot pass
    for (int n = 0; n < MACRO_ACCESS_SEEN; n++) begin
      if (passes[n] == 0) fail($sformatf("assertion %s never held", check_name[n]));
    end

    // Require the macro clocks to have toggled through the whole shift
    if (scan_cycles != scan_cycles_driven) begin
      fail($sformatf("%0d clock edges with scan_en high, %0d driven", scan_cycles, scan_cycles_driven));
    end
    if (scan_clk0_edges < scan_cycles || scan_clk1_edges < scan_cycles) begin
      fail($sformatf("%0d clk0 and %0d clk1 edges over %0d scan cycles", scan_clk0_edges, scan_clk1_edges,
                     scan_cycles));
    end

    $display("bank scan: %0d assertion failures, %0d errors", total_failures, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
