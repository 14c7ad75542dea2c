module csi_sequencer_tb;
  import csi_pkg::*;

  localparam int RELEASE_DELAY = 24;

  logic              clk;
  logic              core_rst;
  logic              engine_enable;
  logic              pair_ready;
  pair_cfg_t         pair_cfg;
  logic [35:0]       pow0;
  logic [35:0]       pow1;
  logic              pair_release;
  logic              slot_valid;
  slot_t             slot;
  logic [23:0]       search_noise;
  logic              search_start;
  logic              dp_idle;
  logic              rank_clear;
  rank_entry_t [3:0] rank_list;
  logic [2:0]        rank_count;
  logic              rpt_load;
  logic [63:0]       rpt_header;
  rank_entry_t [3:0] rpt_list;
  logic              rpt_full;
  logic              busy;

  logic [35:0]       vectors [4096];
  int                errors;
  int                cycle;
  int                free_cycle;
  int                latency;
  int                releases;
  int                loads;
  int                starts;

  // the search under test
  int                base;
  int                a_count;
  int                b_count;
  logic              a_point;
  int                tokens;
  int                token_total;
  int                last_token_cycle;
  int                release_cycle;
  int                full_until;
  longint            drain_overhead;
  int                drains;
  int                search_cycles;
  int                start_cycle;

  csi_sequencer dut (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (1'b0),
    .engine_enable(engine_enable),
    .pair_ready   (pair_ready),
    .pair_cfg     (pair_cfg),
    .pow0         (pow0),
    .pow1         (pow1),
    .pair_release (pair_release),
    .slot_valid   (slot_valid),
    .slot         (slot),
    .search_noise (search_noise),
    .search_start (search_start),
    .dp_idle      (dp_idle),
    .rank_clear   (rank_clear),
    .rank_list    (rank_list),
    .rank_count   (rank_count),
    .rpt_load     (rpt_load),
    .rpt_header   (rpt_header),
    .rpt_list     (rpt_list),
    .rpt_full     (rpt_full),
    .busy         (busy)
  );

  initial clk = 1'b0;

  always #5 clk = ~clk;

  function automatic void fail(input string message);
    $display("ERROR %s at cycle %0d", message, cycle);
    errors++;
  endfunction

  function automatic point_cfg_t point_of(input logic [35:0] cfg, input logic [35:0] beams);
    return '{ports8: cfg[0], rank_allow: cfg[2:1], beams: beams[15:0]};
  endfunction

  function automatic logic [12:0] hypothesis(input int role, input int index);
    if (role == 0) begin
      return vectors[base + 10 + index][12:0];
    end
    return vectors[base + 10 + a_count + index][12:0];
  endfunction

  // datapath model: busy from the cycle after a token until latency cycles after it
  assign dp_idle = cycle >= free_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (slot_valid) begin
      free_cycle <= cycle + latency;
    end
    if (pair_release) begin
      pair_ready <= 1'b0;
    end
    if (cycle + 1 == full_until) begin
      rpt_full <= 1'b0;
    end
  end

  // token, release and report checks
  always @(posedge clk) begin
    if (!core_rst) begin
      if (search_start) begin
        starts++;
        start_cycle = cycle;
        if (!rank_clear) begin
          fail("search_start without rank_clear");
        end
        if (search_noise !== pair_cfg.noise_var) begin
          fail("search_noise");
        end
      end else if (rank_clear) begin
        fail("rank_clear without search_start");
      end

      if (slot_valid) begin
        int block;
        int rest;
        int a_index;
        int b_index;
        logic [12:0] a_hypothesis;
        logic [12:0] active;
        logic pass_b;
        int subband;
        slot_t wanted;
        block = 32 * (1 + b_count);
        a_index = tokens / block;
        rest = tokens % block;
        pass_b = rest >= 32;
        b_index = pass_b ? (rest - 32) / 32 : 0;
        subband = rest % 32;
        if (tokens >= token_total) begin
          fail("token beyond the search");
        end else begin
          a_hypothesis = hypothesis(0, a_index);
          active = pass_b ? hypothesis(1, b_index) : a_hypothesis;
          wanted.pass_b = pass_b;
          wanted.point = a_point ^ pass_b;
          wanted.subband = 5'(subband);
          wanted.ports8 = pass_b ? pair_cfg_point(~a_point).ports8 : pair_cfg_point(a_point).ports8;
          wanted.rank2 = active[8];
          wanted.beam0 = active[7:4];
          wanted.beam1 = active[12:9];
          wanted.cophase = active[1:0];
          wanted.a_rank2 = a_hypothesis[8];
          wanted.first = subband == 0;
          wanted.last = subband == 31;
          wanted.a_code = a_hypothesis[8:0];
          wanted.b_code = pass_b ? active[8:0] : slot.b_code;
          if (slot !== wanted) begin
            fail($sformatf("token %0d is %h, expected %h", tokens, slot, wanted));
          end
          if (rest == 0 || rest == 32) begin
            if (cycle <= free_cycle && tokens > 0) begin
              fail("token before the datapath drained");
            end
            if (tokens > 0) begin
              drain_overhead += cycle - free_cycle;
              drains++;
            end
          end else if (cycle != last_token_cycle + 16) begin
            fail($sformatf("token %0d spaced %0d cycles", tokens, cycle - last_token_cycle));
          end
        end
        tokens++;
        last_token_cycle = cycle;
      end

      if (pair_release) begin
        releases++;
        release_cycle = cycle;
        if (token_total > 0 && (tokens != token_total || cycle != last_token_cycle + RELEASE_DELAY)) begin
          fail($sformatf("release at %0d, last token at %0d", cycle, last_token_cycle));
        end
      end

      if (rpt_load) begin
        logic [63:0] header;
        logic [1:0] rank_allow0;
        logic [1:0] rank_allow1;
        loads++;
        search_cycles = cycle - start_cycle;
        rank_allow0 = pair_cfg.point0.rank_allow;
        rank_allow1 = pair_cfg.point1.rank_allow;
        header = {REPORT_HEADER, 8'h00, a_point, rank_count, rank_allow0, rank_allow1, pair_cfg.point0.ports8,
                  pair_cfg.point1.ports8, 38'h0};
        if (rpt_header !== header) begin
          fail($sformatf("header %h, expected %h", rpt_header, header));
        end
        if (rpt_list !== rank_list) begin
          fail("report list differs from the ranker's");
        end
        if (rpt_full) begin
          fail("rpt_load while rpt_full");
        end
        if (tokens != token_total) begin
          fail($sformatf("report after %0d of %0d tokens", tokens, token_total));
        end
        if (!dp_idle) begin
          fail("report before the datapath drained");
        end
        if (releases != 1) begin
          fail($sformatf("%0d releases", releases));
        end
        // the sequencer goes idle only once the store has seen the release and dropped pair_ready
        if (cycle < release_cycle + 2) begin
          fail($sformatf("report loaded %0d cycles after the release", cycle - release_cycle));
        end
        if (token_total == 0 && rank_count != 0) begin
          fail("empty search with entries");
        end
      end
    end
  end

  function automatic point_cfg_t pair_cfg_point(input logic point);
    return point ? pair_cfg.point1 : pair_cfg.point0;
  endfunction

  task automatic load_case(input int index);
    base = 1;
    for (int skip = 0; skip < index; skip++) begin
      base += 10 + int'(vectors[base + 8]) + int'(vectors[base + 9]);
    end
    pow0 = vectors[base];
    pow1 = vectors[base + 1];
    pair_cfg.noise_var = vectors[base + 2][23:0];
    pair_cfg.point0 = point_of(vectors[base + 3], vectors[base + 4]);
    pair_cfg.point1 = point_of(vectors[base + 5], vectors[base + 6]);
    a_point = vectors[base + 7][0];
    a_count = int'(vectors[base + 8]);
    b_count = int'(vectors[base + 9]);
    token_total = (a_count == 0 || b_count == 0) ? 0 : 32 * a_count * (1 + b_count);
    for (int entry = 0; entry < 4; entry++) begin
      rank_list[entry] = rank_entry_t'({entry < 2, 9'(index), 9'(entry), 24'(index * 1000 + entry)});
    end
    rank_count = (token_total == 0) ? 3'd0 : 3'd2;
  endtask

  task automatic wait_until_tokens(input int count);
    int limit;
    limit = cycle + 20 * count + 2000;
    while (tokens < count) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("tokens did not come");
        break;
      end
    end
  endtask

  task automatic run_case(input int index, input int hold_full);
    int limit;
    load_case(index);
    limit = cycle + 1000 + 600 * a_count * (1 + b_count);
    tokens = 0;
    releases = 0;
    loads = 0;
    starts = 0;
    latency = 17 + (index * 13) % 70;
    @(negedge clk);
    if (hold_full != 0) begin
      rpt_full = 1'b1;
      full_until = 1 << 30;
    end
    pair_ready = 1'b1;
    engine_enable = 1'b1;
    while (loads == 0) begin
      @(negedge clk);
      if (hold_full != 0 && releases == 1 && full_until == 1 << 30) begin
        full_until = cycle + hold_full;
      end
      if (hold_full != 0 && rpt_full && releases == 1 && !busy) begin
        fail("busy low while the report waits");
      end
      if (cycle > limit) begin
        fail($sformatf("case %0d not finished after %0d tokens", index, tokens));
        break;
      end
    end
    if (starts != 1) begin
      fail($sformatf("%0d starts", starts));
    end
    $display("case %0d: A point %0d, %0d x %0d hypotheses, %0d tokens, %0d cycles", index, a_point, a_count, b_count,
             tokens, search_cycles);
    @(negedge clk);
  endtask

  initial begin
    int cases;
    string vector_file;
    errors = 0;
    cycle = 0;
    free_cycle = 0;
    drain_overhead = 0;
    drains = 0;
    full_until = 0;
    core_rst = 1'b1;
    engine_enable = 1'b0;
    pair_ready = 1'b0;
    rpt_full = 1'b0;
    pow0 = '0;
    pow1 = '0;
    pair_cfg = '0;
    rank_list = '0;
    rank_count = '0;
    latency = 20;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "csi_sequencer_tb needs +vectors=FILE from csi_sequencer_vectors.py");
    end
    $readmemh(vector_file, vectors);
    cases = int'(vectors[0]);
    repeat (3) @(negedge clk);
    core_rst = 1'b0;

    if (cases < 5 || int'(vectors[1 + 8]) == 0) begin
      fail("vector file does not hold the cases used below");
    end
    for (int index = 0; index < cases; index++) begin
      run_case(index, (index % 3 == 1) ? 150 : 0);
    end

    // no start while the engine is disabled
    load_case(4);
    engine_enable = 1'b0;
    pair_ready = 1'b1;
    tokens = 0;
    releases = 0;
    loads = 0;
    starts = 0;
    repeat (40) @(negedge clk);
    if (starts != 0 || busy) begin
      fail("search started while disabled");
    end

    // disabled during a search: the search finishes and no other starts
    engine_enable = 1'b1;
    wait_until_tokens(40);
    engine_enable = 1'b0;
    while (loads == 0 && cycle < 100000000) begin
      @(negedge clk);
    end
    @(negedge clk);
    pair_ready = 1'b1;
    repeat (40) @(negedge clk);
    if (starts != 1 || busy) begin
      fail("search started after the engine was disabled");
    end
    pair_ready = 1'b0;

    // core reset in the middle of a B pass, then a clean search
    load_case(3);
    tokens = 0;
    releases = 0;
    loads = 0;
    starts = 0;
    engine_enable = 1'b1;
    pair_ready = 1'b1;
    wait_until_tokens(40);
    core_rst = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (busy || slot_valid || pair_release || rpt_load) begin
      fail("core reset did not clear the sequencer");
    end
    pair_ready = 1'b0;
    core_rst = 1'b0;
    repeat (30) @(negedge clk);
    if (tokens != 40 || loads != 0 || starts != 1) begin
      fail("activity after core reset");
    end
    free_cycle = cycle;
    run_case(3, 0);

    if (drains > 0) begin
      $display("drain: %0d cycles on average from an idle datapath to the next token",
               drain_overhead / longint'(drains));
    end
    if (errors == 0) begin
      $display("csi_sequencer_tb PASS %0d cases", cases);
    end else begin
      $fatal(1, "csi_sequencer_tb FAIL %0d errors", errors);
    end
    $finish;
  end
endmodule
