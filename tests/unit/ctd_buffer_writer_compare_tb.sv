// Buffer writer against the release writer

module ctd_buffer_writer_compare_tb;

  localparam int CYCLES = 200000;
  localparam int BURST_SAMPLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic             in_valid = 1'b0;
  logic [31:0]      in_data = '0;
  logic             wr_valid = 1'b0;
  logic [1:0]       wr_bank = '0;
  logic [8:0]       wr_addr = '0;
  logic [31:0]      wr_data = '0;
  logic             upd_valid = 1'b0;
  logic [2:0]       upd_seg = '0;
  logic [32:0]      upd_sub = '0;
  logic [32:0]      upd_add = '0;
  logic [15:0]      upd_peak = '0;
  logic [2:0]       win_seg = '0;

  logic             ref_in_valid;
  logic             ref_in_ready;
  logic [31:0]      ref_in_data;
  logic [3:0]       ref_b_wr_en;
  logic [3:0][8:0]  ref_b_wr_addr;
  logic [3:0][31:0] ref_b_wr_data;
  logic             ref_wr_ready;
  logic [41:0]      ref_win_energy;
  logic [15:0]      ref_win_peak;
  logic             ref_block_done;
  logic [2:0]       ref_block_seg;
  logic [31:0]      ref_block_time;
  logic             ref_primed;
  logic [15:0]      ref_blocks;

  logic             new_in_valid;
  logic             new_in_ready;
  logic [31:0]      new_in_data;
  logic [3:0]       new_b_wr_en;
  logic [3:0][8:0]  new_b_wr_addr;
  logic [3:0][31:0] new_b_wr_data;
  logic             new_wr_ready;
  logic [41:0]      new_win_energy;
  logic [15:0]      new_win_peak;
  logic             new_block_done;
  logic [2:0]       new_block_seg;
  logic [31:0]      new_block_time;
  logic             new_primed;
  logic [15:0]      new_blocks;

  // In the burst phase each writer drains its own queue of samples
  bit               burst = 1'b0;
  logic [31:0]      ref_queue [$];
  logic [31:0]      new_queue [$];

  // Offer the head of each queue from the falling edge
  logic        ref_head_valid = 1'b0;
  logic [31:0] ref_head = '0;
  logic        new_head_valid = 1'b0;
  logic [31:0] new_head = '0;

  always @(negedge clk) begin
    ref_head_valid = (ref_queue.size() != 0);
    ref_head = ref_head_valid ? ref_queue[0] : '0;
    new_head_valid = (new_queue.size() != 0);
    new_head = new_head_valid ? new_queue[0] : '0;
  end

  assign ref_in_valid = burst ? ref_head_valid : in_valid;
  assign ref_in_data = burst ? ref_head : in_data;
  assign new_in_valid = burst ? new_head_valid : in_valid;
  assign new_in_data = burst ? new_head : in_data;

  ctd_buffer_writer_ref u_ref (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .in_valid (ref_in_valid), .in_data (ref_in_data), .in_ready (ref_in_ready),
    .b_wr_en (ref_b_wr_en), .b_wr_addr (ref_b_wr_addr), .b_wr_data (ref_b_wr_data),
    .wr_valid (wr_valid), .wr_bank (wr_bank), .wr_addr (wr_addr), .wr_data (wr_data), .wr_ready (ref_wr_ready),
    .upd_valid (upd_valid), .upd_seg (upd_seg), .upd_sub (upd_sub), .upd_add (upd_add), .upd_peak (upd_peak),
    .win_seg (win_seg), .win_energy (ref_win_energy), .win_peak (ref_win_peak),
    .block_done (ref_block_done), .block_seg (ref_block_seg), .block_time (ref_block_time),
    .primed (ref_primed), .blocks (ref_blocks)
  );

  ctd_buffer_writer u_new (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .in_valid (new_in_valid), .in_data (new_in_data), .in_ready (new_in_ready),
    .b_wr_en (new_b_wr_en), .b_wr_addr (new_b_wr_addr), .b_wr_data (new_b_wr_data),
    .wr_valid (wr_valid), .wr_bank (wr_bank), .wr_addr (wr_addr), .wr_data (wr_data), .wr_ready (new_wr_ready),
    .upd_valid (upd_valid), .upd_seg (upd_seg), .upd_sub (upd_sub), .upd_add (upd_add), .upd_peak (upd_peak),
    .win_seg (win_seg), .win_energy (new_win_energy), .win_peak (new_win_peak),
    .block_done (new_block_done), .block_seg (new_block_seg), .block_time (new_block_time),
    .primed (new_primed), .blocks (new_blocks)
  );

  int errors = 0;
  int checked_energy = 0;
  int checked_blocks = 0;
  int held_back = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("writer compare: FAIL at %0t: %s", $realtime, what);
    end
  endtask

  function automatic logic [2:0] window_seg(int k);
    return {win_seg[2:1] + 2'(k / 2), 1'(k % 2)};
  endfunction

  // Count the cycles for which win_seg and the window's segment sums have stood still
  int          stable = 0;
  logic [2:0]  last_seg;
  logic [39:0] last_energy [4];

  always @(posedge clk) begin
    bit moved;
    moved = (win_seg[2:1] !== last_seg[2:1]);
    for (int k = 0; k < 4; k++) begin
      moved |= (u_ref.energy_q[window_seg(k)] !== last_energy[k]);
      last_energy[k] = u_ref.energy_q[window_seg(k)];
    end
    last_seg = win_seg;
    stable = moved ? 0 : stable + 1;
  end

  // Compare every port in each cycle of the timed phase
  always @(negedge clk) begin
    if (rst_n && !burst) begin
      if (new_b_wr_en !== ref_b_wr_en || new_b_wr_addr !== ref_b_wr_addr || new_b_wr_data !== ref_b_wr_data) begin
        fail($sformatf("bank write %h %h %h, expected %h %h %h", new_b_wr_en, new_b_wr_addr, new_b_wr_data,
                       ref_b_wr_en, ref_b_wr_addr, ref_b_wr_data));
      end
      if (new_wr_ready !== ref_wr_ready) fail("wr_ready");
      if (new_block_done !== ref_block_done) fail("block_done");
      if (new_primed !== ref_primed) fail("primed");
      if (new_blocks !== ref_blocks) fail($sformatf("blocks %0d, expected %0d", new_blocks, ref_blocks));
      if (ref_block_done) begin
        checked_blocks++;
        if (new_block_seg !== ref_block_seg || new_block_time !== ref_block_time) begin
          fail($sformatf("block %0d at %0d, expected %0d at %0d", new_block_seg, new_block_time, ref_block_seg,
                         ref_block_time));
        end
      end
      if (in_valid && !new_in_ready) held_back++;
      if (new_win_peak !== ref_win_peak) begin
        fail($sformatf("win_peak %h, expected %h", new_win_peak, ref_win_peak));
      end
      if (stable >= 11) begin
        checked_energy++;
        if (new_win_energy !== ref_win_energy) begin
          fail($sformatf("win_energy %h, expected %h after %0d still cycles", new_win_energy, ref_win_energy, stable));
        end
      end
    end
  end

  // Compare the segment sums whenever both writers are at rest
  task automatic compare_segments(string when);
    for (int s = 0; s < 8; s++) begin
      if (u_new.energy_q[s] !== u_ref.energy_q[s] || u_new.peak_q[s] !== u_ref.peak_q[s]) begin
        fail($sformatf("%s: segment %0d holds %h %h, expected %h %h", when, s, u_new.energy_q[s], u_new.peak_q[s],
                       u_ref.energy_q[s], u_ref.peak_q[s]));
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && !burst && !u_ref.s4_valid_q && !u_ref.upd_valid_q) begin
      compare_segments("timed phase");
    end
  end

  // Record the bank writes of each writer in the burst phase
  logic [42:0] ref_writes [$];
  logic [42:0] new_writes [$];

  always @(posedge clk) begin
    if (burst) begin
      for (int b = 0; b < 4; b++) begin
        if (ref_b_wr_en[b]) ref_writes.push_back({2'(b), ref_b_wr_addr[b], ref_b_wr_data[b]});
        if (new_b_wr_en[b]) new_writes.push_back({2'(b), new_b_wr_addr[b], new_b_wr_data[b]});
      end
      if (ref_in_valid && ref_in_ready) void'(ref_queue.pop_front());
      if (new_in_valid && new_in_ready) void'(new_queue.pop_front());
    end
  end

  function automatic logic [31:0] random_sample();
    logic [15:0] i = 16'($urandom);
    logic [15:0] q = 16'($urandom);
    case ($urandom_range(0, 9))
      0: i = 16'h8000;
      1: q = 16'h7fff;
      2: begin i = 16'h8000; q = 16'h8000; end
      3: begin i = 16'(i >>> 8); q = 16'(q >>> 8); end
      default: ;
    endcase
    return {q, i};
  endfunction

  int next_sample = 0;
  int next_seg = 0;
  int upd_left = 0;
  int samples = 0;

  initial begin
    $display("writer compare: reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Timed phase: samples at least four cycles apart, the canceller's writes and updates at random
    $display("writer compare: timed phase, %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      in_valid = 1'b0;
      if (cycle >= next_sample) begin
        in_valid = 1'b1;
        in_data = random_sample();
        samples++;
        next_sample = cycle + (($urandom_range(0, 3) == 0) ? 4 : $urandom_range(4, 12));
      end else begin
        in_data = $urandom;
      end
      wr_valid = ($urandom_range(0, 1) == 1);
      wr_bank = 2'($urandom);
      wr_addr = 9'($urandom);
      wr_data = $urandom;
      if (upd_left == 0 && $urandom_range(0, 400) == 0) begin
        upd_left = $urandom_range(1, 600);
      end
      upd_valid = (upd_left > 0) && ($urandom_range(0, 7) != 0);
      if (upd_left > 0) upd_left--;
      upd_seg = ($urandom_range(0, 3) == 0) ? 3'($urandom) : window_seg($urandom_range(0, 3));
      upd_sub = {1'b0, 32'($urandom) >> $urandom_range(0, 31)};
      upd_add = {1'b0, 32'($urandom) >> $urandom_range(0, 31)};
      upd_peak = 16'($urandom) >> $urandom_range(0, 15);
      if (cycle >= next_seg) begin
        win_seg = 3'($urandom);
        next_seg = cycle + $urandom_range(20, 400);
      end
      if (cycle == CYCLES / 2) begin
        $display("writer compare: core reset in the timed phase after %0d samples", samples);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
      if (cycle % 50000 == 0) begin
        $display("writer compare: cycle %0d, %0d samples, %0d errors", cycle, samples, errors);
      end
    end
    in_valid = 1'b0;
    upd_valid = 1'b0;
    repeat (20) @(negedge clk);
    compare_segments("end of timed phase");

    // Burst phase: samples queued back to back, so only the order of the writes can be compared
    $display("writer compare: burst phase, %0d samples", BURST_SAMPLES);
    wr_valid = 1'b0;
    burst = 1'b1;
    for (int n = 0; n < BURST_SAMPLES; n++) begin
      automatic logic [31:0] word = random_sample();
      ref_queue.push_back(word);
      new_queue.push_back(word);
      if ($urandom_range(0, 2) == 0) @(negedge clk);
    end
    while (ref_queue.size() != 0 || new_queue.size() != 0) @(negedge clk);
    repeat (30) @(negedge clk);
    if (ref_writes.size() != new_writes.size()) begin
      fail($sformatf("burst: %0d bank writes, expected %0d", new_writes.size(), ref_writes.size()));
    end
    for (int n = 0; n < ref_writes.size() && n < new_writes.size(); n++) begin
      if (new_writes[n] !== ref_writes[n]) begin
        fail($sformatf("burst: write %0d is %h, expected %h", n, new_writes[n], ref_writes[n]));
      end
    end
    compare_segments("end of burst phase");
    if (new_blocks !== ref_blocks || new_primed !== ref_primed) fail("burst: blocks or primed");
    if (new_win_energy !== ref_win_energy || new_win_peak !== ref_win_peak) fail("burst: window at rest");

    $display("writer compare: %0d samples, %0d blocks, %0d window energies compared, %0d samples held back",
             samples, checked_blocks, checked_energy, held_back);
    if (held_back != 0) fail("a sample was held back in the timed phase");
    if (checked_energy < 1000 || checked_blocks < 10) fail("too few comparisons");
    if (errors == 0) begin
      $display("writer compare: PASS");
    end else begin
      $display("writer compare: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule

// Behavioural clock gate for the unit run, in place of the kit's cell model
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
