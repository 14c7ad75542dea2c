module csi_report_tx
  import csi_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,

  input  logic              rpt_load,
  input  logic [63:0]       rpt_header,
  input  rank_entry_t [3:0] rpt_list,
  output logic              rpt_full,

  output logic [63:0]       m_rpt_tdata,
  output logic              m_rpt_tlast,
  output logic              m_rpt_tvalid,
  input  logic              m_rpt_tready,

  output logic              report_sent_event,
  output logic [15:0]       report_count
);

  logic              buffer_clk;
  logic              beat_clk;
  logic              count_clk;
  logic [9:0]        header_fields_q;
  rank_entry_t [3:0] entries_q;
  logic              full_q;
  logic [2:0]        beat_index_q;
  logic              tvalid_q;
  logic              tlast_q;
  logic [63:0]       tdata_q;
  logic              output_free;
  logic              load_beat;
  logic              last_taken;
  logic [63:0]       beat;
  logic              sent_q;
  logic              sent_first_q;
  logic [15:0]       count_q;

  // report buffer
  csi_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (rpt_load | core_rst),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  // Only the header's variable fields are kept: the code is a constant, the report number is
  // filled in here, and bits 37:0 are zero.
  always_ff @(posedge buffer_clk) begin
    header_fields_q <= rpt_header[47:38];
    entries_q <= rpt_list;
  end

  // beat sequence
  assign output_free = ~tvalid_q | m_rpt_tready;
  assign load_beat = full_q & output_free & (beat_index_q != 3'd5);
  assign last_taken = tvalid_q & tlast_q & m_rpt_tready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      full_q <= 1'b0;
      beat_index_q <= 3'd0;
      tvalid_q <= 1'b0;
    end else begin
      if (rpt_load) begin
        full_q <= 1'b1;
        beat_index_q <= 3'd0;
      end else begin
        if (last_taken) begin
          full_q <= 1'b0;
        end
        if (load_beat) begin
          beat_index_q <= beat_index_q + 3'd1;
        end
      end
      if (load_beat) begin
        tvalid_q <= 1'b1;
      end else if (m_rpt_tready) begin
        tvalid_q <= 1'b0;
      end
    end
  end

  // beat contents, invalid entries as zero
  function automatic logic [63:0] entry_beat(input rank_entry_t entry);
    if (entry.valid) begin
      entry_beat = {1'b1, entry.a_code, entry.b_code, 21'h0, entry.score};
    end else begin
      entry_beat = 64'h0;
    end
  endfunction

  always_comb begin
    case (beat_index_q)
      3'd0: beat = {REPORT_HEADER, count_q[7:0], header_fields_q, 38'h0};
      3'd1: beat = entry_beat(entries_q[0]);
      3'd2: beat = entry_beat(entries_q[1]);
      3'd3: beat = entry_beat(entries_q[2]);
      default: beat = entry_beat(entries_q[3]);
    endcase
  end

  // output register
  csi_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (load_beat | core_rst),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    tdata_q <= beat;
    if (core_rst) begin
      tlast_q <= 1'b0;
    end else begin
      tlast_q <= beat_index_q == 3'd4;
    end
  end

  // sent event, held two cycles for the register clock
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sent_q <= 1'b0;
      sent_first_q <= 1'b0;
    end else begin
      sent_q <= last_taken | sent_first_q;
      sent_first_q <= last_taken;
    end
  end

  csi_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (last_taken | core_rst),
    .test_enable(scan_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      count_q <= 16'h0000;
    end else begin
      count_q <= count_q + 16'h0001;
    end
  end

  assign rpt_full = full_q;
  assign m_rpt_tdata = tdata_q;
  assign m_rpt_tlast = tlast_q;
  assign m_rpt_tvalid = tvalid_q & ~core_rst;
  assign report_sent_event = sent_q;
  assign report_count = count_q;

endmodule
