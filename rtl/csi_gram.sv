module csi_gram
  import csi_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic [23:0]  search_noise,
  input  logic         proj_valid,
  input  slot_t        proj_slot,
  input  logic [255:0] proj_g,
  output logic         col_chip_enable,
  output logic         col_write_enable,
  output logic [6:0]   col_address,
  output logic [63:0]  col_write_data,
  input  logic [63:0]  col_read_data,
  output logic         gram_valid,
  output slot_t        gram_slot,
  output gram_t        gram,
  output logic         idle
);

  // Each entry is a sum over the four antennas and takes two cycles on one of two multiplier
  // pairs, antennas 0 and 1 first. Operands are loaded in cycle q for the products of q + 1,
  // with proj_valid in cycle 0. The A-column words of a B pass arrive in cycles 3 to 6.
  //   pair X: d0 at 1-2; A pass x10 at 3-4; B pass c00 at 4-5, c01 at 6-7, x10 at 8-9
  //   pair Y: d1 at 1-2; B pass c10 at 4-5, c11 at 6-7
  // An entry is stored two cycles after its last products, and gram_valid follows in cycle 12.
  localparam int LAST = 12;

  logic [LAST:1] at;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      at <= '0;
    end else begin
      at <= {at[LAST-1:1], proj_valid};
    end
  end

  assign idle = ~|at;

  // slot and projected columns
  slot_t        slot;
  logic [255:0] column;
  logic [127:0] column_low;
  logic [127:0] column_high;
  logic [29:0]  regularization;
  logic         slot_clk;
  logic         column_high_clk;

  csi_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (proj_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  csi_clock_gate u_column_high_gate (
    .clk         (clk),
    .enable      ((proj_valid & proj_slot.rank2) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (column_high_clk)
  );

  // sigma_e^2 << (s + 2), added before the rounding shift of the diagonals
  logic [23:0] noise;

  assign noise = search_noise == 24'd0 ? 24'd1 : search_noise;

  always_ff @(posedge slot_clk) begin
    if (proj_valid) begin
      slot <= proj_slot;
      column_low <= proj_g[127:0];
      regularization <= 30'(noise) << (3'd2 + reg_shift(proj_slot.ports8, proj_slot.rank2));
    end
  end

  always_ff @(posedge column_high_clk) begin
    if (proj_valid & proj_slot.rank2) begin
      column_high <= proj_g[255:128];
    end
  end

  assign column = {column_high, column_low};

  logic pass_b;
  logic rank2;
  logic a_rank2;
  logic port_rank2;

  assign pass_b = slot.pass_b;
  assign rank2 = slot.rank2;
  assign a_rank2 = slot.pass_b ? slot.a_rank2 : slot.rank2;
  assign port_rank2 = proj_slot.rank2;

  // A-column requests: A pass writes words 0 to 3, B pass reads them (words 2 and 3 at rank 2)
  logic       request;
  logic [1:0] request_word;
  logic       request_clk;

  always_comb begin
    request = 1'b0;
    request_word = 2'd0;
    if (proj_valid) begin
      request = 1'b1;
    end else if (at[1]) begin
      request = 1'b1;
      request_word = 2'd1;
    end else if (at[2]) begin
      request = a_rank2;
      request_word = 2'd2;
    end else if (at[3]) begin
      request = a_rank2;
      request_word = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      col_chip_enable <= 1'b0;
    end else begin
      col_chip_enable <= request;
    end
  end

  csi_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request | core_rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  logic write_request;

  assign write_request = proj_valid ? ~proj_slot.pass_b : ~pass_b;

  always_ff @(posedge request_clk) begin
    if (request) begin
      col_write_enable <= write_request;
      col_address <= {proj_valid ? proj_slot.subband : slot.subband, request_word};
      if (write_request) begin
        col_write_data <= proj_valid ? proj_g[63:0] : column[64 * request_word +: 64];
      end
    end
  end

  // operand selection of the two pairs for the products of the next cycle
  logic       x_load;
  logic       x_square;
  logic       x_from_port;
  logic       x_from_memory;
  logic [1:0] x_u_word;
  logic [1:0] x_v_word;
  logic       y_load;
  logic       y_from_port;
  logic       y_square;
  logic [1:0] y_u_word;

  always_comb begin
    x_load = 1'b0;
    x_square = 1'b0;
    x_from_port = 1'b0;
    x_from_memory = 1'b0;
    x_u_word = 2'd0;
    x_v_word = 2'd0;
    y_load = 1'b0;
    y_square = 1'b0;
    y_from_port = 1'b0;
    y_u_word = 2'd2;

    // diagonals
    if (proj_valid) begin
      x_load = 1'b1;
      x_square = 1'b1;
      x_from_port = 1'b1;
      y_load = port_rank2;
      y_square = 1'b1;
      y_from_port = 1'b1;
    end
    if (at[1]) begin
      x_load = 1'b1;
      x_square = 1'b1;
      x_u_word = 2'd1;
      y_load = rank2;
      y_square = 1'b1;
      y_u_word = 2'd3;
    end

    // layer 1 against layer 0
    if ((at[2] & ~pass_b) | (at[7] & pass_b)) begin
      x_load = rank2;
      x_u_word = 2'd2;
      x_v_word = 2'd0;
    end
    if ((at[3] & ~pass_b) | (at[8] & pass_b)) begin
      x_load = rank2;
      x_u_word = 2'd3;
      x_v_word = 2'd1;
    end

    // B layers against the A words read back
    if (pass_b & (at[3] | at[5])) begin
      x_load = at[3] | a_rank2;
      x_from_memory = 1'b1;
      x_u_word = 2'd0;
      y_load = rank2 & (at[3] | a_rank2);
      y_u_word = 2'd2;
    end
    if (pass_b & (at[4] | at[6])) begin
      x_load = at[4] | a_rank2;
      x_from_memory = 1'b1;
      x_u_word = 2'd1;
      y_load = rank2 & (at[4] | a_rank2);
      y_u_word = 2'd3;
    end
  end

  logic [63:0] x_u_next;
  logic [63:0] x_v_next;
  logic [63:0] y_u_next;
  logic [63:0] y_v_next;

  assign x_u_next = x_from_port ? proj_g[63:0] : column[64 * x_u_word +: 64];
  assign x_v_next = x_square ? x_u_next : x_from_memory ? col_read_data : column[64 * x_v_word +: 64];
  assign y_u_next = y_from_port ? proj_g[191:128] : column[64 * y_u_word +: 64];
  assign y_v_next = y_square ? y_u_next : col_read_data;

  // operands of pair X (index 0) and pair Y (index 1); the conjugated one is u
  logic [1:0]         load;
  logic [1:0][63:0]   operand_u;
  logic [1:0][63:0]   operand_v;
  logic [1:0]         multiply;
  logic [1:0]         multiply_complex;
  logic [1:0]         multiply_first;
  logic [1:0]         accumulate;
  logic [1:0]         accumulate_complex;
  logic [1:0]         accumulate_first;
  logic signed [35:0] sum_re [2];
  logic signed [35:0] sum_im [2];

  assign load = {y_load, x_load};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      multiply <= '0;
      multiply_complex <= '0;
      multiply_first <= '0;
      accumulate <= '0;
      accumulate_complex <= '0;
      accumulate_first <= '0;
    end else begin
      multiply <= load;
      multiply_complex <= {y_load & ~y_square, x_load & ~x_square};
      multiply_first <= {y_load & ~y_u_word[0], x_load & ~x_u_word[0]};
      accumulate <= multiply;
      accumulate_complex <= multiply_complex;
      accumulate_first <= multiply_first;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic operand_clk;
    logic product_re_clk;
    logic product_im_clk;
    logic sum_re_clk;
    logic sum_im_clk;

    csi_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (load[pair] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    logic [63:0] u;
    logic [63:0] v;

    always_ff @(posedge operand_clk) begin
      if (load[pair]) begin
        u <= pair == 0 ? x_u_next : y_u_next;
        v <= pair == 0 ? x_v_next : y_v_next;
      end
    end

    assign operand_u[pair] = u;
    assign operand_v[pair] = v;

    // conj(u) * v for the two antennas of the pair, v split into an unsigned low and a signed
    // high byte
    logic signed [24:0] re_low [2];
    logic signed [24:0] re_high [2];
    logic signed [24:0] im_low [2];
    logic signed [24:0] im_high [2];

    csi_clock_gate u_product_re_gate (
      .clk         (clk),
      .enable      (multiply[pair] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (product_re_clk)
    );

    csi_clock_gate u_product_im_gate (
      .clk         (clk),
      .enable      (multiply_complex[pair] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (product_im_clk)
    );

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      logic signed [15:0] u_re;
      logic signed [15:0] u_im;
      logic signed [8:0]  v_re_low;
      logic signed [7:0]  v_re_high;
      logic signed [8:0]  v_im_low;
      logic signed [7:0]  v_im_high;

      assign u_re = operand_u[pair][32 * antenna + 16 +: 16];
      assign u_im = operand_u[pair][32 * antenna +: 16];
      assign v_re_low = {1'b0, operand_v[pair][32 * antenna + 16 +: 8]};
      assign v_re_high = operand_v[pair][32 * antenna + 24 +: 8];
      assign v_im_low = {1'b0, operand_v[pair][32 * antenna +: 8]};
      assign v_im_high = operand_v[pair][32 * antenna + 8 +: 8];

      always_ff @(posedge product_re_clk) begin
        if (multiply[pair]) begin
          re_low[antenna] <= u_re * v_re_low + u_im * v_im_low;
          re_high[antenna] <= u_re * v_re_high + u_im * v_im_high;
        end
      end

      always_ff @(posedge product_im_clk) begin
        if (multiply_complex[pair]) begin
          im_low[antenna] <= u_re * v_im_low - u_im * v_re_low;
          im_high[antenna] <= u_re * v_im_high - u_im * v_re_high;
        end
      end
    end

    // sum over the four antennas in two cycles
    logic signed [35:0] pair_re;
    logic signed [35:0] pair_im;

    assign pair_re = 36'(re_low[0]) + 36'(re_low[1]) + ((36'(re_high[0]) + 36'(re_high[1])) <<< 8);
    assign pair_im = 36'(im_low[0]) + 36'(im_low[1]) + ((36'(im_high[0]) + 36'(im_high[1])) <<< 8);

    csi_clock_gate u_sum_re_gate (
      .clk         (clk),
      .enable      (accumulate[pair] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (sum_re_clk)
    );

    csi_clock_gate u_sum_im_gate (
      .clk         (clk),
      .enable      (accumulate_complex[pair] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (sum_im_clk)
    );

    logic signed [35:0] total_re;
    logic signed [35:0] total_im;

    always_ff @(posedge sum_re_clk) begin
      if (accumulate[pair]) begin
        total_re <= (accumulate_first[pair] ? 36'sd0 : total_re) + pair_re;
      end
    end

    always_ff @(posedge sum_im_clk) begin
      if (accumulate_complex[pair]) begin
        total_im <= (accumulate_first[pair] ? 36'sd0 : total_im) + pair_im;
      end
    end

    assign sum_re[pair] = total_re;
    assign sum_im[pair] = total_im;
  end

  // rounding, regularization and saturation into the entries
  function automatic logic signed [31:0] narrow(input logic signed [35:0] sum, input logic [29:0] addend);
    logic signed [37:0] total;
    total = 38'(sum) + 38'sd2 + 38'(addend);
    total = total >>> 2;
    if (total > 38'sd2147483647) begin
      narrow = 32'sd2147483647;
    end else if (total < -38'sd2147483648) begin
      narrow = -32'sd2147483648;
    end else begin
      narrow = total[31:0];
    end
  endfunction

  logic signed [31:0] x_entry_re;
  logic signed [31:0] x_entry_im;
  logic signed [31:0] y_entry_re;
  logic signed [31:0] y_entry_im;
  logic               diagonal;

  assign diagonal = at[4];
  assign x_entry_re = narrow(sum_re[0], diagonal ? regularization : 30'd0);
  assign x_entry_im = narrow(sum_im[0], 30'd0);
  assign y_entry_re = narrow(sum_re[1], diagonal ? regularization : 30'd0);
  assign y_entry_im = narrow(sum_im[1], 30'd0);

  logic store_d0;
  logic store_d1;
  logic store_x10;
  logic store_c00;
  logic store_c01;
  logic store_c10;
  logic store_c11;

  assign store_d0 = at[4];
  assign store_d1 = at[4] & rank2;
  assign store_x10 = ((at[6] & ~pass_b) | (at[11] & pass_b)) & rank2;
  assign store_c00 = at[7] & pass_b;
  assign store_c10 = at[7] & pass_b & rank2;
  assign store_c01 = at[9] & pass_b & a_rank2;
  assign store_c11 = at[9] & pass_b & a_rank2 & rank2;

  logic signed [31:0] entry_d0;
  logic signed [31:0] entry_d1;
  logic signed [31:0] entry_x10_re;
  logic signed [31:0] entry_x10_im;
  logic signed [31:0] entry_c00_re;
  logic signed [31:0] entry_c00_im;
  logic signed [31:0] entry_c01_re;
  logic signed [31:0] entry_c01_im;
  logic signed [31:0] entry_c10_re;
  logic signed [31:0] entry_c10_im;
  logic signed [31:0] entry_c11_re;
  logic signed [31:0] entry_c11_im;
  logic d0_clk;
  logic d1_clk;
  logic x10_clk;
  logic c00_clk;
  logic c01_clk;
  logic c10_clk;
  logic c11_clk;

  csi_clock_gate u_d0_gate (
    .clk         (clk),
    .enable      (store_d0 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (d0_clk)
  );

  csi_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (store_d1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  csi_clock_gate u_x10_gate (
    .clk         (clk),
    .enable      (store_x10 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (x10_clk)
  );

  csi_clock_gate u_c00_gate (
    .clk         (clk),
    .enable      (store_c00 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (c00_clk)
  );

  csi_clock_gate u_c01_gate (
    .clk         (clk),
    .enable      (store_c01 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (c01_clk)
  );

  csi_clock_gate u_c10_gate (
    .clk         (clk),
    .enable      (store_c10 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (c10_clk)
  );

  csi_clock_gate u_c11_gate (
    .clk         (clk),
    .enable      (store_c11 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (c11_clk)
  );

  always_ff @(posedge d0_clk) begin
    if (store_d0) begin
      entry_d0 <= x_entry_re;
    end
  end

  always_ff @(posedge d1_clk) begin
    if (store_d1) begin
      entry_d1 <= y_entry_re;
    end
  end

  always_ff @(posedge x10_clk) begin
    if (store_x10) begin
      entry_x10_re <= x_entry_re;
      entry_x10_im <= x_entry_im;
    end
  end

  always_ff @(posedge c00_clk) begin
    if (store_c00) begin
      entry_c00_re <= x_entry_re;
      entry_c00_im <= x_entry_im;
    end
  end

  always_ff @(posedge c01_clk) begin
    if (store_c01) begin
      entry_c01_re <= x_entry_re;
      entry_c01_im <= x_entry_im;
    end
  end

  always_ff @(posedge c10_clk) begin
    if (store_c10) begin
      entry_c10_re <= y_entry_re;
      entry_c10_im <= y_entry_im;
    end
  end

  always_ff @(posedge c11_clk) begin
    if (store_c11) begin
      entry_c11_re <= y_entry_re;
      entry_c11_im <= y_entry_im;
    end
  end

  assign gram = {entry_d0, entry_d1, entry_x10_re, entry_x10_im, entry_c00_re, entry_c00_im, entry_c01_re,
                 entry_c01_im, entry_c10_re, entry_c10_im, entry_c11_re, entry_c11_im};

  // result
  logic gram_slot_clk;

  csi_clock_gate u_gram_slot_gate (
    .clk         (clk),
    .enable      (at[11] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (gram_slot_clk)
  );

  always_ff @(posedge gram_slot_clk) begin
    if (at[11]) begin
      gram_slot <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      gram_valid <= 1'b0;
    end else begin
      gram_valid <= at[11];
    end
  end

endmodule
