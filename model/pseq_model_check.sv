module pseq_model_check;
  import pseq_model::*;

  pseq_stream stream;
  pseq_chip_model model;
  int errors = 0;

  function void expect_equal(string what, logic [63:0] got, logic [63:0] expected);
    if (got !== expected) begin
      errors++;
      $display("MODEL CHECK FAIL %s: got %h, expected %h", what, got, expected);
    end
  endfunction

  function void write(logic [7:0] address, logic [31:0] data);
    bit started;
    model.write(address, data, started);
  endfunction

  function void fresh_model();
    stream = new();
    model = new(stream);
  endfunction

  // four parallel pins in each format, drive 1, 0, 1, 1, worked out by hand
  function void check_formats();
    logic [63:0] words [$];
    vector_t vector;
    logic [3:0] first [4] = '{4'b1001, 4'b1010, 4'b1001, 4'b1011};
    logic [3:0] second [4] = '{4'b1111, 4'b0000, 4'b1111, 4'b1111};
    logic [3:0] drive [4] = '{4'b1111, 4'b0000, 4'b1111, 4'b1111};
    fresh_model();
    write(REG_DRIVE_FORMAT_PAR, {FORMAT_RZ, 6'd0, FORMAT_RO, FORMAT_RZ, FORMAT_NRZ_MID, FORMAT_NRZ_START});
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    for (int n = 0; n < 4; n++) begin
      model.program_write(program_word(OP_VECTOR, {4'b1000, drive[n]}, 8'h00, 8'hFF));
    end
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    write(REG_CONTROL, 32'(1) << CONTROL_START);
    for (int n = 0; n < 4; n++) begin
      expect_equal("format vector played", model.next_vector(vector), 1);
      model.play(vector);
      // pins 8 to 11 are NRZ_START, NRZ_MID, RZ and RO, from bit 0 up
      expect_equal($sformatf("first half of vector %0d", n), vector.first_half[11:8], first[n]);
      expect_equal($sformatf("second half of vector %0d", n), vector.second_half[11:8], second[n]);
      expect_equal($sformatf("marker of vector %0d", n), {vector.first_half[15], vector.second_half[15]}, 2'b01);
    end
    expect_equal("halt after four vectors", model.next_vector(vector), 0);
    expect_equal("vector count", model.vector_count, 4);
  endfunction

  // Channel 0: L 3, P 2, R 2, pad 1. Channel 1: L 5, P 0, R 1. Program SHIFT, LOOP to 0, HALT.
  // Bit n is vector n, in the drive, expect and mask of channel 0 and the drive of channel 1.
  function void check_patterns();
    logic [2:0] entries0 [6];
    logic [2:0] entries1 [5];
    vector_t vector;
    logic [11:0] drive0 = 12'b1100_1111_0111;
    logic [11:0] expect0 = 12'b0000_1000_0010;
    logic [11:0] mask0 = 12'b1110_0011_1100;
    logic [11:0] drive1 = 12'b1111_1110_1101;
    fresh_model();
    // entries as {mask, expect, drive}
    entries0 = '{3'b001, 3'b010, 3'b111, 3'b000, 3'b010, 3'b001};
    entries1 = '{3'b001, 3'b000, 3'b001, 3'b011, 3'b100};
    foreach (entries0[k]) begin
      stream.add_entry(0, entries0[k]);
    end
    stream.flush(0);
    foreach (entries1[k]) begin
      stream.add_entry(1, entries1[k]);
    end
    stream.flush(1);
    write(REG_PAD_VALUE, 8'h03);
    write(REG_CHANNEL_ENABLE, 8'h03);
    write(REG_CHANNEL_BASE + 0, 3);
    write(REG_CHANNEL_BASE + 1, 2);
    write(REG_CHANNEL_BASE + 2, 2);
    write(REG_CHANNEL_BASE + 4, 5);
    write(REG_CHANNEL_BASE + 5, 0);
    write(REG_CHANNEL_BASE + 6, 1);
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    model.program_write(program_word(OP_SHIFT, 8'hC0, 8'h00, 8'hFF));
    model.program_write(program_word(OP_LOOP, 8'h80, 8'h00, 8'hFF, 10'd0));
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    write(REG_CONTROL, 32'(1) << CONTROL_START);
    for (int n = 0; n < 12; n++) begin
      expect_equal("pattern vector played", model.next_vector(vector), 1);
      expect_equal($sformatf("vector %0d channel 0 drive", n), vector.drive[0], drive0[n]);
      expect_equal($sformatf("vector %0d channel 0 expect", n), vector.expected[0] & ~vector.mask[0],
                   expect0[n] & ~mask0[n]);
      expect_equal($sformatf("vector %0d channel 0 mask", n), vector.mask[0], mask0[n]);
      expect_equal($sformatf("vector %0d channel 1 drive", n), vector.drive[1], drive1[n]);
      expect_equal($sformatf("vector %0d last shift", n), vector.last_shift, n == 4 || n == 10);
      expect_equal($sformatf("vector %0d word", n), vector.address, (n == 5 || n == 11) ? 1 : 0);
    end
    expect_equal("halt after twelve vectors", model.next_vector(vector), 0);
    expect_equal("channel 0 entries used", model.consumed[0], 6);
    expect_equal("channel 1 entries used", model.consumed[1], 5);
    expect_equal("patterns remaining", model.read(REG_CHANNEL_BASE + 3).value[15:0], 0);
    expect_equal("words held", model.read(REG_CHANNEL_BASE + 3).value[16 +: BUFFER_ADDR_BITS + 1], 1);
  endfunction

  // fails merge into one log entry, and reads move the log address on
  function void check_fail_log();
    vector_t vector;
    logic [15:0] fails;
    fresh_model();
    write(REG_STROBE_PAR, 8'h02);
    vector = '{default: '0};
    vector.index = 5;
    vector.expected = 16'h0201;
    vector.mask = 16'hFDFE;
    fails = model.compare(vector, 16'h0200, 16'h0001);
    expect_equal("failing pins", fails, 16'h0201);
    expect_equal("log entry", model.fail_log[0], {16'd5, 8'h02, 8'h01});
    fails = model.compare(vector, 16'h0201, 16'h0201);
    expect_equal("passing vector", fails, 0);
    expect_equal("fail count", model.read(REG_FAIL_COUNT).value, 1);
    expect_equal("log data", model.read(REG_FAIL_LOG_DATA).value, {16'd5, 8'h02, 8'h01});
    expect_equal("log address after a read", model.read(REG_FAIL_LOG_ADDR).value, 1);
    expect_equal("log data past the count", model.read(REG_FAIL_LOG_DATA).care, 0);
    expect_equal("status", model.read(REG_STATUS).value, 32'h100);
    write(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
    expect_equal("status after CLEAR_STATUS", model.read(REG_STATUS).value, 0);
    expect_equal("log count after CLEAR_STATUS", model.read(REG_FAIL_LOG_COUNT).value, 0);
  endfunction

  // parity, descriptor errors, refused writes
  function void check_rules();
    logic [2:0] zeros [ENTRIES_PER_WORD];
    vector_t vector;
    foreach (zeros[k]) begin
      zeros[k] = '0;
    end
    expect_equal("parity of an empty word", channel_word(zeros), 64'h8000_0000_0000_0000);
    zeros[0] = 3'b001;
    expect_equal("parity of one bit", channel_word(zeros), 64'h0000_0000_0000_0001);
    expect_equal("parity check", parity_good(64'h0000_0000_0000_0003), 0);

    fresh_model();
    write(REG_CHANNEL_ENABLE, 8'h01);
    write(REG_CHANNEL_BASE + 0, 0);
    write(REG_CHANNEL_BASE + 2, 1);
    expect_equal("START with L = 0", model.start(), 0);
    expect_equal("DESC_ERROR", model.read(REG_STATUS).value[STATUS_DESC_ERROR], 1);
    write(REG_CHANNEL_BASE + 0, 10);
    write(REG_CHANNEL_BASE + 1, MAX_PAD_COUNT + 1);
    expect_equal($sformatf("START with P = %0d", MAX_PAD_COUNT + 1), model.start(), 0);
    write(REG_CHANNEL_BASE + 1, MAX_PAD_COUNT);
    write(REG_CHANNEL_ENABLE, 8'h00);
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    model.program_write(program_word(OP_VECTOR, 8'h80, 8'h00, 8'hFF));
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    write(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
    expect_equal("START with channels off", model.start(), 1);
    write(REG_PAD_VALUE, 8'h55);
    expect_equal("PAD_VALUE written while running", model.read(REG_PAD_VALUE).value, 0);
    expect_equal("ACCESS_ERROR", model.read(REG_STATUS).value[STATUS_ACCESS_ERROR], 1);
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    expect_equal("LOAD_ERROR", model.read(REG_STATUS).value[STATUS_LOAD_ERROR], 1);
    void'(model.next_vector(vector));
    expect_equal("halt", model.next_vector(vector), 0);
    write(REG_PAD_VALUE, 8'h55);
    expect_equal("PAD_VALUE written when stopped", model.read(REG_PAD_VALUE).value, 8'h55);
  endfunction

  // a block is released once all of its 168 entries are used
  function void check_credits();
    vector_t vector;
    fresh_model();
    for (int k = 0; k < 2 * BLOCK_ENTRIES; k++) begin
      stream.add_entry(0, 3'b100);
    end
    write(REG_CHANNEL_ENABLE, 8'h01);
    write(REG_CHANNEL_BASE + 0, BLOCK_ENTRIES - 1);
    write(REG_CHANNEL_BASE + 2, 2);
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    model.program_write(program_word(OP_SHIFT, 8'hC0, 8'h00, 8'hFF));
    model.program_write(program_word(OP_LOOP, 8'h80, 8'h00, 8'hFF, 10'd0));
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    write(REG_CONTROL, 32'(1) << CONTROL_START);
    for (int n = 0; n < BLOCK_ENTRIES; n++) begin
      void'(model.next_vector(vector));
    end
    expect_equal("blocks after 167 entries", model.blocks_released[0], 0);
    while (model.next_vector(vector)) begin
    end
    expect_equal("blocks after 334 entries", model.blocks_released[0], 1);
    expect_equal("vectors", model.vector_count, 2 * BLOCK_ENTRIES);
  endfunction

  // Channel 0: L 1, P 0, R 3, pad 0. Channel 1: L 4, P 0, R 1. Program SHIFT, SHIFT, LOOP to 0,
  // HALT. The second SHIFT starts its pattern in the vector after the first SHIFT's last one.
  function void check_shift_after_shift();
    vector_t vector;
    int words [9] = '{0, 0, 0, 0, 1, 2, 0, 1, 2};
    logic [8:0] drive0 = 9'b0_0101_0001;
    fresh_model();
    // channel 0 drives 1 and compares in each of its patterns, channel 1 drives 0 and masks
    for (int n = 0; n < 3; n++) begin
      stream.add_entry(0, 3'b001);
    end
    stream.flush(0);
    for (int k = 0; k < 4; k++) begin
      stream.add_entry(1, 3'b100);
    end
    stream.flush(1);
    write(REG_CHANNEL_ENABLE, 8'h03);
    write(REG_CHANNEL_BASE + 0, 1);
    write(REG_CHANNEL_BASE + 2, 3);
    write(REG_CHANNEL_BASE + 4, 4);
    write(REG_CHANNEL_BASE + 6, 1);
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    model.program_write(program_word(OP_SHIFT, 8'hC0, 8'h00, 8'hFF));
    model.program_write(program_word(OP_SHIFT, 8'hC1, 8'h00, 8'hFF));
    model.program_write(program_word(OP_LOOP, 8'h82, 8'h00, 8'hFF, 10'd0));
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    write(REG_CONTROL, 32'(1) << CONTROL_START);
    for (int n = 0; n < 9; n++) begin
      expect_equal("SHIFT after SHIFT vector played", model.next_vector(vector), 1);
      expect_equal($sformatf("vector %0d word", n), vector.address, words[n]);
      expect_equal($sformatf("vector %0d channel 0 drive", n), vector.drive[0], drive0[n]);
      expect_equal($sformatf("vector %0d channel 0 mask", n), vector.mask[0], !(n == 0 || n == 4 || n == 6));
    end
    expect_equal("halt after nine vectors", model.next_vector(vector), 0);
  endfunction

  // eight LOOP words in one load are allowed, a ninth sets LOAD_ERROR, and PROG_LOAD counts anew
  function void check_loop_limit();
    fresh_model();
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    for (int k = 0; k < 8; k++) begin
      model.program_write(program_word(OP_LOOP, 8'h80, 8'h00, 8'hFF, 10'(k + 1)));
    end
    expect_equal("LOAD_ERROR after eight LOOPs", model.read(REG_STATUS).value[STATUS_LOAD_ERROR], 0);
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    for (int k = 0; k < 8; k++) begin
      model.program_write(program_word(OP_LOOP, 8'h80, 8'h00, 8'hFF, 10'(k + 1)));
    end
    expect_equal("LOAD_ERROR after eight LOOPs in a second load", model.read(REG_STATUS).value[STATUS_LOAD_ERROR], 0);
    model.program_write(program_word(OP_LOOP, 8'h80, 8'h00, 8'hFF, 10'd0));
    expect_equal("LOAD_ERROR after a ninth LOOP", model.read(REG_STATUS).value[STATUS_LOAD_ERROR], 1);
    expect_equal("ninth LOOP written", model.program_known[8], 1);
  endfunction

  // RUN_OPTIONS and the last slot that the first failing strobe of a run sets
  function void check_stop_on_fail();
    fresh_model();
    expect_equal("RUN_OPTIONS after reset", model.read(REG_RUN_OPTIONS).value, 0);
    write(REG_RUN_OPTIONS, '1);
    expect_equal("RUN_OPTIONS", model.read(REG_RUN_OPTIONS).value, 3);
    expect_equal("last slot after a start strobe", model.stop_on_fail_last_slot(7, 0), 9);
    expect_equal("last slot after a mid strobe", model.stop_on_fail_last_slot(7, 1), 10);
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    model.program_write(program_word(OP_VECTOR, 8'h80, 8'h00, 8'hFF));
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    write(REG_CONTROL, 32'(1) << CONTROL_START);
    write(REG_RUN_OPTIONS, 0);
    expect_equal("RUN_OPTIONS written while running", model.read(REG_RUN_OPTIONS).value, 3);
    expect_equal("ACCESS_ERROR", model.read(REG_STATUS).value[STATUS_ACCESS_ERROR], 1);
    expect_equal("no stop before a fail", model.stop_armed, 0);
    model.strobe_failed(4, 1);
    model.strobe_failed(5, 0);
    expect_equal("stop armed", model.stop_armed, 1);
    expect_equal("last slot from the first failing strobe", model.stop_slot, 7);
    model.run_ended(1);
    write(REG_CONTROL, 32'(1) << CONTROL_START);
    expect_equal("stop cleared by START", model.stop_armed, 0);
    model.run_ended(1);
    write(REG_RUN_OPTIONS, 0);
    model.strobe_failed(0, 0);
    expect_equal("no stop with STOP_ON_FAIL at 0", model.stop_armed, 0);
    write(REG_RUN_OPTIONS, 1);
    model.chip_reset();
    expect_equal("RUN_OPTIONS after a chip reset", model.read(REG_RUN_OPTIONS).value, 0);
  endfunction

  // HOLD_FAIL and the held level of pass_fail, which START and a write of 0 drop
  function void check_hold_fail();
    fresh_model();
    expect_equal("hold release cycles", HOLD_RELEASE_CYCLES, 3);
    model.pass_fail_pulse();
    expect_equal("no hold with HOLD_FAIL at 0", model.fail_held, 0);
    write(REG_RUN_OPTIONS, 32'h2);
    expect_equal("RUN_OPTIONS with HOLD_FAIL", model.read(REG_RUN_OPTIONS).value, 2);
    expect_equal("no drop on a write of 1", model.hold_dropped, 0);
    model.pass_fail_pulse();
    expect_equal("held after a pulse", model.fail_held, 1);
    write(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
    write(REG_CONTROL, 32'(1) << CONTROL_LOAD_RESET);
    expect_equal("no drop on CLEAR_STATUS or LOAD_RESET", model.hold_dropped, 0);
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    model.program_write(program_word(OP_VECTOR, 8'h80, 8'h00, 8'hFF));
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    write(REG_CONTROL, 32'(1) << CONTROL_START);
    expect_equal("drop on START", model.hold_dropped, 1);
    model.hold_dropped = 0;
    write(REG_RUN_OPTIONS, 0);
    expect_equal("RUN_OPTIONS written 0 while running", model.read(REG_RUN_OPTIONS).value, 2);
    expect_equal("no drop on a refused write", model.hold_dropped, 0);
    model.run_ended(1);
    write(REG_RUN_OPTIONS, 1);
    expect_equal("RUN_OPTIONS with STOP_ON_FAIL alone", model.read(REG_RUN_OPTIONS).value, 1);
    expect_equal("drop on a write of HOLD_FAIL = 0", model.hold_dropped, 1);
    write(REG_RUN_OPTIONS, 3);
    model.pass_fail_pulse();
    model.chip_reset();
    expect_equal("RUN_OPTIONS after a chip reset", model.read(REG_RUN_OPTIONS).value, 0);
    expect_equal("held level after a chip reset", model.fail_held, 0);
  endfunction

  // REVISION reads the release whatever was written, also after a chip reset
  function void check_revision();
    logic [31:0] release_number;
    release_number = {16'h0000, 8'(REVISION_MAJOR), 8'(REVISION_MINOR)};
    fresh_model();
    expect_equal("REVISION", model.read(REG_REVISION).value, release_number);
    expect_equal("REVISION care", model.read(REG_REVISION).care, 32'hFFFF_FFFF);
    write(REG_REVISION, '1);
    expect_equal("REVISION after a write of ones", model.read(REG_REVISION).value, release_number);
    write(REG_RUN_OPTIONS, 0);
    write(REG_REVISION, 32'h0000_0001);
    expect_equal("RUN_OPTIONS after a write to REVISION", model.read(REG_RUN_OPTIONS).value, 0);
    model.chip_reset();
    expect_equal("REVISION after a chip reset", model.read(REG_REVISION).value, release_number);
    expect_equal("address 0x14", model.read(8'h14).value, 0);
  endfunction

  // the figures that the interface gives for each die
  function void check_die();
    fresh_model();
    case (BUFFER_ADDR_BITS)
      10: begin
        expect_equal("ID", model.read(REG_ID).value, 32'h5053_4551);
        expect_equal("REVISION", model.read(REG_REVISION).value, 32'h0000_0300);
        expect_equal("ring words", RING_WORDS, 1024);
        expect_equal("blocks per ring", RING_BLOCKS, 128);
        expect_equal("pad limit", MAX_PAD_COUNT, 20000);
        expect_equal("program words", PROGRAM_WORDS, 1024);
      end
      11: begin
        expect_equal("ID", model.read(REG_ID).value, 32'h5053_324B);
        expect_equal("REVISION", model.read(REG_REVISION).value, 32'h0000_0400);
        expect_equal("ring words", RING_WORDS, 2048);
        expect_equal("blocks per ring", RING_BLOCKS, 256);
        expect_equal("pad limit", MAX_PAD_COUNT, 41504);
        expect_equal("program words", PROGRAM_WORDS, 2048);
      end
      default: begin
        errors++;
        $display("MODEL CHECK FAIL no die has %0d buffer address bits", BUFFER_ADDR_BITS);
      end
    endcase
  endfunction

  // A full ring reads all its words held. A LOOP in the upper half of the program space jumps to
  // a target whose top bit is set, and the bit above the target field changes nothing.
  function void check_deep_fields();
    vector_t vector;
    int loop_word;
    int target;
    fresh_model();
    for (int k = 0; k < RING_WORDS * ENTRIES_PER_WORD; k++) begin
      stream.add_entry(1, 3'b100);
    end
    expect_equal("words held in a full ring", model.read(REG_CHANNEL_BASE + 7).value,
                 32'(RING_WORDS) << 16);

    stream.add_entry(0, 3'b100);
    stream.add_entry(0, 3'b100);
    stream.flush(0);
    write(REG_CHANNEL_ENABLE, 8'h01);
    write(REG_CHANNEL_BASE + 0, 1);
    write(REG_CHANNEL_BASE + 2, 2);
    loop_word = PROGRAM_WORDS - 3;
    target = PROGRAM_WORDS / 2 + 1;
    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
    for (int k = 0; k < loop_word; k++) begin
      model.program_write(program_word(k == target ? OP_SHIFT : OP_VECTOR, 8'h80, 8'h00, 8'hFF));
    end
    model.program_write(program_word(OP_LOOP, 8'h80, 8'h00, 8'hFF, target) | (64'd1 << (32 + BUFFER_ADDR_BITS)));
    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
    write(REG_CONTROL, 32'(1) << CONTROL_START);
    for (int k = 0; k <= loop_word; k++) begin
      void'(model.next_vector(vector));
    end
    expect_equal("LOOP word", vector.address, loop_word);
    expect_equal("vector after the LOOP", model.next_vector(vector), 1);
    expect_equal("LOOP target", vector.address, target);
    while (model.next_vector(vector)) begin
    end
    expect_equal("vectors with the LOOP taken once", model.vector_count, loop_word + 1 + loop_word - target + 1);
  endfunction

  initial begin
    check_die();
    check_deep_fields();
    check_formats();
    check_patterns();
    check_fail_log();
    check_rules();
    check_credits();
    check_shift_after_shift();
    check_loop_limit();
    check_stop_on_fail();
    check_hold_fail();
    check_revision();
    if (errors == 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
