// Butterfly issue schedule of the address generator

`timescale 1ns/1ps

module ctd_engine_agu_schedule_check #(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  localparam int BUTTERFLIES = 256;
  localparam int PASS_LIMIT = 2000;

  logic            fwd_start = 1'b0;
  logic            inv_start = 1'b0;
  logic [2:0]      win_seg = 3'd1;
  logic            inverse;
  logic [2:0]      pass;
  logic            lanes_used;
  logic            four_products;
  logic            tag_valid;
  logic            tag_issue;
  logic            tag_complete;
  logic            tag_finish;

  ctd_engine_agu #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .fwd_start         (fwd_start),
    .inv_start         (inv_start),
    .win_seg           (win_seg),
    .inverse           (inverse),
    .pass              (pass),
    .lanes_used        (lanes_used),
    .four_products     (four_products),
    .bypass_word       (),
    .buffer_pass       (),
    .spectrum_write    (),
    .digit             (),
    .osc_load_phase    (),
    .osc_load_step     (),
    .osc_prime         (),
    .osc_active        (),
    .tag_valid         (tag_valid),
    .tag_issue         (tag_issue),
    .tag_remaining     (),
    .tag_phase         (),
    .tag_complete      (tag_complete),
    .tag_first         (),
    .tag_finish        (tag_finish),
    .tag_rotation      (),
    .tag_beta_new      (),
    .tag_beta_last     (),
    .tag_beta_complete (),
    .b_rd_en           (),
    .b_rd_addr         (),
    .x_rd_en           (),
    .x_rd_addr         ()
  );

  int passes = 0;
  int finishes = 0;

  // Follow one pass from its first tagged cycle to its last
  int  offset;
  int  issued;
  int  completed;
  int  last_issue;
  int  products;
  int  expected_last;
  bit  in_pass = 1'b0;
  bit  pass_inverse;
  int  pass_number;
  bit  pass_lanes;

  // Give the cycle of the last issue, with each period's butterflies times products equal to lanes times cycles
  function automatic int last_offset(bit lanes, bit four);
    int period;
    int slots;
    if (!lanes) begin
      period = 1;
      slots  = 1;
    end else if (LANES == 3) begin
      period = four ? 4 : 1;
      slots  = four ? 3 : 1;
    end else begin
      period = four ? 2 : 3;
      slots  = four ? 1 : 2;
    end
    return ((BUTTERFLIES - 1) / slots) * period + (BUTTERFLIES - 1) % slots;
  endfunction

  task automatic close_pass();
    string name;
    name = $sformatf("%s pass %0d", pass_inverse ? "inverse" : "forward", pass_number);
    $display("%t ctd_engine_agu_schedule: LANES=%0d %s: %0d issued, %0d completed, last issue at cycle %0d of %0d expected",
             $realtime, LANES, name, issued, completed, last_issue, expected_last);
    if (issued != BUTTERFLIES) begin
      $error("%s: %0d butterflies issued, %0d expected", name, issued, BUTTERFLIES);
      errors++;
    end
    if (completed != BUTTERFLIES) begin
      $error("%s: %0d butterflies completed, %0d expected", name, completed, BUTTERFLIES);
      errors++;
    end
    if (last_issue != expected_last) begin
      $error("%s: last butterfly issued at cycle %0d, %0d expected", name, last_issue, expected_last);
      errors++;
    end
    passes++;
  endtask

  always @(posedge clk) begin
    if (tag_valid && !in_pass) begin
      in_pass       = 1'b1;
      offset        = 0;
      issued        = 0;
      completed     = 0;
      last_issue    = -1;
      pass_inverse  = inverse;
      pass_number   = pass;
      pass_lanes    = lanes_used;
      products      = !lanes_used ? 1 : four_products ? 4 : 3;
      expected_last = last_offset(lanes_used, four_products);
    end

    if (tag_valid) begin
      // Check that no butterfly is issued before the lanes have room for its products
      if (tag_issue) begin
        if (issued * products > (pass_lanes ? LANES : 1) * offset + products - 1) begin
          if (errors < 10) begin
            $error("%s pass %0d: butterfly %0d issued at cycle %0d, ahead of %0d lanes",
                   pass_inverse ? "inverse" : "forward", pass_number, issued, offset, LANES);
          end
          errors++;
        end
        issued++;
        last_issue = offset;
      end
      if (tag_complete) begin
        completed++;
      end
      if (offset > PASS_LIMIT) begin
        $error("%s pass %0d has not ended after %0d cycles", pass_inverse ? "inverse" : "forward", pass_number,
               PASS_LIMIT);
        errors++;
        in_pass = 1'b0;
      end
      offset++;
    end else if (in_pass) begin
      in_pass = 1'b0;
      close_pass();
    end

    if (tag_finish) begin
      finishes++;
    end
  end

  task automatic transform(bit inverse_transform);
    int cycles;
    $display("%t ctd_engine_agu_schedule: LANES=%0d %s transform", $realtime, LANES,
             inverse_transform ? "inverse" : "forward");
    @(negedge clk);
    fwd_start = !inverse_transform;
    inv_start = inverse_transform;
    @(negedge clk);
    fwd_start = 1'b0;
    inv_start = 1'b0;
    cycles = 0;
    while (!tag_finish && cycles < 6 * PASS_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!tag_finish) begin
      $error("transform has not finished after %0d cycles", cycles);
      errors++;
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    errors = 0;
    done   = 1'b0;
    wait (rst_n);
    repeat (2) @(negedge clk);

    transform(1'b0);
    transform(1'b1);
    transform(1'b1);

    if (passes != 15) begin
      $error("LANES=%0d: %0d passes seen, 15 expected", LANES, passes);
      errors++;
    end
    if (finishes != 3) begin
      $error("LANES=%0d: %0d transform ends flagged, 3 expected", LANES, finishes);
      errors++;
    end
    $display("ctd_engine_agu_schedule: LANES=%0d: %0d errors", LANES, errors);
    done = 1'b1;
  end

endmodule

module ctd_engine_agu_schedule_tb;

  localparam realtime HALF = 6.4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic done_3;
  logic done_2;
  int   errors_3;
  int   errors_2;

  always #(HALF) clk = ~clk;

  ctd_engine_agu_schedule_check #(.LANES(3)) u_three (.clk(clk), .rst_n(rst_n), .done(done_3), .errors(errors_3));
  ctd_engine_agu_schedule_check #(.LANES(2)) u_two (.clk(clk), .rst_n(rst_n), .done(done_2), .errors(errors_2));

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (done_3 && done_2);
    if (errors_3 + errors_2 == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors at 3 lanes, %0d at 2 lanes", errors_3, errors_2);
    end
    $finish;
  end

endmodule
