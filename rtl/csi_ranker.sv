module csi_ranker
  import csi_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,
  input  logic               scan_en,

  input  logic               rank_clear,
  input  logic               score_valid,
  input  logic signed [23:0] score,
  input  logic [8:0]         score_a_code,
  input  logic [8:0]         score_b_code,

  output rank_entry_t [3:0]  rank_list,
  output logic [2:0]         rank_count,
  output logic               idle
);

  rank_entry_t       incoming;
  logic [3:0]        stays;
  logic [3:1]        takes_new;
  logic [3:0]        changes;
  logic [3:0]        entry_clk;

  assign incoming = '{valid: 1'b1, a_code: score_a_code, b_code: score_b_code, score: score};

  // Kept entries at least as large as the new score stay in place, so an equal score from later
  // in the search goes behind them.
  for (genvar index = 0; index < 4; index++) begin : gen_compare
    logic signed [23:0] kept_score;

    assign kept_score = rank_list[index].score;
    assign stays[index] = rank_list[index].valid & (kept_score >= score);
  end

  assign takes_new[3:1] = ~stays[3:1] & stays[2:0];
  assign changes = {4{score_valid}} & ~stays;

  // entries
  for (genvar index = 0; index < 4; index++) begin : gen_entry
    rank_entry_t entry_q;
    rank_entry_t entry_next;

    if (index == 0) begin : gen_first
      assign entry_next = incoming;
    end else begin : gen_later
      assign entry_next = takes_new[index] ? incoming : rank_list[index-1];
    end

    csi_clock_gate u_gate (
      .clk        (clk),
      .enable     (changes[index] | rank_clear | core_rst),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      if (core_rst || rank_clear) begin
        entry_q.valid <= 1'b0;
      end else begin
        entry_q <= entry_next;
      end
    end

    assign rank_list[index] = entry_q;
  end

  // valid entries are a prefix
  always_comb begin
    case ({rank_list[3].valid, rank_list[2].valid, rank_list[1].valid, rank_list[0].valid})
      4'b0001: rank_count = 3'd1;
      4'b0011: rank_count = 3'd2;
      4'b0111: rank_count = 3'd3;
      4'b1111: rank_count = 3'd4;
      default: rank_count = 3'd0;
    endcase
  end

  assign idle = ~score_valid;

endmodule
