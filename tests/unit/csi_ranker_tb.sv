module csi_ranker_tb;
  import csi_pkg::*;

  logic               clk;
  logic               core_rst = 1'b1;
  logic               rank_clear = 1'b0;
  logic               score_valid = 1'b0;
  logic signed [23:0] score = '0;
  logic [8:0]         score_a_code = '0;
  logic [8:0]         score_b_code = '0;
  rank_entry_t [3:0]  rank_list;
  logic [2:0]         rank_count;
  logic               idle;

  rank_entry_t        expected [4];
  int                 expected_count;
  int                 errors = 0;
  int                 checks = 0;
  int unsigned        seed = 1;

  csi_ranker dut (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (1'b0),
    .rank_clear  (rank_clear),
    .score_valid (score_valid),
    .score       (score),
    .score_a_code(score_a_code),
    .score_b_code(score_b_code),
    .rank_list   (rank_list),
    .rank_count  (rank_count),
    .idle        (idle)
  );

  initial clk = 1'b0;

  always #5 clk = ~clk;

  // reference: place after every kept entry whose score is at least the new one
  function automatic void reference_insert(input logic signed [23:0] value, input logic [8:0] a_code,
                                           input logic [8:0] b_code);
    int position;
    position = 0;
    for (int index = 0; index < expected_count; index++) begin
      if (expected[index].score >= value) begin
        position = index + 1;
      end
    end
    if (position < 4) begin
      for (int index = 3; index > position; index--) begin
        expected[index] = expected[index-1];
      end
      expected[position] = '{valid: 1'b1, a_code: a_code, b_code: b_code, score: value};
      if (expected_count < 4) begin
        expected_count++;
      end
    end
  endfunction

  function automatic void compare(input string where);
    checks++;
    if (rank_count != 3'(expected_count)) begin
      $display("ERROR %s: rank_count %0d, expected %0d", where, rank_count, expected_count);
      errors++;
    end
    for (int index = 0; index < 4; index++) begin
      if (index < expected_count) begin
        if (rank_list[index] !== expected[index]) begin
          $display("ERROR %s: entry %0d is %h, expected %h", where, index, rank_list[index], expected[index]);
          errors++;
        end
      end else if (rank_list[index].valid !== 1'b0) begin
        $display("ERROR %s: entry %0d valid beyond the count", where, index);
        errors++;
      end
    end
  endfunction

  function automatic int random_below(input int limit);
    seed = seed * 1103515245 + 12345;
    return int'((seed >> 8) % limit);
  endfunction

  task automatic offer(input logic signed [23:0] value, input logic [8:0] a_code, input logic [8:0] b_code);
    @(negedge clk);
    score_valid = 1'b1;
    score = value;
    score_a_code = a_code;
    score_b_code = b_code;
    #1;
    if (idle !== 1'b0) begin
      $display("ERROR idle high while a score is offered");
      errors++;
    end
    @(negedge clk);
    score_valid = 1'b0;
    reference_insert(value, a_code, b_code);
    compare("insert");
  endtask

  task automatic clear_list();
    @(negedge clk);
    rank_clear = 1'b1;
    @(negedge clk);
    rank_clear = 1'b0;
    expected_count = 0;
    compare("clear");
  endtask

  initial begin
    expected_count = 0;
    repeat (3) @(negedge clk);
    core_rst = 1'b0;
    compare("after reset");

    // directed: descending, ascending, ties keep search order, negative scores
    offer(24'sd100, 9'd1, 9'd1);
    offer(24'sd300, 9'd2, 9'd2);
    offer(24'sd200, 9'd3, 9'd3);
    offer(24'sd200, 9'd4, 9'd4);
    offer(24'sd300, 9'd5, 9'd5);
    offer(24'sd200, 9'd6, 9'd6);
    offer(24'sd50, 9'd7, 9'd7);
    offer(24'sd400, 9'd8, 9'd8);
    clear_list();
    offer(-24'sd5, 9'd9, 9'd9);
    offer(-24'sd8388608, 9'd10, 9'd10);
    offer(24'sd8388607, 9'd11, 9'd11);
    offer(-24'sd5, 9'd12, 9'd12);
    offer(-24'sd5, 9'd13, 9'd13);

    // random lists with many equal scores
    for (int list = 0; list < 300; list++) begin
      int length;
      clear_list();
      length = random_below(12);
      for (int entry = 0; entry < length; entry++) begin
        offer(24'(random_below(9) - 4) <<< random_below(2) * 21, 9'(random_below(512)), 9'(entry));
      end
    end

    // reset empties the list
    offer(24'sd7, 9'd1, 9'd2);
    @(negedge clk);
    core_rst = 1'b1;
    repeat (2) @(negedge clk);
    core_rst = 1'b0;
    expected_count = 0;
    compare("core reset");

    if (errors == 0) begin
      $display("csi_ranker_tb PASS %0d checks", checks);
    end else begin
      $fatal(1, "csi_ranker_tb FAIL %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end
endmodule
