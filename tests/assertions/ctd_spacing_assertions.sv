// Read-back and window sum assertions

`timescale 1ns/1ps

module ctd_spacing_assertions (
  input logic              clk_core,
  input logic              core_rst_n,

  input logic [3:0]        x_wr_en,
  input logic [3:0][8:0]   x_wr_addr,
  input logic [3:0]        eng_x_rd_en,
  input logic [3:0]        fill_rd_en,
  input logic [8:0]        fill_rd_addr,

  input logic              seq_busy,
  input logic [2:0]        seq_win_seg,
  input logic              seq_fwd_start,
  input logic              seq_search_pass,
  input logic              seq_canc_start,
  input logic              block_done,
  input logic [23:0]       thresh,
  input logic [41:0]       win_energy,
  input logic              upd_valid,

  input logic [7:0][39:0]  segment_energy,
  input logic              writer_upd_valid,
  input logic              pipe_enable,
  input logic              score_valid,
  input logic              thresh_mode,
  input logic [25:0]       thresh_key
);

  localparam int WRITE_TO_READ = 2;
  localparam int SETTLE = 11;
  localparam int REPORTS = 10;

  typedef enum int {
    READBACK_SPACING,
    READBACK_ENGINE_READ,
    WINDOW_SEGMENT_HELD,
    WINDOW_ENERGY_SETTLED,
    THRESHOLD_SETTLED,
    THRESHOLD_VALUE,
    WINDOW_PEAK_LANDED,
    CHECKS
  } check_t;

  string check_name [CHECKS] = '{"readback_spacing", "readback_engine_read", "window_segment_held",
                                 "window_energy_settled", "threshold_settled", "threshold_value",
                                 "window_peak_landed"};

  int failures [CHECKS];
  int passes [CHECKS];

  longint cycle = 0;
  longint last_write [4][512];

  // Count each check, and report the first failures of each
  function automatic void check(check_t which, logic ok, string detail);
    if (ok === 1'b1) begin
      passes[which]++;
    end else begin
      failures[which]++;
      if (failures[which] <= REPORTS) begin
        $error("assertion %s failed at %0t ns, cycle %0d: %s", check_name[which], $time, cycle, detail);
      end
    end
  endfunction

  // Threshold key of flt(E_w) * THRESH, as the specification gives it
  function automatic logic [25:0] threshold_key(input logic [41:0] energy, input logic [23:0] scale);
    int          top;
    logic [41:0] shifted;
    logic [31:0] product;
    logic [15:0] mant;
    int          expo;
    if (energy == '0) begin
      return '0;
    end
    top = 41;
    while (!energy[top]) begin
      top--;
    end
    shifted = (top >= 15) ? (energy >> (top - 15)) : (energy << (15 - top));
    product = shifted[15:0] * scale[15:0];
    if (product[31]) begin
      mant = product[31:16];
      expo = top + $signed(scale[23:16]) + 1;
    end else begin
      mant = product[30:15];
      expo = top + $signed(scale[23:16]);
    end
    return (mant == '0) ? 26'd0 : {10'(expo + 512), mant};
  endfunction

  // Window sum from the segment registers
  logic [41:0] window_sum;

  always_comb begin
    window_sum = '0;
    for (int k = 0; k < 4; k++) begin
      window_sum += 42'(segment_energy[3'(seq_win_seg + 3'(k))]);
    end
  end

  initial begin
    foreach (last_write[b, a]) begin
      last_write[b][a] = -1000;
    end
  end

  // Trackers
  int      readback_reads = 0;
  longint  closest_write = 1 << 30;
  int      searches = 0;
  int      blocks_in_search = 0;
  int      threshold_uses = 0;
  longint  closest_reload = 1 << 30;
  int      peaks_taken = 0;
  longint  last_update = -1000;
  longint  closest_update = 1 << 30;
  logic    was_busy = 1'b0;
  logic [2:0]  last_seg = '0;
  logic [41:0] last_sum = '0;
  longint  last_change = 0;
  longint  c_stamp = 0;
  longint  d_stamp = 0;
  longint  thresh_stamp = 0;
  logic    peak_taken = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      was_busy   = 1'b0;
      peak_taken = 1'b0;
      last_change = cycle;
    end else begin

      // Note the transform writes, then space each read-back read from the last write to its word
      for (int b = 0; b < 4; b++) begin
        if (x_wr_en[b] === 1'b1) begin
          last_write[b][x_wr_addr[b]] = cycle;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (fill_rd_en[b] === 1'b1) begin
          automatic longint gap = cycle - last_write[b][fill_rd_addr];
          readback_reads++;
          if (gap < closest_write) closest_write = gap;
          check(READBACK_SPACING, gap >= WRITE_TO_READ,
                $sformatf("bank X%0d word %h read %0d cycles after its last write", b, fill_rd_addr, gap));
          check(READBACK_ENGINE_READ, eng_x_rd_en === 4'b0000,
                $sformatf("bank X%0d read back while the engine reads banks %b", b, eng_x_rd_en));
        end
      end

      // Hold the window segment through the search
      if (seq_busy === 1'b1 && !was_busy) begin
        searches++;
      end
      if (seq_busy === 1'b1 && was_busy) begin
        check(WINDOW_SEGMENT_HELD, seq_win_seg === last_seg,
              $sformatf("win_seg moved from %0d to %0d during a search", last_seg, seq_win_seg));
        if (block_done === 1'b1) begin
          blocks_in_search++;
        end
      end
      was_busy = seq_busy === 1'b1;

      // Mark each change of the window or of one of its segment sums
      if (seq_win_seg !== last_seg || window_sum !== last_sum) begin
        last_change = cycle;
      end
      last_seg = seq_win_seg;
      last_sum = window_sum;
      if (cycle - last_change >= SETTLE) begin
        check(WINDOW_ENERGY_SETTLED, win_energy === window_sum,
              $sformatf("win_energy %h against the segment sum %h, %0d cycles after the last change", win_energy,
                        window_sum, cycle - last_change));
      end

      // Check the threshold that each scored lag meets
      if (score_valid === 1'b1) begin
        threshold_uses++;
        if (thresh_stamp - last_change < closest_reload) closest_reload = thresh_stamp - last_change;
        check(THRESHOLD_SETTLED, thresh_stamp - last_change >= SETTLE,
              $sformatf("threshold taken from win_energy %0d cycles after the last window change",
                        thresh_stamp - last_change));
        check(THRESHOLD_VALUE, thresh_key === threshold_key(window_sum, thresh),
              $sformatf("threshold key %h, flt(E_w) * THRESH gives %h", thresh_key,
                        threshold_key(window_sum, thresh)));
      end

      // Follow the cycle of win_energy through the two gated stages to the threshold register
      if (pipe_enable === 1'b1) begin
        if (thresh_mode === 1'b1) begin
          thresh_stamp = d_stamp;
        end
        d_stamp = c_stamp;
        c_stamp = cycle;
      end

      // Land every canceller peak update before the re-search takes win_peak
      if (seq_fwd_start === 1'b1 && seq_search_pass === 1'b1) begin
        peak_taken = 1'b1;
        peaks_taken++;
        if (cycle - last_update < closest_update) closest_update = cycle - last_update;
      end
      if (upd_valid === 1'b1 || writer_upd_valid === 1'b1) begin
        check(WINDOW_PEAK_LANDED, !peak_taken, "segment peak update after the re-search took win_peak");
      end
      if (writer_upd_valid === 1'b1) begin
        last_update = cycle;
      end
      if (seq_canc_start === 1'b1) begin
        peak_taken = 1'b0;
      end

    end
  end

  function automatic string closest(longint cycles);
    return (cycles >= (1 << 30)) ? "none" : $sformatf("%0d", cycles);
  endfunction

  final begin
    automatic int total = 0;
    foreach (failures[n]) total += failures[n];
    $display("assertions: %0d searches, %0d blocks during a search, %0d read-back reads (closest %s cycles after a write), %0d threshold uses (closest reload %s cycles after a window change), %0d re-search peaks (closest %s cycles after a segment update)",
             searches, blocks_in_search, readback_reads, closest(closest_write), threshold_uses,
             closest(closest_reload), peaks_taken, closest(closest_update));
    foreach (failures[n]) begin
      $display("assertions: %-22s %9d held, %6d failed", check_name[n], passes[n], failures[n]);
    end
    $display("assertions: %0d failures", total);
  end

endmodule

bind ctd ctd_spacing_assertions u_spacing_assertions (
  .segment_energy   ({u_writer.energy_q[7], u_writer.energy_q[6], u_writer.energy_q[5], u_writer.energy_q[4],
                      u_writer.energy_q[3], u_writer.energy_q[2], u_writer.energy_q[1], u_writer.energy_q[0]}),
  .writer_upd_valid (u_writer.upd_valid_q),
  .pipe_enable      (u_picker.pipe_enable),
  .score_valid      (u_picker.d_valid),
  .thresh_mode      (u_picker.d_tmode),
  .thresh_key       (u_picker.thresh_key),
  .*
);
