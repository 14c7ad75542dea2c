module csi_gram_tb;
  import csi_pkg::*;

  localparam int WORDS = 12;
  localparam int MAX_SLOTS = 4096;
  localparam int LATENCY = 12;

  logic         clk = 1'b0;
  logic         core_rst = 1'b1;
  logic [23:0]  search_noise = '0;
  logic         proj_valid = 1'b0;
  slot_t        proj_slot = '0;
  logic [255:0] proj_g = '0;
  logic         col_chip_enable;
  logic         col_write_enable;
  logic [6:0]   col_address;
  logic [63:0]  col_write_data;
  logic [63:0]  col_read_data = '0;
  logic         gram_valid;
  slot_t        gram_slot;
  gram_t        gram;
  logic         idle;

  logic [63:0] vectors [MAX_SLOTS * WORDS];
  int          slot_count;
  int          expected_index [$];
  int          issue_cycle [$];
  logic [63:0] expected_write [128];
  logic        write_pending [128];
  int          cycle = 0;
  int          errors = 0;
  int          outputs = 0;
  int          writes = 0;

  csi_gram dut (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (1'b0),
    .search_noise     (search_noise),
    .proj_valid       (proj_valid),
    .proj_slot        (proj_slot),
    .proj_g           (proj_g),
    .col_chip_enable  (col_chip_enable),
    .col_write_enable (col_write_enable),
    .col_address      (col_address),
    .col_write_data   (col_write_data),
    .col_read_data    (col_read_data),
    .gram_valid       (gram_valid),
    .gram_slot        (gram_slot),
    .gram             (gram),
    .idle             (idle)
  );

  always #5 clk = ~clk;

  // a bench that stops making progress fails
  initial begin
    #20000000;
    $fatal(1, "csi_gram_tb FAIL: time-out");
  end

  // A-column macro behind its wrapper: data two cycles after the request, undefined otherwise
  logic [63:0] column_memory [128];
  logic        read_pending = 1'b0;
  logic [6:0]  read_address;

  always @(posedge clk) begin
    read_pending <= col_chip_enable & ~col_write_enable;
    read_address <= col_address;
    if (read_pending) begin
      col_read_data <= column_memory[read_address];
    end else begin
      col_read_data <= {$urandom, $urandom};
    end
    if (col_chip_enable & col_write_enable) begin
      column_memory[col_address] <= col_write_data;
      writes++;
      if (!write_pending[col_address]) begin
        $display("ERROR cycle %0d: unexpected write of %h to address %0d", cycle, col_write_data, col_address);
        errors++;
      end else if (col_write_data !== expected_write[col_address]) begin
        $display("ERROR cycle %0d: address %0d written %h, expected %h", cycle, col_address, col_write_data,
                 expected_write[col_address]);
        errors++;
      end
      write_pending[col_address] <= 1'b0;
    end
  end

  // entries that the slot defines: d0, d1, x10, c00, c01, c10, c11
  function automatic logic [6:0] defined_entries(logic [63:0] control);
    logic pass_b;
    logic rank2;
    logic a_rank2;
    pass_b = control[39];
    rank2 = control[31];
    a_rank2 = control[20];
    return {1'b1, rank2, rank2, pass_b, pass_b & a_rank2, pass_b & rank2, pass_b & a_rank2 & rank2};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (gram_valid) begin
      if (expected_index.size() == 0) begin
        $display("ERROR cycle %0d: gram_valid without a slot", cycle);
        errors++;
      end else begin
        int          index;
        logic [63:0] control;
        logic [6:0]  defined;
        logic [383:0] expected;
        logic        wrong;
        index = expected_index.pop_front();
        control = vectors[index * WORDS];
        defined = defined_entries(control);
        for (int word = 0; word < 6; word++) begin
          expected[383 - 64 * word -: 64] = vectors[index * WORDS + 6 + word];
        end
        wrong = gram_slot !== control[39:0] || cycle - issue_cycle[0] != LATENCY;
        wrong |= defined[6] && gram.d0 !== expected[383:352];
        wrong |= defined[5] && gram.d1 !== expected[351:320];
        wrong |= defined[4] && {gram.x10_re, gram.x10_im} !== expected[319:256];
        wrong |= defined[3] && {gram.c00_re, gram.c00_im} !== expected[255:192];
        wrong |= defined[2] && {gram.c01_re, gram.c01_im} !== expected[191:128];
        wrong |= defined[1] && {gram.c10_re, gram.c10_im} !== expected[127:64];
        wrong |= defined[0] && {gram.c11_re, gram.c11_im} !== expected[63:0];
        if (wrong) begin
          $display("ERROR cycle %0d slot %0d (entries %b) after %0d cycles:\n  got      %h\n  expected %h",
                   cycle, index, defined, cycle - issue_cycle[0], gram, expected);
          errors++;
        end
        void'(issue_cycle.pop_front());
        outputs++;
      end
    end
  end

  // activity per slot
  // Each entry register must be clocked once in a slot that forms the entry and never otherwise, and
  // each pair must load operands only in the two cycles of each entry that it forms. The slot count
  // moves at the falling edge before proj_valid is taken, because a gated edge at the rising edge
  // that takes proj_valid belongs to the new slot.
  int entry_clocks [MAX_SLOTS][7];
  int operand_loads [MAX_SLOTS][2];
  int slots_in = 0;
  int stray_clocks = 0;

  task automatic count_clock(input bit operand, input int index);
    if (!core_rst) begin
      if (slots_in == 0) begin
        stray_clocks++;
      end else if (operand) begin
        operand_loads[slots_in - 1][index]++;
      end else begin
        entry_clocks[slots_in - 1][index]++;
      end
    end
  endtask

  always @(posedge dut.d0_clk) count_clock(1'b0, 6);
  always @(posedge dut.d1_clk) count_clock(1'b0, 5);
  always @(posedge dut.x10_clk) count_clock(1'b0, 4);
  always @(posedge dut.c00_clk) count_clock(1'b0, 3);
  always @(posedge dut.c01_clk) count_clock(1'b0, 2);
  always @(posedge dut.c10_clk) count_clock(1'b0, 1);
  always @(posedge dut.c11_clk) count_clock(1'b0, 0);
  always @(posedge dut.g_pair[0].operand_clk) count_clock(1'b1, 0);
  always @(posedge dut.g_pair[1].operand_clk) count_clock(1'b1, 1);

  task automatic check_activity();
    string kinds [6] = '{"A pass rank 1", "A pass rank 2", "B pass, A rank 1, B rank 1",
                         "B pass, A rank 1, B rank 2", "B pass, A rank 2, B rank 1",
                         "B pass, A rank 2, B rank 2"};
    int kind_slots [6];
    int kind_x10 [6];
    int kind_layer1 [6];
    int wrong_slots = 0;
    for (int index = 0; index < slot_count; index++) begin
      logic [63:0] control;
      logic [6:0]  defined;
      int          kind;
      int          expected_x;
      int          expected_y;
      logic        wrong;
      control = vectors[index * WORDS];
      defined = defined_entries(control);
      kind = control[39] ? 2 + 2 * int'(control[20]) + int'(control[31]) : int'(control[31]);
      expected_x = 2 * (int'(defined[6]) + int'(defined[4]) + int'(defined[3]) + int'(defined[2]));
      expected_y = 2 * (int'(defined[5]) + int'(defined[1]) + int'(defined[0]));
      wrong = operand_loads[index][0] != expected_x || operand_loads[index][1] != expected_y;
      for (int entry = 0; entry < 7; entry++) begin
        wrong |= entry_clocks[index][entry] != int'(defined[entry]);
      end
      kind_slots[kind]++;
      kind_x10[kind] += entry_clocks[index][4];
      kind_layer1[kind] += operand_loads[index][1];
      if (wrong) begin
        if (wrong_slots < 4) begin
          $display("ERROR slot %0d (entries %b): entry clocks %0d %0d %0d %0d %0d %0d %0d, loads %0d %0d, expected %0d %0d",
                   index, defined, entry_clocks[index][6], entry_clocks[index][5], entry_clocks[index][4],
                   entry_clocks[index][3], entry_clocks[index][2], entry_clocks[index][1], entry_clocks[index][0],
                   operand_loads[index][0], operand_loads[index][1], expected_x, expected_y);
        end
        wrong_slots++;
        errors++;
      end
    end
    if (wrong_slots != 0) begin
      $display("ERROR: %0d slots with wrong entry clocks or operand loads", wrong_slots);
    end
    if (stray_clocks != 0) begin
      $display("ERROR: %0d entry clocks or operand loads before the first slot", stray_clocks);
      errors++;
    end
    for (int kind = 0; kind < 6; kind++) begin
      $display("%s: %0d slots, %0d x10 clocks, %0d layer-1 operand loads of pair Y", kinds[kind], kind_slots[kind],
               kind_x10[kind], kind_layer1[kind]);
      if (kind_slots[kind] == 0) begin
        $display("ERROR: no slot of this kind in the vectors");
        errors++;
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
    $readmemh("tests/cases/unit/gram_vectors.hex", vectors);
    slot_count = 0;
    while (slot_count < MAX_SLOTS && vectors[slot_count * WORDS] !== '1) begin
      slot_count++;
    end
    for (int address = 0; address < 128; address++) begin
      write_pending[address] = 1'b0;
      column_memory[address] = {$urandom, $urandom};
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
      search_noise <= vectors[index * WORDS + 1][23:0];
      proj_valid <= 1'b1;
      proj_slot <= control[39:0];
      slots_in = index + 1;
      for (int word = 0; word < 4; word++) begin
        proj_g[64 * word +: 64] <= vectors[index * WORDS + 2 + word];
      end
      if (!control[39]) begin
        for (int word = 0; word < (control[31] ? 4 : 2); word++) begin
          expected_write[{control[37:33], 2'(word)}] = vectors[index * WORDS + 2 + word];
          write_pending[{control[37:33], 2'(word)}] = 1'b1;
        end
      end
      expected_index.push_back(index);
      issue_cycle.push_back(cycle);
      @(negedge clk);
      proj_valid <= 1'b0;
      proj_slot <= slot_t'({$urandom, $urandom});
      proj_g <= {8{$urandom}};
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
    check_activity();
    if (errors != 0 || outputs != slot_count) begin
      $fatal(1, "csi_gram_tb FAIL: %0d errors, %0d of %0d slots out", errors, outputs, slot_count);
    end
    $display("csi_gram_tb PASS: %0d slots, %0d column writes", outputs, writes);
    $finish;
  end

endmodule
