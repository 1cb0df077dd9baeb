// Unit transaction log

`timescale 1ns/1ps

module ctd_transaction_log (
  input logic              clk_core,
  input logic              core_rst_n,

  input logic [3:0]        b_wr_en,
  input logic [3:0][8:0]   b_wr_addr,
  input logic [3:0][31:0]  b_wr_data,
  input logic              fifo_valid,
  input logic              fifo_ready,
  input logic [41:0]       win_energy,
  input logic [15:0]       win_peak,
  input logic              block_done,
  input logic [2:0]        block_seg,
  input logic [31:0]       block_time,

  input logic              seq_busy,
  input logic              seq_fwd_start,
  input logic              seq_inv_start,
  input logic [3:0]        seq_replica,
  input logic              seq_search_pass,
  input logic [2:0]        seq_win_seg,
  input logic [31:0]       seq_win_time,
  input logic              seq_pick_clear,
  input logic              seq_pick_research,
  input logic              seq_canc_start,
  input logic              seq_hand_start,

  input logic              eng_busy,
  input logic              lag_valid,
  input logic [7:0]        lag_n,
  input logic [15:0]       lag0_i,
  input logic [15:0]       lag0_q,
  input logic [15:0]       lag1_i,
  input logic [15:0]       lag1_q,
  input logic              lag2_valid,
  input logic [15:0]       lag2_i,
  input logic [15:0]       lag2_q,
  input logic [6:0]        lag_exp,
  input logic              chirp_valid,
  input logic [15:0]       chirp_i,
  input logic [15:0]       chirp_q,

  input logic              pick_done,
  input logic [2:0]        cand_count,
  input logic [1:0]        cand_index,
  input logic [3:0]        cand_replica,
  input logic [9:0]        cand_tau,
  input logic [15:0]       cand_i,
  input logic [15:0]       cand_q,
  input logic [6:0]        cand_exp,
  input logic              cand_valid,
  input logic [31:0]       cand_t,
  input logic              cand_slope,
  input logic [2:0]        cand_dil,
  input logic              cand_research,
  input logic [6:0]        cand_score_exp,
  input logic [15:0]       cand_score_mant,
  input logic              cand_ready,

  input logic              canc_busy,
  input logic [3:0]        canc_replica,
  input logic              chirp_start,
  input logic [31:0]       chirp_alpha,
  input logic [31:0]       chirp_beta,
  input logic              chirp_ready,
  input logic              canc_wr_valid,
  input logic [1:0]        canc_wr_bank,
  input logic [8:0]        canc_wr_addr,
  input logic [31:0]       canc_wr_data,
  input logic              canc_wr_ready,
  input logic              upd_valid,
  input logic [2:0]        upd_seg,
  input logic [32:0]       upd_sub,
  input logic [32:0]       upd_add,
  input logic [15:0]       upd_peak,

  input logic              det_valid,
  input logic [63:0]       det_data,
  input logic              det_ready
);

  int fd = 0;

  // Open the log named by +transactions=
  initial begin
    string path;
    if ($value$plusargs("transactions=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0) begin
        $error("transaction log: cannot write %s", path);
      end
    end
  end

  function automatic void put(string stream, string fields);
    if (fd != 0) begin
      $fdisplay(fd, "%s %0d %s", stream, $time, fields);
    end
  endfunction

  final begin
    if (fd != 0) begin
      $fdisplay(fd, "end %0d", $time);
      $fclose(fd);
    end
  end

  // Mark each core reset, and whether it cut a search short
  always @(negedge core_rst_n) begin
    put("reset", $sformatf("%b", seq_busy === 1'b1 || canc_busy === 1'b1 || eng_busy === 1'b1));
  end

  // Canceller writes accepted but not yet seen at a bank
  typedef struct packed {
    logic [1:0]  bank;
    logic [8:0]  addr;
    logic [31:0] data;
  } bank_write_t;

  bank_write_t pending [$];

  // Track the state between edges
  logic       first_lag = 1'b0;
  logic       was_busy = 1'b0;
  logic [1:0] last_index;
  logic [3:0] last_replica;
  logic [9:0] last_tau;
  logic [15:0] last_i;
  logic [15:0] last_q;
  logic [6:0] last_exp;
  logic       was_research = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n === 1'b1) begin

      // Queue the canceller's writes as the writer accepts them
      if (canc_wr_valid === 1'b1 && canc_wr_ready === 1'b1) begin
        put("canceller.write", $sformatf("%h %h %h", canc_wr_bank, canc_wr_addr, canc_wr_data));
        pending.push_back('{bank: canc_wr_bank, addr: canc_wr_addr, data: canc_wr_data});
      end

      // Split the bank writes into the canceller's and the sample path's
      for (int b = 0; b < 4; b++) begin
        if (b_wr_en[b] === 1'b1) begin
          automatic int found = -1;
          foreach (pending[n]) begin
            if (found < 0 && pending[n].bank == 2'(b) && pending[n].addr === b_wr_addr[b] &&
                pending[n].data === b_wr_data[b]) begin
              found = n;
            end
          end
          if (found >= 0) begin
            pending.delete(found);
            put("writer.cancel_write", $sformatf("%h %h %h", 2'(b), b_wr_addr[b], b_wr_data[b]));
          end else begin
            put("writer.sample_write", $sformatf("%h %h %h", 2'(b), b_wr_addr[b], b_wr_data[b]));
          end
        end
      end

      if (block_done === 1'b1) begin
        put("writer.block", $sformatf("%h %h", block_seg, block_time));
      end

      // Take the window peak when the engine latches it for the forward transform
      if (seq_fwd_start === 1'b1) begin
        put("writer.window_peak", $sformatf("%h %h", seq_win_seg, win_peak));
      end

      // Take the window energy at the first lag of each inverse pass and as the pass ends, because the picker
      // refreshes its threshold from it whenever its third lane is free
      if (first_lag && lag_valid === 1'b1) begin
        put("writer.window_energy", $sformatf("first %h %h", seq_win_seg, win_energy));
      end
      if (pick_done === 1'b1) begin
        put("writer.window_energy", $sformatf("done %h %h", seq_win_seg, win_energy));
      end
      if (seq_inv_start === 1'b1) begin
        first_lag = 1'b1;
      end else if (lag_valid === 1'b1) begin
        first_lag = 1'b0;
      end

      if (upd_valid === 1'b1) begin
        put("canceller.update", $sformatf("%h %h %h %h", upd_seg, upd_sub, upd_add, upd_peak));
      end

      // Sequencer commands, in order
      if (seq_fwd_start === 1'b1) put("sequencer.command", $sformatf("forward %h %h", seq_win_seg, seq_win_time));
      if (seq_inv_start === 1'b1) put("sequencer.command", $sformatf("inverse %h %h", seq_replica, seq_search_pass));
      if (seq_pick_clear === 1'b1) put("sequencer.command", "clear");
      if (seq_pick_research === 1'b1 && !was_research) put("sequencer.command", "research");
      if (seq_canc_start === 1'b1) put("sequencer.command", $sformatf("cancel %h", cand_count));
      if (seq_hand_start === 1'b1) put("sequencer.command", "hand");
      was_research = seq_pick_research === 1'b1;

      // Lags from the engine; the third only where it is valid
      if (lag_valid === 1'b1) begin
        if (lag2_valid === 1'b1) begin
          put("engine.lag", $sformatf("%h %h %h %h %h %h %h %h", lag_n, lag_exp, lag0_i, lag0_q, lag1_i, lag1_q,
                                      lag2_i, lag2_q));
        end else begin
          put("engine.lag", $sformatf("%h %h %h %h %h %h", lag_n, lag_exp, lag0_i, lag0_q, lag1_i, lag1_q));
        end
      end

      if (chirp_start === 1'b1) begin
        put("canceller.chirp_start", $sformatf("%h %h %h", canc_replica, chirp_alpha, chirp_beta));
      end
      if (chirp_valid === 1'b1 && chirp_ready === 1'b1) begin
        put("engine.chirp", $sformatf("%h %h", chirp_i, chirp_q));
      end

      if (pick_done === 1'b1) begin
        put("picker.done", $sformatf("%h", cand_count));
      end

      // Take each candidate as it stands on the last cycle that the canceller selects it
      if (was_busy && (canc_busy !== 1'b1 || cand_index !== last_index)) begin
        put("picker.candidate", $sformatf("%h %h %h %h %h %h", last_index, last_replica, last_tau, last_i, last_q,
                                          last_exp));
      end
      was_busy     = canc_busy === 1'b1;
      last_index   = cand_index;
      last_replica = cand_replica;
      last_tau     = cand_tau;
      last_i       = cand_i;
      last_q       = cand_q;
      last_exp     = cand_exp;

      if (cand_valid === 1'b1 && cand_ready === 1'b1) begin
        put("picker.detection", $sformatf("%h %h %h %h %h %h", cand_t, cand_slope, cand_dil, cand_research,
                                          cand_score_exp, cand_score_mant));
      end

      if (det_valid === 1'b1 && det_ready === 1'b1) begin
        put("ctd.record", $sformatf("%h", det_data));
      end

    end else begin
      pending.delete();
      first_lag    = 1'b0;
      was_busy     = 1'b0;
      was_research = 1'b0;
    end
  end

endmodule

bind ctd ctd_transaction_log u_transaction_log (.*);
