module csi_scorer_tb;
  import csi_pkg::*;

  localparam int WORDS = 4;
  localparam int MAX_SLOTS = 4096;
  localparam int LATENCY = 5;

  logic               clk = 1'b0;
  logic               core_rst = 1'b1;
  logic [23:0]        search_noise = '0;
  logic               search_start = 1'b0;
  logic               tri_valid = 1'b0;
  slot_t              tri_slot = '0;
  logic [30:0]        tri_d0 = '0;
  logic [30:0]        tri_d1 = '0;
  logic               score_valid;
  logic signed [23:0] score;
  logic [8:0]         score_a_code;
  logic [8:0]         score_b_code;
  logic               idle;

  logic [63:0] vectors [MAX_SLOTS * WORDS];
  int          slot_count;
  int          expected_index [$];
  int          issue_cycle [$];
  int          cycle = 0;
  int          errors = 0;
  int          scores = 0;
  int          expected_scores = 0;

  csi_scorer dut (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (1'b0),
    .search_noise (search_noise),
    .search_start (search_start),
    .tri_valid    (tri_valid),
    .tri_slot     (tri_slot),
    .tri_d0       (tri_d0),
    .tri_d1       (tri_d1),
    .score_valid  (score_valid),
    .score        (score),
    .score_a_code (score_a_code),
    .score_b_code (score_b_code),
    .idle         (idle)
  );

  always #5 clk = ~clk;

  // a bench that stops making progress fails
  initial begin
    #20000000;
    $fatal(1, "csi_scorer_tb FAIL: time-out");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (search_start && tri_valid) begin
      $display("ERROR cycle %0d: search_start during a slot", cycle);
      errors++;
    end
    if (score_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR cycle %0d: score_valid without a last B slot", cycle);
        errors++;
      end else begin
        int          index;
        logic [63:0] control;
        index = expected_index.pop_front();
        control = vectors[index * WORDS];
        if (score !== vectors[index * WORDS + 3][23:0] || score_a_code !== control[17:9]
            || score_b_code !== control[8:0] || cycle - issue_cycle[0] != LATENCY) begin
          $display("ERROR cycle %0d slot %0d: score %0d codes %h %h after %0d cycles, expected %0d codes %h %h",
                   cycle, index, score, score_a_code, score_b_code, cycle - issue_cycle[0],
                   $signed(vectors[index * WORDS + 3][23:0]), control[17:9], control[8:0]);
          errors++;
        end
        void'(issue_cycle.pop_front());
        scores++;
      end
    end
  end

  task automatic wait_idle();
    @(negedge clk);
    while (!idle || expected_index.size() != 0) begin
      @(negedge clk);
    end
  endtask

  initial begin
    for (int word = 0; word < MAX_SLOTS * WORDS; word++) begin
      vectors[word] = '1;
    end
    $readmemh("tests/cases/unit/scorer_vectors.hex", vectors);
    slot_count = 0;
    while (slot_count < MAX_SLOTS && vectors[slot_count * WORDS] !== '1) begin
      slot_count++;
    end

    // inputs change at the falling edge, away from the gated clocks
    repeat (3) @(negedge clk);
    core_rst <= 1'b0;
    @(negedge clk);
    for (int index = 0; index < slot_count; index++) begin
      logic [63:0] control;
      control = vectors[index * WORDS];
      if (control[63] || control[62]) begin
        wait_idle();
        repeat ($urandom_range(3)) @(negedge clk);
      end
      if (control[62]) begin
        search_noise <= vectors[index * WORDS + 1][23:0];
        search_start <= 1'b1;
        @(negedge clk);
        search_start <= 1'b0;
        repeat ($urandom_range(3)) @(negedge clk);
      end
      repeat (16 * int'(control[58:56])) @(negedge clk);
      tri_valid <= 1'b1;
      tri_slot <= control[39:0];
      tri_d0 <= vectors[index * WORDS + 2][62:32];
      tri_d1 <= vectors[index * WORDS + 2][30:0];
      if (control[39] && control[18]) begin
        expected_index.push_back(index);
        issue_cycle.push_back(cycle);
        expected_scores++;
      end
      @(negedge clk);
      tri_valid <= 1'b0;
      tri_slot <= slot_t'({$urandom, $urandom});
      tri_d0 <= 31'($urandom);
      tri_d1 <= 31'($urandom);
      repeat (15) @(negedge clk);
    end
    wait_idle();
    repeat (4) @(negedge clk);
    if (errors != 0 || scores != expected_scores) begin
      $fatal(1, "csi_scorer_tb FAIL: %0d errors, %0d of %0d scores", errors, scores, expected_scores);
    end
    $display("csi_scorer_tb PASS: %0d slots, %0d joint scores", slot_count, scores);
    $finish;
  end

endmodule
