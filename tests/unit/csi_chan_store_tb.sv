module csi_chan_store_tb;

  import csi_pkg::*;

  typedef struct packed {
    logic        start;
    logic        point;
    logic        last;
    logic [95:0] data;
  } beat_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             core_rst;
  logic             scan_en = 1'b0;
  logic [95:0]      s_chan_tdata = '0;
  logic [1:0]       s_chan_tuser = '0;
  logic             s_chan_tlast = 1'b0;
  logic             s_chan_tvalid = 1'b0;
  logic             s_chan_tready;
  logic             cfg_valid = 1'b0;
  pair_cfg_t        cfg_committed = '0;
  logic             pair_ready;
  pair_cfg_t        pair_cfg;
  logic [35:0]      pow0;
  logic [35:0]      pow1;
  logic             pair_release = 1'b0;
  logic             chan_rd_en = 1'b0;
  logic             chan_rd_point = 1'b0;
  logic [7:0]       chan_rd_addr = '0;
  logic [95:0]      chan_rd_data;
  logic             pair_stored;
  logic             chan_error_event;
  logic [15:0]      discard_count;
  logic [7:0]       ram_chip_enable;
  logic [7:0]       ram_write_enable;
  logic [7:0][7:0]  ram_address;
  logic [7:0][31:0] ram_write_data;
  logic [7:0][31:0] ram_read_data;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // stream driver state
  beat_t stream_queue [$];
  int    accept_edges [$];
  beat_t accepted_beats [$];

  // the pair being sent and the stored contents that the read port must return
  logic [95:0] pair_beats [2][256];
  logic [35:0] pair_power [2];
  logic [23:0] stored [8][256];

  // chan_error_event pulse lengths
  int error_runs [$];
  int error_run = 0;

  csi_reset_sync u_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_rst)
  );

  csi_chan_store u_store (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .s_chan_tdata     (s_chan_tdata),
    .s_chan_tuser     (s_chan_tuser),
    .s_chan_tlast     (s_chan_tlast),
    .s_chan_tvalid    (s_chan_tvalid),
    .s_chan_tready    (s_chan_tready),
    .cfg_valid        (cfg_valid),
    .cfg_committed    (cfg_committed),
    .pair_ready       (pair_ready),
    .pair_cfg         (pair_cfg),
    .pow0             (pow0),
    .pow1             (pow1),
    .pair_release     (pair_release),
    .chan_rd_en       (chan_rd_en),
    .chan_rd_point    (chan_rd_point),
    .chan_rd_addr     (chan_rd_addr),
    .chan_rd_data     (chan_rd_data),
    .pair_stored      (pair_stored),
    .chan_error_event (chan_error_event),
    .discard_count    (discard_count),
    .ram_chip_enable  (ram_chip_enable),
    .ram_write_enable (ram_write_enable),
    .ram_address      (ram_address),
    .ram_write_data   (ram_write_data),
    .ram_read_data    (ram_read_data)
  );

  for (genvar index = 0; index < 8; index++) begin : g_ram
    csi_sram_256x32 u_ram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (ram_chip_enable[index]),
      .write_enable (ram_write_enable[index]),
      .address      (ram_address[index]),
      .write_data   (ram_write_data[index]),
      .read_data    (ram_read_data[index])
    );
  end

  always #5 clk = ~clk;

  // transfers are recorded at the rising edge that takes them; valid and data change at the
  // falling edge and hold until taken
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (s_chan_tvalid & s_chan_tready) begin
      accept_edges.push_back(cycle);
      accepted_beats.push_back(stream_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (stream_queue.size() > 0) begin
      s_chan_tvalid = 1'b1;
      s_chan_tuser = {stream_queue[0].start, stream_queue[0].point};
      s_chan_tlast = stream_queue[0].last;
      s_chan_tdata = stream_queue[0].data;
    end else begin
      s_chan_tvalid = 1'b0;
    end
  end

  logic tready_at [int];

  always @(negedge clk) begin
    tready_at[cycle] = s_chan_tready;
  end

  // pulse monitor
  always @(negedge clk) begin
    if (chan_error_event) begin
      error_run = error_run + 1;
    end else if (error_run != 0) begin
      error_runs.push_back(error_run);
      error_run = 0;
    end
  end

  // no chip enable from the edge that clears the logic in a core reset until the logic runs again
  logic reset_at_edge = 1'b0;
  int   reset_cycles = 0;
  int   reset_accesses = 0;

  always @(posedge clk) begin
    reset_at_edge <= core_rst;
  end

  always @(negedge clk) begin
    if (reset_at_edge) begin
      reset_cycles = reset_cycles + 1;
      if (ram_chip_enable != 8'd0) begin
        reset_accesses = reset_accesses + 1;
        $display("FAIL chip enables %b in a core reset (cycle %0d)", ram_chip_enable, cycle);
      end
    end
  end

  task automatic check(input string what, input logic [127:0] got, input logic [127:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got %0h, expected %0h (cycle %0d)", what, got, expected, cycle);
    end
  endtask

  // the test process acts just after each rising edge
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  function automatic logic [95:0] random_beat(input logic full_scale);
    logic [95:0] beat;
    for (int sample = 0; sample < 8; sample++) begin
      beat[12 * sample +: 12] = full_scale ? 12'h800 : 12'($urandom());
    end
    return beat;
  endfunction

  function automatic logic [35:0] beat_power(input logic [95:0] beat);
    logic [35:0] total = 36'd0;
    for (int sample = 0; sample < 8; sample++) begin
      total += 36'(signed'(beat[12 * sample +: 12]) * signed'(beat[12 * sample +: 12]));
    end
    return total;
  endfunction

  function automatic logic [7:0] beat_address(input logic ports8, input int index);
    return ports8 ? 8'(index) : 8'((index / 4) * 8 + index % 4);
  endfunction

  function automatic pair_cfg_t random_config(input logic ports8_0, input logic ports8_1);
    pair_cfg_t config_value;
    config_value = pair_cfg_t'({$urandom(), $urandom()});
    config_value.point0.ports8 = ports8_0;
    config_value.point1.ports8 = ports8_1;
    return config_value;
  endfunction

  // queue one packet; last_index is the beat that carries TLAST (-1 for none)
  task automatic push_packet(input logic point, input logic start, input int beats, input int last_index,
                             input logic full_scale = 1'b0);
    beat_t beat;
    pair_power[point] = 36'd0;
    for (int index = 0; index < beats; index++) begin
      beat.start = start & (index == 0);
      beat.point = point;
      beat.last = index == last_index;
      beat.data = random_beat(full_scale);
      pair_beats[point][index] = beat.data;
      pair_power[point] += beat_power(beat.data);
      stream_queue.push_back(beat);
    end
  endtask

  task automatic push_pair(input logic first_point, input pair_cfg_t config_value, input logic full_scale = 1'b0);
    int beats_first = first_point ? (config_value.point1.ports8 ? 256 : 128) : (config_value.point0.ports8 ? 256 : 128);
    int beats_second = first_point ? (config_value.point0.ports8 ? 256 : 128) : (config_value.point1.ports8 ? 256 : 128);
    push_packet(first_point, 1'b1, beats_first, beats_first - 1, full_scale);
    push_packet(~first_point, 1'b0, beats_second, beats_second - 1, full_scale);
  endtask

  task automatic wait_stream_empty();
    while (stream_queue.size() != 0 || s_chan_tvalid) begin
      step();
    end
  endtask

  task automatic wait_pair_ready(input int limit = 2000);
    int waited = 0;
    while (!pair_ready && waited < limit) begin
      step();
      waited++;
    end
    check("pair_ready rises", {63'd0, pair_ready}, 64'd1);
  endtask

  // read every written address of a point; data must appear three cycles after each request,
  // with only that point's four macros enabled
  task automatic read_point(input logic point, input logic ports8);
    int beats = ports8 ? 256 : 128;
    logic [95:0] expected [$];
    logic [95:0] expected_word;
    for (int index = 0; index < beats + 2; index++) begin
      if (index < beats) begin
        chan_rd_en = 1'b1;
        chan_rd_point = point;
        chan_rd_addr = beat_address(ports8, index);
        for (int antenna = 0; antenna < 4; antenna++) begin
          expected_word[24 * antenna +: 24] = stored[4 * point + antenna][chan_rd_addr];
        end
        expected.push_back(expected_word);
      end else begin
        chan_rd_en = 1'b0;
      end
      step();
      if (index >= 0 && index < beats) begin
        check("chip enables on a read", {56'd0, ram_chip_enable}, point ? 64'hf0 : 64'h0f);
        check("no write on a read", {56'd0, ram_write_enable}, 64'd0);
      end
      if (index >= 2) begin
        check("read data", chan_rd_data, expected.pop_front());
      end
    end
  endtask

  task automatic store_pair(input pair_cfg_t config_value);
    for (int point = 0; point < 2; point++) begin
      logic ports8 = point == 1 ? config_value.point1.ports8 : config_value.point0.ports8;
      int beats = ports8 ? 256 : 128;
      for (int index = 0; index < beats; index++) begin
        for (int antenna = 0; antenna < 4; antenna++) begin
          stored[4 * point + antenna][beat_address(ports8, index)] = pair_beats[point][index][24 * antenna +: 24];
        end
      end
    end
  endtask

  // check a stored pair against what was sent, read it back and release it
  task automatic check_pair(input string what, input pair_cfg_t config_value);
    wait_pair_ready();
    check({what, ": pair_stored"}, {63'd0, pair_stored}, 64'd1);
    check({what, ": pair_cfg"}, 64'(pair_cfg), 64'(config_value));
    check({what, ": pow0"}, {28'd0, pow0}, {28'd0, pair_power[0]});
    check({what, ": pow1"}, {28'd0, pow1}, {28'd0, pair_power[1]});
    store_pair(config_value);
    read_point(1'b0, config_value.point0.ports8);
    read_point(1'b1, config_value.point1.ports8);
    release_pair();
  endtask

  task automatic release_pair();
    pair_release = 1'b1;
    step();
    pair_release = 1'b0;
    check("pair_ready falls after the release", {63'd0, pair_ready}, 64'd0);
  endtask

  task automatic expect_discards(input string what, input int count_before, input int added);
    step(4);
    check({what, ": discard count"}, 64'(discard_count), 64'(count_before + added));
    check({what, ": no pair"}, {63'd0, pair_ready}, 64'd0);
  endtask

  task automatic reset_pulse(input int cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
    step(4);
  endtask

  // assert the reset with the requests running, and stop them at the edge that clears the logic, as
  // the registers that drive them do; returns that edge
  task automatic reset_with_requests(input logic reading, input logic point, output int clear_edge);
    logic clearing;
    chan_rd_en = reading;
    chan_rd_point = point;
    rst_n = 1'b0;
    do begin
      chan_rd_addr = 8'($urandom());
      clearing = core_rst;
      step();
    end while (!clearing);
    clear_edge = cycle;
    chan_rd_en = 1'b0;
    stream_queue.delete();
    step(3);
    rst_n = 1'b1;
    step(4);
  endtask

  task automatic reset_in_mid_read(input logic point, input pair_cfg_t config_value);
    int clear_edge;
    push_pair(point, config_value);
    wait_pair_ready();
    reset_with_requests(1'b1, point, clear_edge);
    check("reset in mid-read: pair cleared", {63'd0, pair_ready}, 64'd0);
  endtask

  task automatic reset_in_mid_write(input logic point);
    int clear_edge;
    int accepted_before = accept_edges.size();
    push_packet(point, 1'b1, 128, 127);
    while (accept_edges.size() < accepted_before + 20) begin
      step();
    end
    reset_with_requests(1'b0, point, clear_edge);
    check("reset in mid-write: a beat taken at the edge before the clearing one",
          64'(accept_edges[accept_edges.size() - 1]), 64'(clear_edge - 1));
  endtask

  initial begin
    pair_cfg_t config_a;
    pair_cfg_t config_b;
    int count;
    int edge_complete;
    int accepted_before;
    int beats_a;
    logic [35:0] power_a0;
    logic [35:0] power_a1;

    reset_pulse(4);

    // no configuration committed
    push_packet(1'b0, 1'b1, 4, -1);
    step(20);
    check("no config: tready low", {63'd0, s_chan_tready}, 64'd0);
    check("no config: nothing taken", 64'(accept_edges.size()), 64'd0);
    stream_queue.delete();
    step();
    config_a = random_config(1'b1, 1'b0);
    cfg_committed = config_a;
    cfg_valid = 1'b1;
    step();
    check("commit: tready one edge later", {63'd0, s_chan_tready}, 64'd1);

    // complete pairs in both orders and both port counts
    push_pair(1'b0, config_a);
    check_pair("pair 8+4, point 0 first", config_a);
    config_a = random_config(1'b0, 1'b1);
    cfg_committed = config_a;
    push_pair(1'b1, config_a);
    check_pair("pair 4+8, point 1 first", config_a);
    config_a = random_config(1'b1, 1'b1);
    cfg_committed = config_a;
    push_pair(1'b0, config_a, 1'b1);
    check_pair("full-scale pair 8+8", config_a);
    check("full-scale power", {28'd0, pow0}, 64'h2_0000_0000);
    config_a = random_config(1'b0, 1'b0);
    cfg_committed = config_a;
    push_pair(1'b1, config_a);
    check_pair("pair 4+4", config_a);
    error_runs.delete();

    // beats while waiting for a pair start, counted once per packet
    count = discard_count;
    push_packet(1'b0, 1'b0, 5, 4);
    wait_stream_empty();
    step(5);
    push_packet(1'b1, 1'b0, 1, 0);
    wait_stream_empty();
    step(5);
    push_packet(1'b0, 1'b0, 3, 2);
    wait_stream_empty();
    expect_discards("packets without pair start", count, 3);
    step(4);
    check("error pulses", 64'(error_runs.size()), 64'd3);
    foreach (error_runs[index]) begin
      check("error pulse of two cycles", 64'(error_runs[index]), 64'd2);
    end
    push_pair(1'b0, config_a);
    check_pair("pair after discarded packets", config_a);

    // pair start before the pair is complete, in the first and in the second packet
    count = discard_count;
    push_packet(1'b0, 1'b1, 40, -1);
    push_pair(1'b1, config_a);
    check_pair("pair start in the first packet", config_a);
    check("pair start in the first packet: count", 64'(discard_count), 64'(count + 1));
    count = discard_count;
    push_packet(1'b0, 1'b1, 128, 127);
    push_packet(1'b1, 1'b0, 17, -1);
    push_pair(1'b0, config_a);
    check_pair("pair start in the second packet", config_a);
    check("pair start in the second packet: count", 64'(discard_count), 64'(count + 1));

    // a pair-start beat with TLAST during a pair: the partial pair and the short one
    count = discard_count;
    push_packet(1'b0, 1'b1, 10, -1);
    push_packet(1'b1, 1'b1, 1, 0);
    wait_stream_empty();
    expect_discards("short pair start during a pair", count, 2);

    // second packet with the first one's point: the rest of that packet is not counted again,
    // the next packet without a pair start is
    count = discard_count;
    push_packet(1'b0, 1'b1, 128, 127);
    push_packet(1'b0, 1'b0, 128, 127);
    push_packet(1'b1, 1'b0, 128, 127);
    wait_stream_empty();
    expect_discards("second packet with the same point", count, 2);
    push_pair(1'b0, config_a);
    check_pair("pair after a wrong point", config_a);

    // TLAST early, in the first and the second packet
    count = discard_count;
    push_packet(1'b0, 1'b1, 100, 99);
    wait_stream_empty();
    expect_discards("short first packet", count, 1);
    count = discard_count;
    push_packet(1'b1, 1'b1, 128, 127);
    push_packet(1'b0, 1'b0, 127, 126);
    wait_stream_empty();
    expect_discards("short second packet", count, 1);

    // no TLAST on beat 32P: the beats up to the next TLAST belong to the counted packet
    count = discard_count;
    push_packet(1'b0, 1'b1, 128, 127);
    push_packet(1'b1, 1'b0, 140, 139);
    wait_stream_empty();
    expect_discards("long second packet", count, 1);
    push_packet(1'b0, 1'b0, 2, 1);
    wait_stream_empty();
    expect_discards("packet after a long one", count, 2);
    push_pair(1'b1, config_a);
    check_pair("pair after length errors", config_a);

    // store protection: the next pair follows without a gap
    config_b = random_config(1'b1, 1'b0);
    accepted_before = accept_edges.size();
    push_pair(1'b0, config_a);
    store_pair(config_a);
    power_a0 = pair_power[0];
    power_a1 = pair_power[1];
    beats_a = (config_a.point0.ports8 ? 256 : 128) + (config_a.point1.ports8 ? 256 : 128);
    push_pair(1'b1, config_b);
    while (accept_edges.size() < accepted_before + 2) begin
      step();
    end
    cfg_committed = config_b;
    wait_pair_ready();
    step(30);
    edge_complete = accept_edges[accepted_before + beats_a - 1];
    check("protection: one beat taken after the completing beat", 64'(accept_edges.size() - accepted_before), 64'(beats_a + 1));
    check("protection: that beat at the next edge", 64'(accept_edges[accepted_before + beats_a]), 64'(edge_complete + 1));
    check("protection: tready high in the cycle after the completing beat", {63'd0, tready_at[edge_complete]}, 64'd1);
    check("protection: tready low from the edge after", {63'd0, tready_at[edge_complete + 1]}, 64'd0);
    check("protection: tready still low", {63'd0, s_chan_tready}, 64'd0);
    read_point(1'b0, config_a.point0.ports8);
    read_point(1'b1, config_a.point1.ports8);
    check("protection: pair_cfg kept", 64'(pair_cfg), 64'(config_a));
    check("protection: pow0 kept", {28'd0, pow0}, {28'd0, power_a0});
    check("protection: pow1 kept", {28'd0, pow1}, {28'd0, power_a1});
    check("protection: nothing taken while stored", 64'(accept_edges.size() - accepted_before), 64'(beats_a + 1));
    release_pair();
    check("protection: tready after the release", {63'd0, s_chan_tready}, 64'd1);
    check_pair("pair behind the protected one", config_b);

    // COMMIT withdrawn: the beat taken in the cycle after cfg_valid falls starts no pair
    reset_pulse(3);
    cfg_committed = config_a;
    step(2);
    count = discard_count;
    check("count cleared by reset", 64'(count), 64'd0);
    cfg_valid = 1'b0;
    push_packet(1'b0, 1'b1, 128, 127);
    step(3);
    check("config withdrawn: tready low", {63'd0, s_chan_tready}, 64'd0);
    check("config withdrawn: one beat taken", 64'(stream_queue.size()), 64'd127);
    cfg_valid = 1'b1;
    step(2);
    push_packet(1'b1, 1'b0, 128, 127);
    wait_stream_empty();
    expect_discards("pair start without configuration", count, 2);
    push_pair(1'b0, config_a);
    check_pair("pair after the configuration returns", config_a);

    // reset latencies: assertion
    count = discard_count;
    push_packet(1'b0, 1'b0, 1, 0);
    wait_stream_empty();
    step(3);
    check("discard before reset", 64'(discard_count), 64'(count + 1));
    push_packet(1'b0, 1'b1, 200, -1);
    step(20);
    rst_n = 1'b0;
    step();
    check("assertion: tready high after edge 0", {63'd0, s_chan_tready}, 64'd1);
    check("assertion: logic runs after edge 0", 64'(discard_count), 64'(count + 1));
    step();
    check("assertion: tready low after edge 1", {63'd0, s_chan_tready}, 64'd0);
    check("assertion: logic kept after edge 1", 64'(discard_count), 64'(count + 1));
    step();
    check("assertion: logic cleared at edge 2", 64'(discard_count), 64'd0);
    accepted_before = accept_edges.size();
    step(5);
    check("assertion: nothing taken in reset", 64'(accept_edges.size()), 64'(accepted_before));

    // reset latencies: release, with a pair start waiting at the pins
    stream_queue.delete();
    step();
    push_pair(1'b1, config_a);
    rst_n = 1'b1;
    step();
    check("release: tready low after edge 0", {63'd0, s_chan_tready}, 64'd0);
    step();
    check("release: tready low after edge 1", {63'd0, s_chan_tready}, 64'd0);
    step();
    check("release: tready low after edge 2", {63'd0, s_chan_tready}, 64'd0);
    step();
    check("release: tready high after edge 3", {63'd0, s_chan_tready}, 64'd1);
    check("release: nothing taken before edge 4", 64'(accept_edges.size()), 64'(accepted_before));
    step();
    check("release: first beat taken at edge 4", 64'(accept_edges.size()), 64'(accepted_before + 1));
    check_pair("first pair after reset", config_a);

    // reset in mid-traffic: the rest of the packet is one discarded packet
    push_pair(1'b0, config_a);
    step(150);
    reset_pulse(3);
    step(10);
    wait_stream_empty();
    expect_discards("rest of a packet after reset", 0, 1);
    push_pair(1'b1, config_a);
    check_pair("pair after a reset in mid-traffic", config_a);

    // reset while a pair is stored and protected
    push_pair(1'b0, config_a);
    wait_pair_ready();
    reset_pulse(2);
    check("reset clears a stored pair", {63'd0, pair_ready}, 64'd0);
    check("tready returns after a reset", {63'd0, s_chan_tready}, 64'd1);

    // core resets with macro requests in flight, read and write, to each point
    reset_cycles = 0;
    for (int point = 0; point < 2; point++) begin
      reset_in_mid_read(1'(point), config_a);
      reset_in_mid_write(1'(point));
    end
    check("core reset cycles watched", 64'(reset_cycles), 64'(4 * 6));
    push_pair(1'b1, config_a);
    check_pair("pair after resets in mid-read and mid-write", config_a);

    // the count saturates at 16 bits
    for (int index = 0; index < 65540; index++) begin
      push_packet(1'b0, 1'b0, 1, 0);
    end
    wait_stream_empty();
    step(4);
    check("count saturates", 64'(discard_count), 64'hffff);

    check("no chip enable in a core reset", 64'(reset_accesses), 64'd0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "csi_chan_store_tb failed");
    end
    $finish;
  end

endmodule
