module csi_chan_store
  import csi_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic [95:0]      s_chan_tdata,
  input  logic [1:0]       s_chan_tuser,
  input  logic             s_chan_tlast,
  input  logic             s_chan_tvalid,
  output logic             s_chan_tready,
  input  logic             cfg_valid,
  input  pair_cfg_t        cfg_committed,
  output logic             pair_ready,
  output pair_cfg_t        pair_cfg,
  output logic [35:0]      pow0,
  output logic [35:0]      pow1,
  input  logic             pair_release,
  input  logic             chan_rd_en,
  input  logic             chan_rd_point,
  input  logic [7:0]       chan_rd_addr,
  output logic [95:0]      chan_rd_data,
  output logic             pair_stored,
  output logic             chan_error_event,
  output logic [15:0]      discard_count,
  output logic [7:0]       ram_chip_enable,
  output logic [7:0]       ram_write_enable,
  output logic [7:0][7:0]  ram_address,
  output logic [7:0][31:0] ram_write_data,
  input  logic [7:0][31:0] ram_read_data
);

  logic        ready_q;
  logic        ingest_run;
  logic        protect;
  logic        protect_next;
  logic        beat_pending;
  logic        take_beat;
  logic        pin_clk;
  logic [95:0] beat_data;
  logic        beat_start;
  logic        beat_point;
  logic        beat_last;
  pair_cfg_t   beat_cfg;
  logic        beat_cfg_valid;

  logic        state_clk;
  logic        pair_active;
  logic        pair_second;
  logic        first_point;
  logic [7:0]  beat_index;
  logic        wait_counted;

  logic        packet_point;
  logic        packet_ports8;
  logic        at_end;
  logic        wrong_point;
  logic        write_beat;
  logic        write_point;
  logic        write_first;
  logic [7:0]  write_index;
  logic [7:0]  write_address;
  logic        drop_old;
  logic        drop_new;
  logic        complete;
  logic        sample_config;
  logic        next_active;
  logic        next_second;
  logic        next_first_point;
  logic [7:0]  next_index;
  logic        next_wait_counted;

  logic [1:0]  discard_step;
  logic        count_clk;
  logic [16:0] count_sum;
  logic        config_clk;

  logic        square_clk;
  logic [3:0][23:0] square;
  logic        power_valid;
  logic        power_point;
  logic        power_clear;
  logic        power_complete;
  logic [25:0] beat_power;
  logic        pow0_clk;
  logic        pow1_clk;

  logic [1:0]  read_hit;
  logic [1:0]  write_hit;
  logic [1:0]  request_clk;
  logic [1:0]  data_clk;

  logic        select_clk;
  logic        read_stage1;
  logic        read_stage2;
  logic        read_point1;
  logic        read_point2;
  logic        read_point3;

  // pin registers
  assign s_chan_tready = ready_q & ~core_rst;

  csi_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (ready_q | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    beat_data <= s_chan_tdata;
    beat_start <= s_chan_tuser[1];
    beat_point <= s_chan_tuser[0];
    beat_last <= s_chan_tlast;
    beat_cfg <= cfg_committed;
    beat_cfg_valid <= cfg_valid;
  end

  // a beat stays pending while the stored pair is protected, which holds the beat taken
  // in the cycle after the completing beat until the release
  assign take_beat = beat_pending & ~protect;
  assign protect_next = (protect & ~pair_release) | (take_beat & complete);

  // ready follows cfg_valid one cycle late, and ingest_run keeps it low for one cycle after a reset
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ingest_run <= 1'b0;
      ready_q <= 1'b0;
      protect <= 1'b0;
      beat_pending <= 1'b0;
      discard_step <= 2'd0;
      chan_error_event <= 1'b0;
      power_valid <= 1'b0;
      power_complete <= 1'b0;
      pair_ready <= 1'b0;
    end else begin
      ingest_run <= 1'b1;
      ready_q <= ingest_run & cfg_valid & ~protect_next;
      protect <= protect_next;
      beat_pending <= (s_chan_tvalid & s_chan_tready) | (beat_pending & protect);
      discard_step <= take_beat ? {1'b0, drop_old} + {1'b0, drop_new} : 2'd0;
      chan_error_event <= (take_beat & (drop_old | drop_new)) | (discard_step != 2'd0);
      power_valid <= take_beat & write_beat;
      power_complete <= take_beat & complete;
      pair_ready <= (pair_ready & ~pair_release) | power_complete;
    end
  end

  assign pair_stored = pair_ready;

  // framing
  assign packet_point = first_point ^ pair_second;
  assign packet_ports8 = packet_point ? pair_cfg.point1.ports8 : pair_cfg.point0.ports8;
  assign at_end = beat_index == {packet_ports8, 7'h7f};
  assign wrong_point = pair_second & (beat_index == 8'd0) & (beat_point == first_point);

  always_comb begin
    write_beat = 1'b0;
    write_point = packet_point;
    write_first = beat_index == 8'd0;
    drop_old = 1'b0;
    drop_new = 1'b0;
    complete = 1'b0;
    sample_config = 1'b0;
    next_active = pair_active;
    next_second = pair_second;
    next_first_point = first_point;
    next_index = beat_index + 8'd1;
    next_wait_counted = wait_counted;
    // the configuration is the one committed when the beat was taken at the pin, also for a beat
    // held during the protection; a pair start taken in the cycle after cfg_valid fell starts no pair
    if (beat_start) begin
      drop_old = pair_active;
      next_active = 1'b0;
      next_wait_counted = ~beat_last;
      drop_new = 1'b1;
      if (beat_cfg_valid) begin
        sample_config = 1'b1;
        write_beat = 1'b1;
        write_point = beat_point;
        write_first = 1'b1;
        drop_new = beat_last;
        next_active = ~beat_last;
        next_second = 1'b0;
        next_first_point = beat_point;
        next_index = 8'd1;
        next_wait_counted = 1'b0;
      end
    end else if (!pair_active) begin
      drop_new = ~wait_counted;
      next_wait_counted = ~beat_last;
    end else if (wrong_point) begin
      drop_old = 1'b1;
      next_active = 1'b0;
      next_wait_counted = ~beat_last;
    end else begin
      write_beat = 1'b1;
      if (beat_last != at_end) begin
        drop_old = 1'b1;
        next_active = 1'b0;
        next_wait_counted = ~beat_last;
      end else if (beat_last) begin
        next_second = 1'b1;
        next_index = 8'd0;
        if (pair_second) begin
          complete = 1'b1;
          next_active = 1'b0;
        end
      end
    end
  end

  csi_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (take_beat | core_rst),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (core_rst) begin
      pair_active <= 1'b0;
      pair_second <= 1'b0;
      first_point <= 1'b0;
      beat_index <= 8'd0;
      wait_counted <= 1'b0;
    end else begin
      pair_active <= next_active;
      pair_second <= next_second;
      first_point <= next_first_point;
      beat_index <= next_index;
      wait_counted <= next_wait_counted;
    end
  end

  // sampled configuration
  csi_clock_gate u_config_gate (
    .clk         (clk),
    .enable      ((take_beat & sample_config) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    pair_cfg <= beat_cfg;
  end

  // discard count
  csi_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((discard_step != 2'd0) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  assign count_sum = {1'b0, discard_count} + {15'd0, discard_step};

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      discard_count <= 16'd0;
    end else if (count_sum[16]) begin
      discard_count <= 16'hffff;
    end else begin
      discard_count <= count_sum[15:0];
    end
  end

  // channel power
  csi_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (take_beat | core_rst),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      square[antenna] <= sample_power(beat_data[24 * antenna +: 24]);
    end
    power_point <= write_point;
    power_clear <= write_first;
  end

  assign beat_power = {2'b00, square[0]} + {2'b00, square[1]} + {2'b00, square[2]} + {2'b00, square[3]};

  csi_clock_gate u_pow0_gate (
    .clk         (clk),
    .enable      ((power_valid & ~power_point) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pow0_clk)
  );

  csi_clock_gate u_pow1_gate (
    .clk         (clk),
    .enable      ((power_valid & power_point) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pow1_clk)
  );

  always_ff @(posedge pow0_clk) begin
    pow0 <= (power_clear ? 36'd0 : pow0) + {10'd0, beat_power};
  end

  always_ff @(posedge pow1_clk) begin
    pow1 <= (power_clear ? 36'd0 : pow1) + {10'd0, beat_power};
  end

  // macro requests, a read taking the place of a write
  assign write_index = beat_start ? 8'd0 : beat_index;
  assign write_address = packet_ports8 ? write_index : {write_index[6:2], 1'b0, write_index[1:0]};

  for (genvar point = 0; point < 2; point++) begin : g_point
    assign read_hit[point] = chan_rd_en & (chan_rd_point == 1'(point));
    assign write_hit[point] = take_beat & write_beat & (write_point == 1'(point));

    csi_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (chan_rd_en | beat_pending | ram_chip_enable[4 * point] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (request_clk[point])
    );

    csi_clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((take_beat & (write_point == 1'(point))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (data_clk[point])
    );

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      logic        chip_enable_q;
      logic        write_enable_q;
      logic [7:0]  address_q;
      logic [23:0] sample_q;

      always_ff @(posedge request_clk[point]) begin
        if (core_rst) begin
          chip_enable_q <= 1'b0;
        end else begin
          chip_enable_q <= read_hit[point] | write_hit[point];
        end
      end

      always_ff @(posedge request_clk[point]) begin
        write_enable_q <= write_hit[point] & ~chan_rd_en;
        address_q <= chan_rd_en ? chan_rd_addr : write_address;
      end

      always_ff @(posedge data_clk[point]) begin
        sample_q <= beat_data[24 * antenna +: 24];
      end

      assign ram_chip_enable[4 * point + antenna] = chip_enable_q;
      assign ram_write_enable[4 * point + antenna] = write_enable_q;
      assign ram_address[4 * point + antenna] = address_q;
      assign ram_write_data[4 * point + antenna] = {8'd0, sample_q};
    end
  end

  // read data select, three cycles after the request
  csi_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (chan_rd_en | read_stage1 | read_stage2 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (core_rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= chan_rd_en;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge select_clk) begin
    read_point1 <= chan_rd_point;
    read_point2 <= read_point1;
    read_point3 <= read_point2;
  end

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_read
    assign chan_rd_data[24 * antenna +: 24] = read_point3 ? ram_read_data[4 + antenna][23:0] : ram_read_data[antenna][23:0];
  end

  function automatic logic [23:0] sample_power(input logic [23:0] sample);
    logic signed [11:0] sample_re;
    logic signed [11:0] sample_im;
    sample_re = sample[23:12];
    sample_im = sample[11:0];
    sample_power = 24'(sample_re * sample_re) + 24'(sample_im * sample_im);
  endfunction

endmodule
