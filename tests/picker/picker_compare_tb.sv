// Peak picker against the release picker

`timescale 1ns/1ps

module ctd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open_q;

  always_latch begin
    if (!clk) begin
      open_q = enable || test_enable;
    end
  end

  assign gclk = clk && open_q;

endmodule

module picker_compare_tb;

  localparam int BLOCKS = 48;
  localparam int LAGS = 520;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Stimulus of every block, search and replica, shared by both pickers
  logic [31:0] lag_word [BLOCKS][2][12][LAGS];
  logic [6:0]  lag_exponent [BLOCKS][2][12];
  logic [23:0] recip [12];
  logic [41:0] energy [BLOCKS];
  logic [23:0] threshold [BLOCKS];
  logic [31:0] block_time [BLOCKS];
  logic        block_carry_clear [BLOCKS];

  // Transactions seen at each picker's ports
  typedef struct packed {
    logic [3:0]  replica;
    logic [9:0]  tau;
    logic [15:0] i;
    logic [15:0] q;
    logic [6:0]  exponent;
  } cand_t;

  typedef struct packed {
    logic [31:0] t;
    logic        slope;
    logic [2:0]  dil;
    logic        research;
    logic [6:0]  score_exp;
    logic [15:0] score_mant;
  } det_t;

  cand_t cand_log [2][$];
  det_t  det_log [2][$];
  int    done_count [2];
  int    finished [2];

  function automatic logic [15:0] pick_magnitude();
    int choice;
    choice = $urandom_range(0, 99);
    if (choice < 80) begin
      return 16'($urandom_range(0, 40));
    end else if (choice < 88) begin
      return 16'd300;
    end else if (choice < 94) begin
      return 16'd500;
    end else begin
      return 16'($urandom_range(200, 2000));
    end
  endfunction

  // Make peaks of a few repeated sizes, so that equal scores meet in the list
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int r = 0; r < 12; r++) begin
      recip[r] = {8'd0, (r % 3 == 0) ? 16'h8000 : 16'hc000};
    end
    for (int b = 0; b < BLOCKS; b++) begin
      energy[b] = 42'd1 << 20;
      threshold[b] = {8'hfc, 16'h8000};
      block_time[b] = 32'(b * 512);
      block_carry_clear[b] = ($urandom_range(0, 3) == 0);
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < 12; r++) begin
          lag_exponent[b][s][r] = 7'($urandom_range(0, 1));
          for (int n = 0; n < LAGS; n++) begin
            logic [15:0] mag;
            mag = pick_magnitude();
            case ($urandom_range(0, 3))
              0: lag_word[b][s][r][n] = {16'd0, mag};
              1: lag_word[b][s][r][n] = {mag, 16'd0};
              2: lag_word[b][s][r][n] = {16'd0, 16'(-mag)};
              default: lag_word[b][s][r][n] = {16'(-mag), 16'd0};
            endcase
          end
        end
      end
    end
  end

  // Give lags 520 to 1023, which the picker never takes, a value of their own
  function automatic logic [31:0] lag_value(int b, int s, int r, int tau);
    return (tau < LAGS) ? lag_word[b][s][r][tau] : 32'(tau);
  endfunction

  // Shared inputs and the inputs of each picker
  logic [1:0]        clear;
  logic [1:0]        research;
  logic [1:0][3:0]   replica;
  logic [1:0]        hand_start;
  logic [1:0]        carry_clear;
  logic [1:0]        done;
  logic [1:0]        hand_done;
  logic [1:0]        lag_valid;
  logic [1:0][7:0]   lag_n;
  logic [1:0][31:0]  lag0;
  logic [1:0][31:0]  lag1;
  logic [1:0]        lag2_valid;
  logic [1:0][31:0]  lag2;
  logic [1:0][6:0]   lag_exp;
  logic [1:0][41:0]  win_energy;
  logic [1:0][23:0]  thresh;
  logic [1:0][23:0]  rep_recip;
  logic [1:0][31:0]  win_time;
  logic [1:0][2:0]   cand_count;
  logic [1:0][1:0]   cand_index;
  logic [1:0][3:0]   cand_replica;
  logic [1:0][9:0]   cand_tau;
  logic [1:0][15:0]  cand_i;
  logic [1:0][15:0]  cand_q;
  logic [1:0][6:0]   cand_exp;
  logic [1:0]        det_valid;
  logic [1:0]        det_ready;
  logic [1:0][31:0]  det_t_out;
  logic [1:0]        det_slope;
  logic [1:0][2:0]   det_dil;
  logic [1:0]        det_research;
  logic [1:0][6:0]   det_score_exp;
  logic [1:0][15:0]  det_score_mant;
  logic [1:0][31:0]  share_sq_sum_unused [2];
  logic [2:0][33:0]  share_prod_unused [2];

  logic [3:0]        fill_rd_en;
  logic [8:0]        fill_rd_addr;
  logic [3:0][31:0]  fill_rd_data;

  ctd_peak_picker_release u_release (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .clear (clear[0]), .research (research[0]), .replica (replica[0]),
    .hand_start (hand_start[0]), .carry_clear (carry_clear[0]), .done (done[0]), .hand_done (hand_done[0]),
    .lag_valid (lag_valid[0]), .lag_n (lag_n[0]),
    .lag0_i (lag0[0][15:0]), .lag0_q (lag0[0][31:16]), .lag1_i (lag1[0][15:0]), .lag1_q (lag1[0][31:16]),
    .lag2_valid (lag2_valid[0]), .lag2_i (lag2[0][15:0]), .lag2_q (lag2[0][31:16]), .lag_exp (lag_exp[0]),
    .win_energy (win_energy[0]), .thresh (thresh[0]), .rep_recip (rep_recip[0]), .win_time (win_time[0]),
    .cand_count (cand_count[0]), .cand_index (cand_index[0]), .cand_replica (cand_replica[0]),
    .cand_tau (cand_tau[0]), .cand_i (cand_i[0]), .cand_q (cand_q[0]), .cand_exp (cand_exp[0]),
    .share_sel (1'b0), .share_sq ('0), .share_opa ('0), .share_opb ('0),
    .share_sq_sum (share_sq_sum_unused[0]), .share_prod (share_prod_unused[0]),
    .det_valid (det_valid[0]), .det_ready (det_ready[0]), .det_t (det_t_out[0]), .det_slope (det_slope[0]),
    .det_dil (det_dil[0]), .det_research (det_research[0]), .det_score_exp (det_score_exp[0]),
    .det_score_mant (det_score_mant[0])
  );

  ctd_peak_picker u_picker (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .clear (clear[1]), .research (research[1]), .replica (replica[1]),
    .hand_start (hand_start[1]), .carry_clear (carry_clear[1]), .done (done[1]), .hand_done (hand_done[1]),
    .fill_rd_en (fill_rd_en), .fill_rd_addr (fill_rd_addr), .fill_rd_data (fill_rd_data),
    .lag_valid (lag_valid[1]), .lag_n (lag_n[1]),
    .lag0_i (lag0[1][15:0]), .lag0_q (lag0[1][31:16]), .lag1_i (lag1[1][15:0]), .lag1_q (lag1[1][31:16]),
    .lag2_valid (lag2_valid[1]), .lag2_i (lag2[1][15:0]), .lag2_q (lag2[1][31:16]), .lag_exp (lag_exp[1]),
    .win_energy (win_energy[1]), .thresh (thresh[1]), .rep_recip (rep_recip[1]), .win_time (win_time[1]),
    .cand_count (cand_count[1]), .cand_index (cand_index[1]), .cand_replica (cand_replica[1]),
    .cand_tau (cand_tau[1]), .cand_i (cand_i[1]), .cand_q (cand_q[1]), .cand_exp (cand_exp[1]),
    .share_sel (1'b0), .share_sq ('0), .share_opa ('0), .share_opb ('0),
    .share_sq_sum (share_sq_sum_unused[1]), .share_prod (share_prod_unused[1]),
    .det_valid (det_valid[1]), .det_ready (det_ready[1]), .det_t (det_t_out[1]), .det_slope (det_slope[1]),
    .det_dil (det_dil[1]), .det_research (det_research[1]), .det_score_exp (det_score_exp[1]),
    .det_score_mant (det_score_mant[1])
  );

  // Working array after the last inverse pass: lag tau in the bank of its digit sum, at word tau[9:2]
  logic [31:0] working [4][256];
  logic [3:0]  read_live [2];
  logic [7:0]  read_word [2];
  int          fill_reads = 0;

  function automatic logic [1:0] bank_of(int tau);
    logic [9:0] a;
    a = 10'(tau);
    return a[1:0] + a[3:2] + a[5:4] + a[7:6] + a[9:8];
  endfunction

  // Give the data three cycles after the request, like the bank wrapper
  always @(posedge clk) begin
    read_live[0] <= fill_rd_en;
    read_word[0] <= fill_rd_addr[7:0];
    read_live[1] <= read_live[0];
    read_word[1] <= read_word[0];
    for (int b = 0; b < 4; b++) begin
      fill_rd_data[b] <= read_live[1][b] ? working[b][read_word[1]] : 32'hxxxx_xxxx;
    end
    if (fill_rd_en != 4'b0000) begin
      fill_reads <= fill_reads + 1;
      if ($countones(fill_rd_en) != 1 || fill_rd_addr[8]) begin
        $error("picker_compare: read-back of %b at %h is not one bank of the working array", fill_rd_en, fill_rd_addr);
      end
    end
  end

  // Play one search and hand-over per block into picker p
  task automatic play(int p);
    for (int b = 0; b < BLOCKS; b++) begin
      win_energy[p] = energy[b];
      thresh[p] = threshold[b];
      win_time[p] = block_time[b];
      @(posedge clk);
      clear[p] <= 1'b1;
      @(posedge clk);
      clear[p] <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        research[p] <= 1'(s);
        repeat (40) @(posedge clk);
        for (int r = 0; r < 12; r++) begin
          replica[p] <= 4'(r);
          rep_recip[p] <= recip[r];
          repeat (4) @(posedge clk);
          for (int n = 0; n < 256; n++) begin
            while ($urandom_range(0, 2) == 0) begin
              lag_valid[p] <= 1'b0;
              lag2_valid[p] <= 1'b0;
              @(posedge clk);
            end
            lag_valid[p] <= 1'b1;
            lag2_valid[p] <= (n < 8);
            lag_n[p] <= 8'(n);
            lag0[p] <= lag_value(b, s, r, n);
            lag1[p] <= lag_value(b, s, r, n + 256);
            lag2[p] <= (n < 8) ? lag_value(b, s, r, n + 512) : 32'd0;
            lag_exp[p] <= lag_exponent[b][s][r];
            if (p == 1) begin
              for (int q = 0; q < 4; q++) begin
                working[bank_of(n + 256 * q)][8'((n + 256 * q) >> 2)] <= lag_value(b, s, r, n + 256 * q);
              end
            end
            @(posedge clk);
          end
          lag_valid[p] <= 1'b0;
          lag2_valid[p] <= 1'b0;
          lag0[p] <= 32'd0;
          lag1[p] <= 32'd0;
          while (!done[p]) begin
            @(posedge clk);
          end
          done_count[p]++;
        end

        // Take the candidates in list order after the first search
        if (s == 0) begin
          for (int k = 0; k < cand_count[p]; k++) begin
            cand_index[p] <= 2'(k);
            @(posedge clk);
            #1;
            cand_log[p].push_back('{cand_replica[p], cand_tau[p], cand_i[p], cand_q[p], cand_exp[p]});
          end
        end
      end

      // Hand over both searches' candidates
      hand_start[p] <= 1'b1;
      @(posedge clk);
      hand_start[p] <= 1'b0;
      forever begin
        det_ready[p] <= ($urandom_range(0, 3) != 0);
        @(posedge clk);
        if (det_valid[p] && det_ready[p]) begin
          det_log[p].push_back('{det_t_out[p], det_slope[p], det_dil[p], det_research[p],
                                  det_score_exp[p], det_score_mant[p]});
        end
        if (hand_done[p]) begin
          break;
        end
      end
      det_ready[p] <= 1'b0;
      if (block_carry_clear[b]) begin
        carry_clear[p] <= 1'b1;
        @(posedge clk);
        carry_clear[p] <= 1'b0;
      end
      $display("picker_compare: picker %0d, block %0d done, %0d candidates and %0d detections so far",
               p, b, cand_log[p].size(), det_log[p].size());
    end
    finished[p] = 1;
  endtask

  // Count the list decisions of the new picker, to see that the cases are reached
  int keep_count = 0;
  int remove_count = 0;
  int replace_count = 0;
  int guard_count = 0;
  int tie_count = 0;

  always @(posedge clk) begin
    if (u_picker.e1_valid && u_picker.keep_event) begin
      keep_count <= keep_count + 1;
    end
    if (u_picker.remove != 4'b0000) begin
      remove_count <= remove_count + 1;
    end
    if (u_picker.replace) begin
      replace_count <= replace_count + 1;
    end
    if (u_picker.e1_valid && u_picker.e1_guard) begin
      guard_count <= guard_count + 1;
    end
    if (u_picker.e1_valid && (u_picker.w_valid == 4'b1111) && (u_picker.near == 4'b0000) &&
        ((u_picker.w_key[0] == u_picker.e1_key) || (u_picker.w_key[1] == u_picker.e1_key) ||
         (u_picker.w_key[2] == u_picker.e1_key) || (u_picker.w_key[3] == u_picker.e1_key))) begin
      tie_count <= tie_count + 1;
    end
  end

  initial begin
    int errors;
    errors = 0;
    clear = '0;
    research = '0;
    replica = '0;
    hand_start = '0;
    carry_clear = '0;
    lag_valid = '0;
    lag2_valid = '0;
    lag_n = '0;
    lag_exp = '0;
    cand_index = '0;
    det_ready = '0;
    rep_recip = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    fork
      play(0);
      play(1);
    join

    // Compare the transactions in order
    if (cand_log[0].size() != cand_log[1].size()) begin
      $error("picker_compare: %0d candidates from the release picker, %0d from the new one",
             cand_log[0].size(), cand_log[1].size());
      errors++;
    end
    for (int k = 0; k < cand_log[0].size() && k < cand_log[1].size(); k++) begin
      if (cand_log[0][k] !== cand_log[1][k]) begin
        $error("picker_compare: candidate %0d is r=%0d tau=%0d %h %h e=%0d, expected r=%0d tau=%0d %h %h e=%0d", k,
               cand_log[1][k].replica, cand_log[1][k].tau, cand_log[1][k].i, cand_log[1][k].q, cand_log[1][k].exponent,
               cand_log[0][k].replica, cand_log[0][k].tau, cand_log[0][k].i, cand_log[0][k].q, cand_log[0][k].exponent);
        errors++;
      end
    end
    if (det_log[0].size() != det_log[1].size()) begin
      $error("picker_compare: %0d detections from the release picker, %0d from the new one",
             det_log[0].size(), det_log[1].size());
      errors++;
    end
    for (int k = 0; k < det_log[0].size() && k < det_log[1].size(); k++) begin
      if (det_log[0][k] !== det_log[1][k]) begin
        $error("picker_compare: detection %0d is t=%0d re=%0d score=%h:%h, expected t=%0d re=%0d score=%h:%h", k,
               det_log[1][k].t, det_log[1][k].research, det_log[1][k].score_exp, det_log[1][k].score_mant,
               det_log[0][k].t, det_log[0][k].research, det_log[0][k].score_exp, det_log[0][k].score_mant);
        errors++;
      end
    end
    $display("picker_compare: %0d candidates, %0d detections, %0d inverses, %0d read-backs",
             cand_log[1].size(), det_log[1].size(), done_count[1], fill_reads);
    $display("picker_compare: list cases: %0d kept, %0d with removals, %0d replacements, %0d guarded, %0d equal scores in a full list",
             keep_count, remove_count, replace_count, guard_count, tie_count);
    if (errors != 0 || cand_log[1].size() == 0 || det_log[1].size() == 0) begin
      $fatal(1, "picker_compare: FAIL, %0d mismatches", errors);
    end
    $display("picker_compare: PASS");
    $finish;
  end

endmodule
