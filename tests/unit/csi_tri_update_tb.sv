module csi_tri_update_tb;
  import csi_pkg::*;

  localparam int WORDS = 10;
  localparam int MAX_SLOTS = 4096;
  localparam int A_LATENCY = 12;
  localparam int B_LATENCY = 28;

  logic        clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        gram_valid = 1'b0;
  slot_t       gram_slot = '0;
  gram_t       gram = '0;
  logic        fac_chip_enable;
  logic        fac_write_enable;
  logic [6:0]  fac_address;
  logic [63:0] fac_write_data;
  logic [63:0] fac_read_data = '0;
  logic        tri_valid;
  slot_t       tri_slot;
  logic [30:0] tri_d0;
  logic [30:0] tri_d1;
  logic        idle;

  logic [63:0] vectors [MAX_SLOTS * WORDS];
  int          slot_count;

  // expected outputs in order, and expected factor writes by address
  int          expected_index [$];
  int          issue_cycle [$];
  logic [63:0] expected_write [128];
  logic        write_pending [128];
  int          cycle = 0;
  int          errors = 0;
  int          outputs = 0;
  int          writes = 0;

  csi_tri_update dut (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (1'b0),
    .gram_valid       (gram_valid),
    .gram_slot        (gram_slot),
    .gram             (gram),
    .fac_chip_enable  (fac_chip_enable),
    .fac_write_enable (fac_write_enable),
    .fac_address      (fac_address),
    .fac_write_data   (fac_write_data),
    .fac_read_data    (fac_read_data),
    .tri_valid        (tri_valid),
    .tri_slot         (tri_slot),
    .tri_d0           (tri_d0),
    .tri_d1           (tri_d1),
    .idle             (idle)
  );

  always #5 clk = ~clk;

  // a bench that stops making progress fails
  initial begin
    #20000000;
    $fatal(1, "csi_tri_update_tb FAIL: time-out");
  end

  // A-factor macro behind its wrapper: data two cycles after the request, undefined otherwise
  logic [63:0] factor_memory [128];
  logic        read_pending = 1'b0;
  logic [6:0]  read_address;

  always @(posedge clk) begin
    read_pending <= fac_chip_enable & ~fac_write_enable;
    read_address <= fac_address;
    if (read_pending) begin
      fac_read_data <= factor_memory[read_address];
    end else begin
      fac_read_data <= {$urandom, $urandom};
    end
    if (fac_chip_enable & fac_write_enable) begin
      factor_memory[fac_address] <= fac_write_data;
      writes++;
      if (!write_pending[fac_address]) begin
        $display("ERROR cycle %0d: unexpected write of %h to address %0d", cycle, fac_write_data, fac_address);
        errors++;
      end else if (fac_write_data !== expected_write[fac_address]) begin
        $display("ERROR cycle %0d: address %0d written %h, expected %h", cycle, fac_address, fac_write_data,
                 expected_write[fac_address]);
        errors++;
      end
      write_pending[fac_address] <= 1'b0;
    end
  end

  // outputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tri_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR cycle %0d: tri_valid without a slot", cycle);
        errors++;
      end else begin
        int          index;
        logic [63:0] control;
        logic [63:0] d2;
        int          latency;
        index = expected_index.pop_front();
        control = vectors[index * WORDS];
        d2 = vectors[index * WORDS + 7];
        latency = control[39] ? B_LATENCY : A_LATENCY;
        if (tri_slot !== control[39:0] || tri_d0 !== d2[62:32] || (control[62] && tri_d1 !== d2[30:0])
            || cycle - issue_cycle[0] != latency) begin
          $display("ERROR cycle %0d slot %0d: d0 %0d d1 %0d after %0d cycles, expected d0 %0d d1 %0d%s",
                   cycle, index, tri_d0, tri_d1, cycle - issue_cycle[0], d2[62:32],
                   control[62] ? d2[30:0] : 31'd0, tri_slot !== control[39:0] ? ", slot differs" : "");
          errors++;
        end
        void'(issue_cycle.pop_front());
        outputs++;
      end
    end
  end

  // reciprocal square roots per slot
  // One is issued for each column whose reciprocal a later column uses (A0 and A1 of an A pass, B0 of
  // a rank-2 B pass) and none for the last column of B.
  int rsqrt_issues [MAX_SLOTS];
  int factor_reads [MAX_SLOTS];
  int slots_in = 0;
  int slot_cycle = 0;
  int rsqrt_expected [2][2];
  int rsqrt_counted [2][2];
  int rsqrt_slots [2][2];

  always @(posedge clk) begin
    if (dut.u_rsqrt.in_valid) begin
      if (slots_in == 0 || cycle - slot_cycle > 15) begin
        $display("ERROR cycle %0d: reciprocal square root issued outside a slot", cycle);
        errors++;
      end else begin
        rsqrt_issues[slots_in - 1]++;
      end
    end
    // word 0 is read in the cycle that takes the slot
    if (fac_chip_enable && !fac_write_enable) begin
      if (slots_in == 0 && !gram_valid) begin
        $display("ERROR cycle %0d: A-factor read before the first slot", cycle);
        errors++;
      end else begin
        factor_reads[gram_valid ? slots_in : slots_in - 1]++;
      end
    end
    if (gram_valid) begin
      slots_in <= slots_in + 1;
      slot_cycle <= cycle;
    end
  end

  task automatic check_rsqrt_issues();
    int wrong_slots = 0;
    for (int index = 0; index < slot_count; index++) begin
      logic [63:0] control;
      logic        pass_b;
      logic        rank2;
      int          expected;
      control = vectors[index * WORDS];
      pass_b = control[39];
      rank2 = control[31];
      expected = pass_b ? int'(rank2) : 1 + int'(rank2);
      rsqrt_expected[pass_b][rank2] += expected;
      rsqrt_counted[pass_b][rank2] += rsqrt_issues[index];
      rsqrt_slots[pass_b][rank2]++;
      // a B pass reads word 0 of A's factor, and word 1 when A is at rank 2; an A pass only writes
      if (factor_reads[index] != (pass_b ? 1 + int'(control[20]) : 0)) begin
        if (wrong_slots < 4) begin
          $display("ERROR slot %0d (pass_b %0d, A rank2 %0d): %0d A-factor reads", index, pass_b, control[20],
                   factor_reads[index]);
        end
        wrong_slots++;
        errors++;
      end
      if (rsqrt_issues[index] != expected) begin
        if (wrong_slots < 4) begin
          $display("ERROR slot %0d (pass_b %0d, rank2 %0d): %0d reciprocal square roots, expected %0d", index,
                   pass_b, rank2, rsqrt_issues[index], expected);
        end
        wrong_slots++;
        errors++;
      end
    end
    if (wrong_slots != 0) begin
      $display("ERROR: %0d slots with a wrong number of reciprocal square roots or A-factor reads", wrong_slots);
    end
    for (int pass_b = 0; pass_b < 2; pass_b++) begin
      for (int rank2 = 0; rank2 < 2; rank2++) begin
        $display("%s pass rank %0d: %0d slots, %0d reciprocal square roots, expected %0d", pass_b ? "B" : "A",
                 rank2 + 1, rsqrt_slots[pass_b][rank2], rsqrt_counted[pass_b][rank2],
                 rsqrt_expected[pass_b][rank2]);
        if (rsqrt_slots[pass_b][rank2] == 0) begin
          $display("ERROR: no slot of this kind in the vectors");
          errors++;
        end
      end
    end
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (!idle || expected_index.size() != 0) begin
      @(negedge clk);
    end
  endtask

  initial begin
    for (int word = 0; word < MAX_SLOTS * WORDS; word++) begin
      vectors[word] = '1;
    end
    $readmemh("tests/cases/unit/tri_vectors.hex", vectors);
    slot_count = 0;
    while (slot_count < MAX_SLOTS && vectors[slot_count * WORDS] !== '1) begin
      slot_count++;
    end
    for (int address = 0; address < 128; address++) begin
      write_pending[address] = 1'b0;
      factor_memory[address] = {$urandom, $urandom};
    end

    // inputs change at the falling edge, away from the gated clocks
    repeat (3) @(negedge clk);
    core_rst <= 1'b0;
    @(negedge clk);
    for (int index = 0; index < slot_count; index++) begin
      logic [63:0] control;
      control = vectors[index * WORDS];
      if (control[63]) begin
        wait_idle();
        repeat ($urandom_range(3)) @(negedge clk);
      end
      repeat (16 * int'(control[58:56])) @(negedge clk);
      gram_valid <= 1'b1;
      gram_slot <= control[39:0];
      for (int word = 0; word < 6; word++) begin
        gram[383 - 64 * word -: 64] <= vectors[index * WORDS + 1 + word];
      end
      if (!control[39]) begin
        expected_write[{control[37:33], 2'd0}] = vectors[index * WORDS + 8];
        write_pending[{control[37:33], 2'd0}] = 1'b1;
        if (control[61]) begin
          expected_write[{control[37:33], 2'd1}] = vectors[index * WORDS + 9];
          write_pending[{control[37:33], 2'd1}] = 1'b1;
        end
      end
      expected_index.push_back(index);
      issue_cycle.push_back(cycle);
      @(negedge clk);
      gram_valid <= 1'b0;
      gram_slot <= slot_t'({$urandom, $urandom});
      gram <= gram_t'({12{$urandom}});
      repeat (15) @(negedge clk);
    end
    wait_idle();
    repeat (4) @(negedge clk);
    for (int address = 0; address < 128; address++) begin
      if (write_pending[address]) begin
        $display("ERROR: address %0d was never written", address);
        errors++;
      end
    end
    check_rsqrt_issues();
    if (errors != 0 || outputs != slot_count) begin
      $fatal(1, "csi_tri_update_tb FAIL: %0d errors, %0d of %0d slots out", errors, outputs, slot_count);
    end
    $display("csi_tri_update_tb PASS: %0d slots, %0d factor writes", outputs, writes);
    $finish;
  end

endmodule
