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
    expect_equal("words held", model.read(REG_CHANNEL_BASE + 3).value[26:16], 1);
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
    write(REG_CHANNEL_BASE + 1, 20001);
    expect_equal("START with P = 20001", model.start(), 0);
    write(REG_CHANNEL_BASE + 1, 20000);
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

  initial begin
    check_formats();
    check_patterns();
    check_fail_log();
    check_rules();
    check_credits();
    if (errors == 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
