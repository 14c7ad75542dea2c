package csi_pkg;

  localparam int LANES = 4;
  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int SUBBANDS = 32;

  localparam logic [7:0] REPORT_HEADER = 8'hC5;
  localparam logic [31:0] BLOCK_ID = 32'h4353_4901;

  // per-point configuration, as committed
  typedef struct packed {
    logic        ports8;
    logic [1:0]  rank_allow;
    logic [15:0] beams;
  } point_cfg_t;

  // configuration of one pair, sampled at its pair-start beat
  typedef struct packed {
    logic [23:0] noise_var;
    point_cfg_t  point1;
    point_cfg_t  point0;
  } pair_cfg_t;

  // slot token, issued by the sequencer and carried with the data
  typedef struct packed {
    logic       pass_b;
    logic       point;
    logic [4:0] subband;
    logic       ports8;
    logic       rank2;
    logic [3:0] beam0;
    logic [3:0] beam1;
    logic [1:0] cophase;
    logic       a_rank2;
    logic       first;
    logic       last;
    logic [8:0] a_code;
    logic [8:0] b_code;
  } slot_t;

  // gram entries of one slot; index 0 and 1 are the projected point's layers
  typedef struct packed {
    logic signed [31:0] d0;
    logic signed [31:0] d1;
    logic signed [31:0] x10_re;
    logic signed [31:0] x10_im;
    logic signed [31:0] c00_re;
    logic signed [31:0] c00_im;
    logic signed [31:0] c01_re;
    logic signed [31:0] c01_im;
    logic signed [31:0] c10_re;
    logic signed [31:0] c10_im;
    logic signed [31:0] c11_re;
    logic signed [31:0] c11_im;
  } gram_t;

  typedef struct packed {
    logic        valid;
    logic [8:0]  a_code;
    logic [8:0]  b_code;
    logic signed [23:0] score;
  } rank_entry_t;

  // shift s = log2(rank * ports)
  function automatic logic [2:0] reg_shift(input logic ports8, input logic rank2);
    reg_shift = 3'd2 + {2'b00, ports8} + {2'b00, rank2};
  endfunction

endpackage
