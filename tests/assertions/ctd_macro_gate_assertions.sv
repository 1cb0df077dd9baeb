// Macro clock gate assertions

`timescale 1ns/1ps

package ctd_macro_gate_totals;

  typedef enum int {
    WRITE_PORT_EDGE,
    WRITE_PORT_CLOSED,
    READ_PORT_EDGE,
    STRAY_MACRO_EDGE,
    READ_DATA_LOAD,
    READ_DATA_HELD,
    MACRO_ACCESS_SEEN,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{"write_port_edge", "write_port_closed", "read_port_edge", "stray_macro_edge",
                                 "read_data_load", "read_data_held", "macro_access_seen"};

  int failures [CHECKS];
  int passes [CHECKS];

  int banks = 0;
  int banks_finished = 0;
  longint requests = 0;
  longint writes = 0;
  longint reads = 0;
  longint write_edges = 0;
  longint closing_edges = 0;
  longint left_selected_by_reset = 0;
  longint read_edges = 0;
  longint read_loads = 0;

endpackage

module ctd_macro_gate_assertions
  import ctd_macro_gate_totals::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        wr_en,
  input logic        rd_en,
  input logic        macro_clk0,
  input logic        macro_csb0,
  input logic        macro_clk1,
  input logic        macro_csb1,
  input logic [31:0] macro_dout1,
  input logic [31:0] rd_data
);

  localparam int REPORTS = 10;

  longint cycle = 0;
  string  bank;

  // Count each check over every bank, and report the first failures of each bank
  int bank_failures [CHECKS];

  function automatic void check(check_t which, logic ok, string detail);
    if (ok === 1'b1) begin
      passes[which]++;
    end else begin
      failures[which]++;
      bank_failures[which]++;
      if (bank_failures[which] <= REPORTS) begin
        $error("assertion %s failed at %0.1f ns, cycle %0d, %s: %s", check_name[which], $realtime, cycle, bank,
               detail);
      end
    end
  endfunction

  initial begin
    bank = $sformatf("%m");
    banks++;
  end

  // Count the rising edges of each macro clock pin, and the write and read edges, from one falling clock edge to the next
  int clk0_rises = 0;
  int clk1_rises = 0;
  int write_rises = 0;
  int read_rises = 0;
  time clk0_rise_time;
  time clk1_rise_time;
  logic reset_seen = 1'b0;

  // Sample the select at the pin's own edge, where the macro samples it
  always @(posedge macro_clk0) begin
    clk0_rises++;
    clk0_rise_time = $time;
    if (macro_csb0 === 1'b0) begin
      write_rises++;
    end
  end

  always @(posedge macro_clk1) begin
    clk1_rises++;
    clk1_rise_time = $time;
    if (macro_csb1 === 1'b0) begin
      read_rises++;
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // Sample the selects and the read data just before each clock edge
  // A reset pulse anywhere in the period before the edge clears the registered selects, so that edge is not checked.
  logic        sampled = 1'b0;
  logic        checked = 1'b0;
  logic        scan_at_edge;
  time         edge_time;
  logic        csb0_at_edge;
  logic        csb1_at_edge;
  logic        write_before = 1'b0;
  logic        read_before = 1'b0;
  logic        load_due = 1'b0;
  logic [31:0] dout1_at_edge;
  logic [31:0] rd_data_at_edge;

  always @(posedge clk) begin
    cycle++;
    checked = (rst_n === 1'b1) && (scan_en === 1'b0) && !reset_seen;
    reset_seen = rst_n !== 1'b1;
    scan_at_edge = scan_en;
    edge_time = $time;
    csb0_at_edge = macro_csb0;
    csb1_at_edge = macro_csb1;
    dout1_at_edge = macro_dout1;
    rd_data_at_edge = rd_data;
    load_due = read_before;
    if (checked && (wr_en === 1'b1 || rd_en === 1'b1)) begin
      requests++;
    end
    sampled = 1'b1;
  end

  // Judge the edge half a period later, when the gated clocks and the read-data group have settled
  always @(negedge clk) begin
    if (sampled) begin

      // Give every sampled select its own edge
      if (checked && csb0_at_edge === 1'b0) begin
        writes++;
        check(WRITE_PORT_EDGE, clk0_rises > 0 && clk0_rise_time == edge_time,
              "port 0 samples csb0 low, but clk0 does not rise with clk");
      end
      if (checked && csb1_at_edge === 1'b0) begin
        reads++;
        check(READ_PORT_EDGE, clk1_rises > 0 && clk1_rise_time == edge_time,
              "port 1 samples csb1 low, but clk1 does not rise with clk");
      end

      // Close the write port at the edge after its last write
      // The macro keeps the select of its last edge, so a port left selected turns a later read of the written word
      // into a collision. A core reset before that edge is not checked, as elsewhere, but the port it leaves
      // selected is counted in the totals.
      if (scan_at_edge === 1'b0 && write_before && csb0_at_edge !== 1'b0) begin
        if (checked) begin
          check(WRITE_PORT_CLOSED, clk0_rises > 0 && clk0_rise_time == edge_time,
                "port 0 sampled csb0 low in the cycle before, but clk0 does not rise to take the idle select");
        end else if (clk0_rises == 0) begin
          left_selected_by_reset++;
        end
      end

      // Keep each pin still while its select is off, outside scan shift and the closing edge of port 0
      if (scan_at_edge === 1'b0 && csb0_at_edge === 1'b1) begin
        if (write_before) begin
          check(STRAY_MACRO_EDGE, clk0_rises == 0 || clk0_rise_time == edge_time,
                "clk0 closes the write port away from the clk edge");
          if (clk0_rises == 1 && clk0_rise_time == edge_time) begin
            closing_edges++;
          end
        end else begin
          check(STRAY_MACRO_EDGE, clk0_rises == 0,
                $sformatf("clk0 rises %0d times with csb0 high, and no write in the cycle before", clk0_rises));
        end
      end
      if (scan_at_edge === 1'b0 && csb1_at_edge === 1'b1) begin
        check(STRAY_MACRO_EDGE, clk1_rises == 0, $sformatf("clk1 rises %0d times with csb1 high", clk1_rises));
      end
      if (checked && clk0_rises > 1) begin
        check(STRAY_MACRO_EDGE, 1'b0, $sformatf("clk0 rises %0d times in one period", clk0_rises));
      end
      if (checked && clk1_rises > 1) begin
        check(STRAY_MACRO_EDGE, 1'b0, $sformatf("clk1 rises %0d times in one period", clk1_rises));
      end
      write_edges += clk0_rises;
      read_edges += clk1_rises;

      // Load the read data at the edge after a read edge, and hold it at every other edge
      if (checked && load_due) begin
        read_loads++;
        check(READ_DATA_LOAD, rd_data === dout1_at_edge,
              $sformatf("rd_data %h after a read edge, dout1 held %h before the edge", rd_data, dout1_at_edge));
      end else if (checked) begin
        check(READ_DATA_HELD, rd_data === rd_data_at_edge,
              $sformatf("rd_data moved from %h to %h with no read edge before", rd_data_at_edge, rd_data));
      end

      write_before = write_rises > 0;
      read_before = read_rises > 0;
    end
    clk0_rises = 0;
    clk1_rises = 0;
    write_rises = 0;
    read_rises = 0;
  end

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // Print the totals once, from the last bank to finish
  final begin
    automatic int total = 0;
    banks_finished++;
    if (banks_finished == banks) begin
      if (requests > 0) begin
        check(MACRO_ACCESS_SEEN, writes + reads > 0,
              $sformatf("%0d selects at the bank ports, but no macro access", requests));
      end
      foreach (failures[n]) total += failures[n];
      $display("macro gates: %0d banks, %0d accesses (%0d writes, %0d reads), %0d edges (%0d clk0, %0d clk1), %0d closing edges, %0d write ports left selected by a reset, %0d read loads, %0d failures",
               banks, writes + reads, writes, reads, write_edges + read_edges, write_edges, read_edges, closing_edges,
               left_selected_by_reset, read_loads, total);
      foreach (failures[n]) begin
        $display("macro gates: %s %9d held, %6d failed", padded(check_name[n], 18), passes[n], failures[n]);
      end
    end
  end

endmodule

bind ctd_sram_bank ctd_macro_gate_assertions u_macro_gate_assertions (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .wr_en       (wr_en),
  .rd_en       (rd_en),
  .macro_clk0  (u_macro.clk0),
  .macro_csb0  (u_macro.csb0),
  .macro_clk1  (u_macro.clk1),
  .macro_csb1  (u_macro.csb1),
  .macro_dout1 (u_macro.dout1),
  .rd_data     (rd_data)
);
