module csi_sequencer
  import csi_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,

  input  logic              engine_enable,
  input  logic              pair_ready,
  input  pair_cfg_t         pair_cfg,
  input  logic [35:0]       pow0,
  input  logic [35:0]       pow1,
  output logic              pair_release,

  output logic              slot_valid,
  output slot_t             slot,
  output logic [23:0]       search_noise,
  output logic              search_start,
  input  logic              dp_idle,

  output logic              rank_clear,
  input  rank_entry_t [3:0] rank_list,
  input  logic [2:0]        rank_count,

  output logic              rpt_load,
  output logic [63:0]       rpt_header,
  output rank_entry_t [3:0] rpt_list,
  input  logic              rpt_full,

  output logic              busy
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FIND,
    STATE_PASS_A,
    STATE_DRAIN_A,
    STATE_PASS_B,
    STATE_DRAIN_B,
    STATE_FINISH
  } state_t;

  // hypothesis walker states; the upper bit marks a settled walker
  localparam logic [1:0] WALK_SEARCH = 2'd0;
  localparam logic [1:0] WALK_STEP = 2'd1;
  localparam logic [1:0] WALK_FOUND = 2'd2;
  localparam logic [1:0] WALK_NONE = 2'd3;

  // The projection issues its last channel read within 16 cycles of a token and has the
  // data 3 cycles later, so the pair is released 24 cycles after the search's last token.
  localparam logic [4:0] RELEASE_DELAY = 5'd24;

  // A group is {rank2, l, i13}; a hypothesis code is {group, n}.
  function automatic logic [3:0] paired_beam(input logic ports8, input logic [3:0] beam, input logic [1:0] i13);
    logic [3:0] sum;
    sum = beam + {i13, 2'b00};
    if (ports8) begin
      paired_beam = sum;
    end else begin
      paired_beam = {1'b0, sum[2:0]};
    end
  endfunction

  function automatic logic group_allowed(input point_cfg_t cfg, input logic [6:0] group);
    logic first_allowed;
    logic second_allowed;
    first_allowed = cfg.beams[group[5:2]];
    second_allowed = cfg.beams[paired_beam(cfg.ports8, group[5:2], group[1:0])];
    if (group[6]) begin
      group_allowed = cfg.rank_allow[1] & first_allowed & second_allowed;
    end else begin
      group_allowed = cfg.rank_allow[0] & first_allowed;
    end
  endfunction

  function automatic logic last_beam(input logic ports8, input logic [3:0] beam);
    if (ports8) begin
      last_beam = beam == 4'd15;
    end else begin
      last_beam = beam == 4'd7;
    end
  endfunction

  function automatic logic last_i13(input logic ports8, input logic [1:0] i13);
    if (ports8) begin
      last_i13 = i13 == 2'd3;
    end else begin
      last_i13 = i13 == 2'd1;
    end
  endfunction

  function automatic logic group_last(input logic ports8, input logic rank2_allow, input logic [6:0] group);
    if (group[6]) begin
      group_last = last_beam(ports8, group[5:2]) & last_i13(ports8, group[1:0]);
    end else begin
      group_last = last_beam(ports8, group[5:2]) & ~rank2_allow;
    end
  endfunction

  function automatic logic [6:0] group_next(input logic ports8, input logic [6:0] group);
    if (group[6] && last_i13(ports8, group[1:0])) begin
      group_next = {1'b1, group[5:2] + 4'd1, 2'd0};
    end else if (group[6]) begin
      group_next = {1'b1, group[5:2], group[1:0] + 2'd1};
    end else if (last_beam(ports8, group[5:2])) begin
      group_next = 7'b100_0000;
    end else begin
      group_next = {1'b0, group[5:2] + 4'd1, 2'd0};
    end
  endfunction

  function automatic logic cophase_last(input logic rank2, input logic [1:0] cophase);
    if (rank2) begin
      cophase_last = cophase == 2'd1;
    end else begin
      cophase_last = cophase == 2'd3;
    end
  endfunction

  // One step of a walker: from WALK_STEP it moves past its group, from WALK_SEARCH it stops
  // on the first allowed group at or after its own.
  function automatic logic [8:0] walk(input point_cfg_t cfg, input logic [1:0] state, input logic [6:0] group);
    walk = {state, group};
    if (!state[1]) begin
      if (state == WALK_SEARCH && group_allowed(cfg, group)) begin
        walk = {WALK_FOUND, group};
      end else if (group_last(cfg.ports8, cfg.rank_allow[1], group)) begin
        walk = {WALK_NONE, group};
      end else begin
        walk = {WALK_SEARCH, group_next(cfg.ports8, group)};
      end
    end
  endfunction

  state_t      state_q;
  logic        slot_valid_q;
  logic        start_q;
  logic        rpt_load_q;
  logic        pair_release_q;
  logic        dp_idle_q;

  logic        config_clk;
  logic        search_clk;
  logic        slot_clk;
  point_cfg_t  start_cfg_a;
  point_cfg_t  start_cfg_b;
  logic        start_a_point;
  point_cfg_t  cfg_a_q;
  point_cfg_t  cfg_b_q;
  logic        a_point_q;
  logic [23:0] noise_q;

  logic [3:0]  tick_q;
  logic [4:0]  subband_q;
  logic [6:0]  a_group_q;
  logic [1:0]  a_cophase_q;
  logic [6:0]  b_group_q;
  logic [1:0]  b_cophase_q;
  logic [6:0]  first_b_q;
  logic [1:0]  a_walk_q;
  logic [6:0]  a_walk_group_q;
  logic [1:0]  b_walk_q;
  logic [6:0]  b_walk_group_q;
  logic [4:0]  release_timer_q;

  logic        start;
  logic        in_pass;
  logic        pass_b;
  logic        issue;
  logic        pass_end;
  logic        find_done;
  logic        search_empty;
  logic        a_cophase_done;
  logic        b_cophase_done;
  logic        a_more;
  logic        b_more;
  logic        drain_a_done;
  logic        drain_b_done;
  logic        enter_pass_a;
  logic        take_a;
  logic        take_b;
  logic        next_b_cophase;
  logic        last_slot;
  logic        finish_done;
  logic [6:0]  active_group;
  slot_t       slot_next;
  slot_t       slot_q;
  logic [1:0]  p0_rank_allow;
  logic [1:0]  p1_rank_allow;
  logic        p0_ports8;
  logic        p1_ports8;

  // search control
  assign start = (state_q == STATE_IDLE) & engine_enable & pair_ready;
  assign in_pass = (state_q == STATE_PASS_A) | (state_q == STATE_PASS_B);
  assign pass_b = state_q == STATE_PASS_B;
  assign issue = in_pass & (tick_q == 4'd0);
  assign pass_end = in_pass & (tick_q == 4'd15) & (subband_q == 5'd31);
  assign find_done = (state_q == STATE_FIND) & a_walk_q[1] & b_walk_q[1];
  assign search_empty = (a_walk_q == WALK_NONE) | (b_walk_q == WALK_NONE);
  assign a_cophase_done = cophase_last(a_group_q[6], a_cophase_q);
  assign b_cophase_done = cophase_last(b_group_q[6], b_cophase_q);
  assign a_more = ~a_cophase_done | (a_walk_q == WALK_FOUND);
  assign b_more = ~b_cophase_done | (b_walk_q == WALK_FOUND);
  assign drain_a_done = (state_q == STATE_DRAIN_A) & dp_idle_q;
  assign drain_b_done = (state_q == STATE_DRAIN_B) & dp_idle_q;
  assign enter_pass_a = (find_done & ~search_empty) | (drain_b_done & a_more);
  assign take_a = (find_done & ~search_empty) | (drain_b_done & a_cophase_done & a_more);

  // A walker settles within 81 cycles of being moved, inside the 512 cycles of one
  // hypothesis, so the next group is known at every pass end and B passes run back to back.
  assign take_b = pass_b & pass_end & b_cophase_done & b_more;

  assign next_b_cophase = pass_b & pass_end & ~b_cophase_done;
  assign last_slot = issue & pass_b & (subband_q == 5'd31) & ~a_more & ~b_more;
  assign finish_done = (state_q == STATE_FINISH) & ~rpt_full & (release_timer_q == 5'd0) & ~pair_release_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state_q <= STATE_IDLE;
      slot_valid_q <= 1'b0;
      start_q <= 1'b0;
      rpt_load_q <= 1'b0;
      pair_release_q <= 1'b0;
      dp_idle_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_FIND;
          end
        end
        STATE_FIND: begin
          if (find_done && search_empty) begin
            state_q <= STATE_FINISH;
          end else if (find_done) begin
            state_q <= STATE_PASS_A;
          end
        end
        STATE_PASS_A: begin
          if (pass_end) begin
            state_q <= STATE_DRAIN_A;
          end
        end
        STATE_DRAIN_A: begin
          if (drain_a_done) begin
            state_q <= STATE_PASS_B;
          end
        end
        STATE_PASS_B: begin
          if (pass_end && !b_more) begin
            state_q <= STATE_DRAIN_B;
          end
        end
        STATE_DRAIN_B: begin
          if (drain_b_done && a_more) begin
            state_q <= STATE_PASS_A;
          end else if (drain_b_done) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (finish_done) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
      slot_valid_q <= issue;
      start_q <= start;
      rpt_load_q <= finish_done;
      pair_release_q <= release_timer_q == 5'd1;
      dp_idle_q <= dp_idle;
    end
  end

  // pair configuration and point roles, taken at the start
  assign start_a_point = pow1 > pow0;
  assign start_cfg_a = start_a_point ? pair_cfg.point1 : pair_cfg.point0;
  assign start_cfg_b = start_a_point ? pair_cfg.point0 : pair_cfg.point1;

  csi_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (start | core_rst),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_a_q <= start_cfg_a;
    cfg_b_q <= start_cfg_b;
    a_point_q <= start_a_point;
    noise_q <= pair_cfg.noise_var;
  end

  // hypothesis walkers, slot counters and the release timer
  csi_clock_gate u_search_gate (
    .clk        (clk),
    .enable     (busy | start | core_rst),
    .test_enable(scan_en),
    .gated_clk  (search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (start) begin
      a_walk_q <= (start_cfg_a.rank_allow == 2'b00) ? WALK_NONE : WALK_SEARCH;
      a_walk_group_q <= {~start_cfg_a.rank_allow[0], 6'd0};
    end else if (take_a) begin
      a_walk_q <= WALK_STEP;
    end else begin
      {a_walk_q, a_walk_group_q} <= walk(cfg_a_q, a_walk_q, a_walk_group_q);
    end

    if (start) begin
      b_walk_q <= (start_cfg_b.rank_allow == 2'b00) ? WALK_NONE : WALK_SEARCH;
      b_walk_group_q <= {~start_cfg_b.rank_allow[0], 6'd0};
    end else if (find_done) begin
      b_walk_q <= WALK_STEP;
    end else if (enter_pass_a) begin
      b_walk_q <= WALK_STEP;
      b_walk_group_q <= first_b_q;
    end else if (take_b) begin
      b_walk_q <= WALK_STEP;
    end else begin
      {b_walk_q, b_walk_group_q} <= walk(cfg_b_q, b_walk_q, b_walk_group_q);
    end

    if (find_done) begin
      first_b_q <= b_walk_group_q;
    end

    if (take_a) begin
      a_group_q <= a_walk_group_q;
      a_cophase_q <= 2'd0;
    end else if (drain_b_done && a_more) begin
      a_cophase_q <= a_cophase_q + 2'd1;
    end

    if (find_done) begin
      b_group_q <= b_walk_group_q;
      b_cophase_q <= 2'd0;
    end else if (enter_pass_a) begin
      b_group_q <= first_b_q;
      b_cophase_q <= 2'd0;
    end else if (take_b) begin
      b_group_q <= b_walk_group_q;
      b_cophase_q <= 2'd0;
    end else if (next_b_cophase) begin
      b_cophase_q <= b_cophase_q + 2'd1;
    end

    if (enter_pass_a || drain_a_done) begin
      tick_q <= 4'd0;
      subband_q <= 5'd0;
    end else if (in_pass) begin
      tick_q <= tick_q + 4'd1;
      if (tick_q == 4'd15) begin
        subband_q <= subband_q + 5'd1;
      end
    end

    if (core_rst) begin
      release_timer_q <= 5'd0;
    end else if (find_done && search_empty) begin
      release_timer_q <= 5'd1;
    end else if (last_slot) begin
      release_timer_q <= RELEASE_DELAY;
    end else if (release_timer_q != 5'd0) begin
      release_timer_q <= release_timer_q - 5'd1;
    end
  end

  // slot token
  assign active_group = pass_b ? b_group_q : a_group_q;
  assign slot_next.pass_b = pass_b;
  assign slot_next.point = a_point_q ^ pass_b;
  assign slot_next.subband = subband_q;
  assign slot_next.ports8 = pass_b ? cfg_b_q.ports8 : cfg_a_q.ports8;
  assign slot_next.rank2 = active_group[6];
  assign slot_next.beam0 = active_group[5:2];
  assign slot_next.beam1 = paired_beam(slot_next.ports8, active_group[5:2], active_group[1:0]);
  assign slot_next.cophase = pass_b ? b_cophase_q : a_cophase_q;
  assign slot_next.a_rank2 = a_group_q[6];
  assign slot_next.first = subband_q == 5'd0;
  assign slot_next.last = subband_q == 5'd31;
  assign slot_next.a_code = {a_group_q, a_cophase_q};
  assign slot_next.b_code = {b_group_q, b_cophase_q};

  csi_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (issue | core_rst),
    .test_enable(scan_en),
    .gated_clk  (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_q <= slot_next;
  end

  // report header; the report number is filled in by the transmitter
  assign p0_rank_allow = a_point_q ? cfg_b_q.rank_allow : cfg_a_q.rank_allow;
  assign p1_rank_allow = a_point_q ? cfg_a_q.rank_allow : cfg_b_q.rank_allow;
  assign p0_ports8 = a_point_q ? cfg_b_q.ports8 : cfg_a_q.ports8;
  assign p1_ports8 = a_point_q ? cfg_a_q.ports8 : cfg_b_q.ports8;
  assign rpt_header = {
    REPORT_HEADER,
    8'h00,
    a_point_q,
    rank_count,
    p0_rank_allow,
    p1_rank_allow,
    p0_ports8,
    p1_ports8,
    38'h0
  };
  assign rpt_list = rank_list;

  assign pair_release = pair_release_q;
  assign slot_valid = slot_valid_q;
  assign slot = slot_q;
  assign search_noise = noise_q;
  assign search_start = start_q;
  assign rank_clear = start_q;
  assign rpt_load = rpt_load_q;
  assign busy = state_q != STATE_IDLE;

endmodule
