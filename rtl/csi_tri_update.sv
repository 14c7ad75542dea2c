// Program of one subband by cycle p, with gram_valid in cycle 0. A subband may start every 16
// cycles, and each unit serves at most one subband in each residue of p modulo 16, so the
// subbands in flight never compete. A-pass and B-pass subbands share residues and never overlap
// here, because the sequencer drains the datapath between the passes. A unit's "op" is the cycle
// in which its operand registers hold the operands. An SCL result can be used two cycles after
// its op, a CMU result three cycles after its last product, and an RSQ result five cycles after
// its input. A memory request is registered in the cycle listed, and read data arrive in the read
// register three cycles later.
//
// B pass (A rank from slot.a_rank2, B rank from slot.rank2)
//   p   unit  operation                                    needs
//   0   mem   capture gram and slot; read word 0
//   1   mem   read word 1                                  A rank 2
//   3   mem   word 0 to y_A0, y_A1 and the SCL y operand; SCL t operand <- c00
//   4   SCL   op L_B0A0 = c00 * y_A0; word 1 to L_A1A0      (L_A1A0: A rank 2)
//   5   SCL   op L_B1A0 = c10 * y_A0                       B rank 2
//   6   CMU   t_B0A1 = c01 - L_B0A0 conj(L_A1A0)           A rank 2
//   9   SCL   op L_B0A1 = t_B0A1 * y_A1                    A rank 2
//   10  CMU   d2_B0 = d0 - |L_B0A0|^2 ...
//   11  CMU   ... - |L_B0A1|^2                             A rank 2
//   12  CMU   t_B1A1 = c11 - L_B1A0 conj(L_A1A0)           both rank 2
//   13  CMU   d2_B0 to tri_d0
//   14  RSQ   y_B0 from d2_B0                              B rank 2
//   15  SCL   op L_B1A1 = t_B1A1 * y_A1                    both rank 2
//   18  CMU   t_B1B0 = x10 - L_B1A0 conj(L_B0A0) ...       B rank 2
//   19  CMU   ... - L_B1A1 conj(L_B0A1)                    both rank 2
//   19  RSQ   y_B0 ready
//   22  SCL   op L_B1B0 = t_B1B0 * y_B0                    B rank 2
//   23  CMU   d2_B1 = d1 - |L_B1A0|^2 ...                  B rank 2
//   24  CMU   ... - |L_B1B0|^2                             B rank 2
//   25  CMU   ... - |L_B1A1|^2                             both rank 2
//   27  CMU   d2_B1 to tri_d1
//   28        tri_valid
//
// A pass (A rank from slot.rank2)
//   p   unit  operation                                    needs
//   0         capture gram and slot, tri_d0 <- d0 (d2_A0)
//   1   RSQ   y_A0 from d2_A0
//   6   RSQ   y_A0 ready; SCL t operand <- x10
//   7   SCL   op L_A1A0 = x10 * y_A0                       A rank 2
//   9   CMU   d2_A1 = d1 - |L_A1A0|^2                      A rank 2
//   9   mem   write word 1 (L_A1A0)                        A rank 2
//   11  CMU   d2_A1 to tri_d1
//   12        tri_valid
//   12  RSQ   y_A1 from d2_A1                              A rank 2
//   17  RSQ   y_A1 ready
//   17  mem   write word 0 (y_A1 and k_A1 zero at rank 1)
//
// Column step of B0 at rank 2 on both points: from SCL op L_B0A0 (p4) to y_B0 in the RSQ output
// (p19) takes 15 cycles; with the factor read that follows gram_valid it is 19 cycles.
module csi_tri_update
  import csi_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        gram_valid,
  input  slot_t       gram_slot,
  input  gram_t       gram,
  output logic        fac_chip_enable,
  output logic        fac_write_enable,
  output logic [6:0]  fac_address,
  output logic [63:0] fac_write_data,
  input  logic [63:0] fac_read_data,
  output logic        tri_valid,
  output slot_t       tri_slot,
  output logic [30:0] tri_d0,
  output logic [30:0] tri_d1,
  output logic        idle
);

  localparam int LAST = 28;

  // program position of the subbands in flight
  logic [LAST:1] at;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      at <= '0;
    end else begin
      at <= {at[LAST-1:1], gram_valid};
    end
  end

  assign idle = ~|at;

  slot_t slot_early;
  slot_t slot_late;
  logic  slot_early_clk;
  logic  slot_late_clk;

  csi_clock_gate u_slot_early_gate (
    .clk         (clk),
    .enable      (gram_valid | core_rst),
    .test_enable (scan_en),
    .gated_clk   (slot_early_clk)
  );

  csi_clock_gate u_slot_late_gate (
    .clk         (clk),
    .enable      (at[15] | core_rst),
    .test_enable (scan_en),
    .gated_clk   (slot_late_clk)
  );

  always_ff @(posedge slot_early_clk) begin
    if (gram_valid) begin
      slot_early <= gram_slot;
    end
  end

  always_ff @(posedge slot_late_clk) begin
    if (at[15]) begin
      slot_late <= slot_early;
    end
  end

  // pass and ranks of the subband at each program cycle
  logic          port_b;
  logic          port_a2;
  logic          port_b2;
  logic [LAST:1] b_at;
  logic [LAST:1] a_at;
  logic [LAST:1] a2;
  logic [LAST:1] b2;

  assign port_b = gram_valid & gram_slot.pass_b;
  assign port_a2 = gram_slot.pass_b ? gram_slot.a_rank2 : gram_slot.rank2;
  assign port_b2 = gram_slot.rank2;

  always_comb begin
    for (int p = 1; p <= LAST; p++) begin
      if (p < 16) begin
        b_at[p] = at[p] & slot_early.pass_b;
        a_at[p] = at[p] & ~slot_early.pass_b;
        a2[p] = slot_early.pass_b ? slot_early.a_rank2 : slot_early.rank2;
        b2[p] = slot_early.rank2;
      end else begin
        b_at[p] = at[p] & slot_late.pass_b;
        a_at[p] = at[p] & ~slot_late.pass_b;
        a2[p] = slot_late.pass_b ? slot_late.a_rank2 : slot_late.rank2;
        b2[p] = slot_late.rank2;
      end
    end
  end

  // register loads by program cycle
  logic load_c00;
  logic load_c10;
  logic load_c01;
  logic load_c11;
  logic load_x10;
  logic load_d0;
  logic load_d1;
  logic read_word0;
  logic read_word1;
  logic write_word1;
  logic write_word0;
  logic load_factor_y0;
  logic load_factor_y1;
  logic load_factor_l10;
  logic scale_t_from_c00;
  logic scale_t_from_c10;
  logic scale_t_from_x10;
  logic scale_t_from_update;
  logic scale_y_from_memory;
  logic scale_y_from_y1;
  logic scale_y_from_rsqrt;
  logic scale_issue;
  logic keep_b0a0;
  logic keep_b1a0;
  logic keep_b0a1;
  logic keep_b1a1;
  logic keep_a1a0;
  logic operand_load;
  logic update_issue;
  logic update_complex;
  logic update_first;
  logic start_from_c01;
  logic start_from_c11;
  logic start_from_x10;
  logic start_from_d0;
  logic start_from_d1;
  logic start_from_held_d1;
  logic start_load;
  logic start_complex;
  logic update_to_scale;
  logic update_to_d0;
  logic update_to_d1;
  logic load_d0_from_port;
  logic load_d1_from_gram;
  logic rsqrt_issue;
  logic rsqrt_from_d1;
  logic slot_out_load;

  assign load_c00 = port_b;
  assign load_c10 = port_b & port_b2;
  assign load_c01 = port_b & port_a2;
  assign load_c11 = port_b & port_a2 & port_b2;
  assign load_x10 = gram_valid & gram_slot.rank2;
  assign load_d0 = port_b;
  assign load_d1 = gram_valid & gram_slot.rank2;

  assign read_word0 = port_b;
  assign read_word1 = b_at[1] & a2[1];
  assign write_word1 = a_at[9] & a2[9];
  assign write_word0 = a_at[17];

  assign load_factor_y0 = b_at[3] | a_at[6];
  assign load_factor_y1 = b_at[3] & a2[3];
  assign load_factor_l10 = b_at[4] & a2[4];

  assign scale_t_from_c00 = b_at[3];
  assign scale_t_from_c10 = b_at[4] & b2[4];
  assign scale_t_from_x10 = a_at[6] & a2[6];
  assign scale_t_from_update = update_to_scale;
  assign scale_y_from_memory = b_at[3];
  assign scale_y_from_y1 = (b_at[8] & a2[8]) | (b_at[14] & a2[14] & b2[14]);
  assign scale_y_from_rsqrt = (b_at[21] & b2[21]) | (a_at[6] & a2[6]);

  assign scale_issue = b_at[4] | (b_at[5] & b2[5]) | (b_at[9] & a2[9]) | (b_at[15] & a2[15] & b2[15])
                     | (b_at[22] & b2[22]) | (a_at[7] & a2[7]);
  assign keep_b0a0 = b_at[5];
  assign keep_b1a0 = b_at[6] & b2[6];
  assign keep_b0a1 = b_at[10] & a2[10];
  assign keep_b1a1 = b_at[16] & a2[16] & b2[16];
  assign keep_a1a0 = a_at[8] & a2[8];

  // CMU operands, by source
  logic operand_from_scale;
  logic operand_a_b0a0;
  logic operand_a_b1a0;
  logic operand_a_b1a1;
  logic operand_b_a1a0;
  logic operand_b_b0a0;
  logic operand_b_b0a1;
  logic operand_b_b1a0;
  logic operand_b_b1a1;

  assign operand_from_scale = (b_at[5] & a2[5]) | (b_at[10] & a2[10]) | (b_at[23] & b2[23]) | (a_at[8] & a2[8]);
  assign operand_a_b0a0 = b_at[9];
  assign operand_a_b1a0 = (b_at[11] & a2[11] & b2[11]) | (b_at[17] & b2[17]) | (b_at[22] & b2[22]);
  assign operand_a_b1a1 = (b_at[18] & a2[18] & b2[18]) | (b_at[24] & a2[24] & b2[24]);
  assign operand_b_a1a0 = (b_at[5] & a2[5]) | (b_at[11] & a2[11] & b2[11]);
  assign operand_b_b0a0 = b_at[9] | (b_at[17] & b2[17]);
  assign operand_b_b0a1 = b_at[18] & a2[18] & b2[18];
  assign operand_b_b1a0 = b_at[22] & b2[22];
  assign operand_b_b1a1 = b_at[24] & a2[24] & b2[24];
  assign operand_load = operand_from_scale | operand_a_b0a0 | operand_a_b1a0 | operand_a_b1a1;

  // CMU products and accumulator starts
  assign update_issue = (b_at[6] & a2[6]) | b_at[10] | (b_at[11] & a2[11]) | (b_at[12] & a2[12] & b2[12])
                      | (b_at[18] & b2[18]) | (b_at[19] & a2[19] & b2[19]) | (b_at[23] & b2[23])
                      | (b_at[24] & b2[24]) | (b_at[25] & a2[25] & b2[25]) | (a_at[9] & a2[9]);
  assign update_complex = (b_at[6] & a2[6]) | (b_at[12] & a2[12] & b2[12]) | (b_at[18] & b2[18])
                        | (b_at[19] & a2[19] & b2[19]);
  assign update_first = (b_at[6] & a2[6]) | b_at[10] | (b_at[12] & a2[12] & b2[12]) | (b_at[18] & b2[18])
                      | (b_at[23] & b2[23]) | (a_at[9] & a2[9]);

  assign start_from_c01 = b_at[6] & a2[6];
  assign start_from_d0 = b_at[10];
  assign start_from_c11 = b_at[12] & a2[12] & b2[12];
  assign start_from_x10 = b_at[16] & b2[16];
  assign start_from_held_d1 = b_at[23] & b2[23];
  assign start_from_d1 = a_at[9] & a2[9];
  assign start_load = start_from_c01 | start_from_d0 | start_from_c11 | start_from_x10 | start_from_held_d1
                    | start_from_d1;
  assign start_complex = start_from_c01 | start_from_c11 | start_from_x10;

  // CMU results
  assign update_to_scale = (b_at[8] & a2[8]) | (b_at[14] & a2[14] & b2[14]) | (b_at[21] & b2[21]);
  assign update_to_d0 = b_at[13];
  assign update_to_d1 = (b_at[27] & b2[27]) | (a_at[11] & a2[11]);
  assign load_d0_from_port = gram_valid & ~gram_slot.pass_b;
  assign load_d1_from_gram = b_at[15] & b2[15];

  assign rsqrt_issue = a_at[1] | (a_at[12] & a2[12]) | (b_at[14] & b2[14]);
  assign rsqrt_from_d1 = a_at[12];
  assign slot_out_load = a_at[11] | b_at[27];

  // gram entries, kept for the first 16 cycles
  logic signed [31:0] c00_re;
  logic signed [31:0] c00_im;
  logic signed [31:0] c10_re;
  logic signed [31:0] c10_im;
  logic signed [31:0] c01_re;
  logic signed [31:0] c01_im;
  logic signed [31:0] c11_re;
  logic signed [31:0] c11_im;
  logic signed [31:0] x10_re;
  logic signed [31:0] x10_im;
  logic [30:0]        diagonal_0;
  logic [30:0]        diagonal_1;
  logic               c00_clk;
  logic               c10_clk;
  logic               c01_clk;
  logic               c11_clk;
  logic               x10_clk;
  logic               d0_clk;
  logic               d1_clk;

  csi_clock_gate u_c00_gate (
    .clk         (clk),
    .enable      (load_c00 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (c00_clk)
  );

  csi_clock_gate u_c10_gate (
    .clk         (clk),
    .enable      (load_c10 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (c10_clk)
  );

  csi_clock_gate u_c01_gate (
    .clk         (clk),
    .enable      (load_c01 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (c01_clk)
  );

  csi_clock_gate u_c11_gate (
    .clk         (clk),
    .enable      (load_c11 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (c11_clk)
  );

  csi_clock_gate u_x10_gate (
    .clk         (clk),
    .enable      (load_x10 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (x10_clk)
  );

  csi_clock_gate u_d0_gate (
    .clk         (clk),
    .enable      (load_d0 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (d0_clk)
  );

  csi_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (load_d1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge c00_clk) begin
    if (load_c00) begin
      c00_re <= gram.c00_re;
      c00_im <= gram.c00_im;
    end
  end

  always_ff @(posedge c10_clk) begin
    if (load_c10) begin
      c10_re <= gram.c10_re;
      c10_im <= gram.c10_im;
    end
  end

  always_ff @(posedge c01_clk) begin
    if (load_c01) begin
      c01_re <= gram.c01_re;
      c01_im <= gram.c01_im;
    end
  end

  always_ff @(posedge c11_clk) begin
    if (load_c11) begin
      c11_re <= gram.c11_re;
      c11_im <= gram.c11_im;
    end
  end

  always_ff @(posedge x10_clk) begin
    if (load_x10) begin
      x10_re <= gram.x10_re;
      x10_im <= gram.x10_im;
    end
  end

  // the regularized diagonals from the Gram unit lie in [4, 2^31 - 1], so their sign bit is dropped
  always_ff @(posedge d0_clk) begin
    if (load_d0) begin
      diagonal_0 <= gram.d0[30:0];
    end
  end

  always_ff @(posedge d1_clk) begin
    if (load_d1) begin
      diagonal_1 <= gram.d1[30:0];
    end
  end

  // A-factor memory requests
  logic fac_request;
  logic fac_write;
  logic request_clk;
  logic write_data_clk;

  assign fac_request = read_word0 | read_word1 | write_word1 | write_word0;
  assign fac_write = write_word1 | write_word0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fac_chip_enable <= 1'b0;
    end else begin
      fac_chip_enable <= fac_request;
    end
  end

  csi_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (fac_request | core_rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  csi_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (fac_write | core_rst),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  logic [4:0] request_subband;

  assign request_subband = read_word0 ? gram_slot.subband : (read_word1 | write_word1) ? slot_early.subband
                         : slot_late.subband;

  always_ff @(posedge request_clk) begin
    if (fac_request) begin
      fac_write_enable <= fac_write;
      fac_address <= {request_subband, 1'b0, read_word1 | write_word1};
    end
  end

  // RSQ output and the stored reciprocals
  logic [15:0] rsqrt_mantissa;
  logic [3:0]  rsqrt_shift;
  logic [15:0] factor_y0;
  logic [3:0]  factor_k0;
  logic [15:0] factor_y1;
  logic [3:0]  factor_k1;
  logic        factor_y0_clk;
  logic        factor_y1_clk;

  csi_clock_gate u_factor_y0_gate (
    .clk         (clk),
    .enable      (load_factor_y0 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (factor_y0_clk)
  );

  csi_clock_gate u_factor_y1_gate (
    .clk         (clk),
    .enable      (load_factor_y1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (factor_y1_clk)
  );

  always_ff @(posedge factor_y0_clk) begin
    if (load_factor_y0) begin
      if (b_at[3]) begin
        factor_y0 <= fac_read_data[15:0];
        factor_k0 <= fac_read_data[19:16];
      end else begin
        factor_y0 <= rsqrt_mantissa;
        factor_k0 <= rsqrt_shift;
      end
    end
  end

  always_ff @(posedge factor_y1_clk) begin
    if (load_factor_y1) begin
      factor_y1 <= fac_read_data[35:20];
      factor_k1 <= fac_read_data[39:36];
    end
  end

  // L_A1A0, from memory in the B pass and from SCL in the A pass
  logic signed [23:0] scale_result_re;
  logic signed [23:0] scale_result_im;
  logic signed [23:0] l_a1a0_re;
  logic signed [23:0] l_a1a0_im;
  logic               l_a1a0_clk;

  csi_clock_gate u_l_a1a0_gate (
    .clk         (clk),
    .enable      (load_factor_l10 | keep_a1a0 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (l_a1a0_clk)
  );

  always_ff @(posedge l_a1a0_clk) begin
    if (load_factor_l10) begin
      l_a1a0_re <= fac_read_data[23:0];
      l_a1a0_im <= fac_read_data[47:24];
    end else if (keep_a1a0) begin
      l_a1a0_re <= scale_result_re;
      l_a1a0_im <= scale_result_im;
    end
  end

  // A-factor words: word 0 holds the reciprocals, word 1 holds L_A1A0
  always_ff @(posedge write_data_clk) begin
    if (write_word1) begin
      fac_write_data <= {16'd0, l_a1a0_im, l_a1a0_re};
    end else if (write_word0) begin
      if (a2[17]) begin
        fac_write_data <= {24'd0, rsqrt_shift, rsqrt_mantissa, factor_k0, factor_y0};
      end else begin
        fac_write_data <= {44'd0, factor_k0, factor_y0};
      end
    end
  end

  // SCL operands
  logic signed [31:0] scale_t_re;
  logic signed [31:0] scale_t_im;
  logic [15:0]        scale_y;
  logic [3:0]         scale_k;
  logic signed [31:0] update_t_re;
  logic signed [31:0] update_t_im;
  logic               scale_t_load;
  logic               scale_y_load;
  logic               scale_t_clk;
  logic               scale_y_clk;

  assign scale_t_load = scale_t_from_c00 | scale_t_from_c10 | scale_t_from_x10 | scale_t_from_update;
  assign scale_y_load = scale_y_from_memory | scale_y_from_y1 | scale_y_from_rsqrt;

  csi_clock_gate u_scale_t_gate (
    .clk         (clk),
    .enable      (scale_t_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (scale_t_clk)
  );

  csi_clock_gate u_scale_y_gate (
    .clk         (clk),
    .enable      (scale_y_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (scale_y_clk)
  );

  always_ff @(posedge scale_t_clk) begin
    if (scale_t_load) begin
      if (scale_t_from_c00) begin
        scale_t_re <= c00_re;
        scale_t_im <= c00_im;
      end else if (scale_t_from_c10) begin
        scale_t_re <= c10_re;
        scale_t_im <= c10_im;
      end else if (scale_t_from_x10) begin
        scale_t_re <= x10_re;
        scale_t_im <= x10_im;
      end else begin
        scale_t_re <= update_t_re;
        scale_t_im <= update_t_im;
      end
    end
  end

  always_ff @(posedge scale_y_clk) begin
    if (scale_y_load) begin
      if (scale_y_from_memory) begin
        scale_y <= fac_read_data[15:0];
        scale_k <= fac_read_data[19:16];
      end else if (scale_y_from_y1) begin
        scale_y <= factor_y1;
        scale_k <= factor_k1;
      end else begin
        scale_y <= rsqrt_mantissa;
        scale_k <= rsqrt_shift;
      end
    end
  end

  // SCL: L = sat24(rnd(t * y, 9 + k)), partial products on the two bytes of y
  logic signed [39:0] scale_round;
  logic signed [39:0] scale_re_low;
  logic signed [39:0] scale_re_high;
  logic signed [39:0] scale_im_low;
  logic signed [39:0] scale_im_high;
  logic [3:0]         scale_k_1;
  logic               scale_clk;

  assign scale_round = 40'sd1 <<< (6'd8 + 6'(scale_k));

  csi_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_issue | core_rst),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (scale_issue) begin
      scale_re_low <= scale_t_re * $signed({1'b0, scale_y[7:0]}) + scale_round;
      scale_re_high <= scale_t_re * $signed({1'b0, scale_y[15:8]});
      scale_im_low <= scale_t_im * $signed({1'b0, scale_y[7:0]}) + scale_round;
      scale_im_high <= scale_t_im * $signed({1'b0, scale_y[15:8]});
      scale_k_1 <= scale_k;
    end
  end

  function automatic logic signed [23:0] scale_narrow(input logic signed [39:0] low,
                                                      input logic signed [39:0] high,
                                                      input logic [3:0] shift);
    logic signed [47:0] sum;
    logic signed [47:0] shifted;
    sum = 48'(low) + (48'(high) <<< 8);
    shifted = sum >>> (6'd9 + 6'(shift));
    if (shifted > 48'sd8388607) begin
      scale_narrow = 24'sd8388607;
    end else if (shifted < -48'sd8388608) begin
      scale_narrow = -24'sd8388608;
    end else begin
      scale_narrow = shifted[23:0];
    end
  endfunction

  assign scale_result_re = scale_narrow(scale_re_low, scale_re_high, scale_k_1);
  assign scale_result_im = scale_narrow(scale_im_low, scale_im_high, scale_k_1);

  // stored factor entries of the B rows
  logic signed [23:0] l_b0a0_re;
  logic signed [23:0] l_b0a0_im;
  logic signed [23:0] l_b1a0_re;
  logic signed [23:0] l_b1a0_im;
  logic signed [23:0] l_b0a1_re;
  logic signed [23:0] l_b0a1_im;
  logic signed [23:0] l_b1a1_re;
  logic signed [23:0] l_b1a1_im;
  logic               l_b0a0_clk;
  logic               l_b1a0_clk;
  logic               l_b0a1_clk;
  logic               l_b1a1_clk;

  csi_clock_gate u_l_b0a0_gate (
    .clk         (clk),
    .enable      (keep_b0a0 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (l_b0a0_clk)
  );

  csi_clock_gate u_l_b1a0_gate (
    .clk         (clk),
    .enable      (keep_b1a0 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (l_b1a0_clk)
  );

  csi_clock_gate u_l_b0a1_gate (
    .clk         (clk),
    .enable      (keep_b0a1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (l_b0a1_clk)
  );

  csi_clock_gate u_l_b1a1_gate (
    .clk         (clk),
    .enable      (keep_b1a1 | core_rst),
    .test_enable (scan_en),
    .gated_clk   (l_b1a1_clk)
  );

  always_ff @(posedge l_b0a0_clk) begin
    if (keep_b0a0) begin
      l_b0a0_re <= scale_result_re;
      l_b0a0_im <= scale_result_im;
    end
  end

  always_ff @(posedge l_b1a0_clk) begin
    if (keep_b1a0) begin
      l_b1a0_re <= scale_result_re;
      l_b1a0_im <= scale_result_im;
    end
  end

  always_ff @(posedge l_b0a1_clk) begin
    if (keep_b0a1) begin
      l_b0a1_re <= scale_result_re;
      l_b0a1_im <= scale_result_im;
    end
  end

  always_ff @(posedge l_b1a1_clk) begin
    if (keep_b1a1) begin
      l_b1a1_re <= scale_result_re;
      l_b1a1_im <= scale_result_im;
    end
  end

  // CMU operands a and b of the product a * conj(b)
  logic signed [23:0] operand_a_re;
  logic signed [23:0] operand_a_im;
  logic signed [23:0] operand_b_re;
  logic signed [23:0] operand_b_im;
  logic               operand_clk;

  csi_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (operand_load) begin
      if (operand_from_scale) begin
        operand_a_re <= scale_result_re;
        operand_a_im <= scale_result_im;
      end else if (operand_a_b0a0) begin
        operand_a_re <= l_b0a0_re;
        operand_a_im <= l_b0a0_im;
      end else if (operand_a_b1a0) begin
        operand_a_re <= l_b1a0_re;
        operand_a_im <= l_b1a0_im;
      end else begin
        operand_a_re <= l_b1a1_re;
        operand_a_im <= l_b1a1_im;
      end
      if (operand_b_a1a0) begin
        operand_b_re <= l_a1a0_re;
        operand_b_im <= l_a1a0_im;
      end else if (operand_b_b0a0) begin
        operand_b_re <= l_b0a0_re;
        operand_b_im <= l_b0a0_im;
      end else if (operand_b_b0a1) begin
        operand_b_re <= l_b0a1_re;
        operand_b_im <= l_b0a1_im;
      end else if (operand_b_b1a0) begin
        operand_b_re <= l_b1a0_re;
        operand_b_im <= l_b1a0_im;
      end else if (operand_b_b1a1) begin
        operand_b_re <= l_b1a1_re;
        operand_b_im <= l_b1a1_im;
      end else begin
        operand_b_re <= scale_result_re;
        operand_b_im <= scale_result_im;
      end
    end
  end

  // CMU products, b split into an unsigned low and a signed high half of 12 bits
  logic signed [35:0] product_rr_low;
  logic signed [35:0] product_rr_high;
  logic signed [35:0] product_ii_low;
  logic signed [35:0] product_ii_high;
  logic signed [35:0] product_ir_low;
  logic signed [35:0] product_ir_high;
  logic signed [35:0] product_ri_low;
  logic signed [35:0] product_ri_high;
  logic               product_re_clk;
  logic               product_im_clk;

  csi_clock_gate u_product_re_gate (
    .clk         (clk),
    .enable      (update_issue | core_rst),
    .test_enable (scan_en),
    .gated_clk   (product_re_clk)
  );

  csi_clock_gate u_product_im_gate (
    .clk         (clk),
    .enable      (update_complex | core_rst),
    .test_enable (scan_en),
    .gated_clk   (product_im_clk)
  );

  always_ff @(posedge product_re_clk) begin
    if (update_issue) begin
      product_rr_low <= operand_a_re * $signed({1'b0, operand_b_re[11:0]});
      product_rr_high <= operand_a_re * $signed(operand_b_re[23:12]);
      product_ii_low <= operand_a_im * $signed({1'b0, operand_b_im[11:0]});
      product_ii_high <= operand_a_im * $signed(operand_b_im[23:12]);
    end
  end

  always_ff @(posedge product_im_clk) begin
    if (update_complex) begin
      product_ir_low <= operand_a_im * $signed({1'b0, operand_b_re[11:0]});
      product_ir_high <= operand_a_im * $signed(operand_b_re[23:12]);
      product_ri_low <= operand_a_re * $signed({1'b0, operand_b_im[11:0]});
      product_ri_high <= operand_a_re * $signed(operand_b_im[23:12]);
    end
  end

  // CMU accumulator start R, taken in the cycle of the first product
  logic signed [31:0] start_re;
  logic signed [31:0] start_im;
  logic               start_re_clk;
  logic               start_im_clk;

  csi_clock_gate u_start_re_gate (
    .clk         (clk),
    .enable      (start_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (start_re_clk)
  );

  csi_clock_gate u_start_im_gate (
    .clk         (clk),
    .enable      (start_complex | core_rst),
    .test_enable (scan_en),
    .gated_clk   (start_im_clk)
  );

  always_ff @(posedge start_re_clk) begin
    if (start_load) begin
      if (start_from_c01) begin
        start_re <= c01_re;
      end else if (start_from_c11) begin
        start_re <= c11_re;
      end else if (start_from_x10) begin
        start_re <= x10_re;
      end else if (start_from_d0) begin
        start_re <= {1'b0, diagonal_0};
      end else if (start_from_held_d1) begin
        start_re <= {1'b0, tri_d1};
      end else begin
        start_re <= {1'b0, diagonal_1};
      end
    end
  end

  always_ff @(posedge start_im_clk) begin
    if (start_complex) begin
      if (start_from_c01) begin
        start_im <= c01_im;
      end else if (start_from_c11) begin
        start_im <= c11_im;
      end else begin
        start_im <= x10_im;
      end
    end
  end

  // CMU accumulator: (R << 12) + 2047 less the exact products, so that one arithmetic shift
  // gives R - rnd(sum, 12)
  logic               accumulate;
  logic               accumulate_complex;
  logic               accumulate_first;
  logic signed [51:0] accumulator_re;
  logic signed [51:0] accumulator_im;
  logic signed [51:0] sum_re;
  logic signed [51:0] sum_im;
  logic signed [51:0] base_re;
  logic signed [51:0] base_im;
  logic               accumulator_re_clk;
  logic               accumulator_im_clk;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      accumulate <= 1'b0;
      accumulate_complex <= 1'b0;
      accumulate_first <= 1'b0;
    end else begin
      accumulate <= update_issue;
      accumulate_complex <= update_complex;
      accumulate_first <= update_first;
    end
  end

  csi_clock_gate u_accumulator_re_gate (
    .clk         (clk),
    .enable      (accumulate | core_rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_re_clk)
  );

  csi_clock_gate u_accumulator_im_gate (
    .clk         (clk),
    .enable      (accumulate_complex | core_rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_im_clk)
  );

  assign sum_re = 52'(product_rr_low) + 52'(product_ii_low) + ((52'(product_rr_high) + 52'(product_ii_high)) <<< 12);
  assign sum_im = 52'(product_ir_low) - 52'(product_ri_low) + ((52'(product_ir_high) - 52'(product_ri_high)) <<< 12);
  assign base_re = accumulate_first ? (52'(start_re) <<< 12) + 52'sd2047 : accumulator_re;
  assign base_im = accumulate_first ? (52'(start_im) <<< 12) + 52'sd2047 : accumulator_im;

  always_ff @(posedge accumulator_re_clk) begin
    if (accumulate) begin
      accumulator_re <= base_re - sum_re;
    end
  end

  always_ff @(posedge accumulator_im_clk) begin
    if (accumulate_complex) begin
      accumulator_im <= base_im - sum_im;
    end
  end

  // CMU results
  function automatic logic signed [31:0] saturate_32(input logic signed [51:0] value);
    logic signed [51:0] shifted;
    shifted = value >>> 12;
    if (shifted > 52'sd2147483647) begin
      saturate_32 = 32'sd2147483647;
    end else if (shifted < -52'sd2147483648) begin
      saturate_32 = -32'sd2147483648;
    end else begin
      saturate_32 = shifted[31:0];
    end
  endfunction

  function automatic logic [30:0] clamp_d2(input logic signed [51:0] value);
    logic signed [51:0] shifted;
    shifted = value >>> 12;
    if (shifted < 52'sd1) begin
      clamp_d2 = 31'd1;
    end else if (shifted > 52'sd2147483647) begin
      clamp_d2 = 31'h7fffffff;
    end else begin
      clamp_d2 = shifted[30:0];
    end
  endfunction

  logic [30:0] update_d2;

  assign update_t_re = saturate_32(accumulator_re);
  assign update_t_im = saturate_32(accumulator_im);
  assign update_d2 = clamp_d2(accumulator_re);

  // squared diagonals, also the tri outputs
  logic tri_d0_load;
  logic tri_d1_load;
  logic tri_d0_clk;
  logic tri_d1_clk;

  assign tri_d0_load = load_d0_from_port | update_to_d0;
  assign tri_d1_load = load_d1_from_gram | update_to_d1;

  csi_clock_gate u_tri_d0_gate (
    .clk         (clk),
    .enable      (tri_d0_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (tri_d0_clk)
  );

  csi_clock_gate u_tri_d1_gate (
    .clk         (clk),
    .enable      (tri_d1_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (tri_d1_clk)
  );

  always_ff @(posedge tri_d0_clk) begin
    if (load_d0_from_port) begin
      tri_d0 <= gram.d0[30:0];
    end else if (update_to_d0) begin
      tri_d0 <= update_d2;
    end
  end

  // in the B pass tri_d1 first holds d1 from cycle 15 to cycle 23, past the life of diagonal_1
  always_ff @(posedge tri_d1_clk) begin
    if (load_d1_from_gram) begin
      tri_d1 <= diagonal_1;
    end else if (update_to_d1) begin
      tri_d1 <= update_d2;
    end
  end

  // RSQ, whose results are taken at the cycles of the program
  csi_rsqrt u_rsqrt (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .in_valid     (rsqrt_issue),
    .in_value     (rsqrt_from_d1 ? tri_d1 : tri_d0),
    .out_valid    (),
    .out_mantissa (rsqrt_mantissa),
    .out_shift    (rsqrt_shift)
  );

  // outputs
  logic tri_slot_clk;

  csi_clock_gate u_tri_slot_gate (
    .clk         (clk),
    .enable      (slot_out_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (tri_slot_clk)
  );

  always_ff @(posedge tri_slot_clk) begin
    if (a_at[11]) begin
      tri_slot <= slot_early;
    end else if (b_at[27]) begin
      tri_slot <= slot_late;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tri_valid <= 1'b0;
    end else begin
      tri_valid <= slot_out_load;
    end
  end

endmodule
