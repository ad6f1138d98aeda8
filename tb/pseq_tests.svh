  // sustained workload, every channel shifting and the load port streaming against credits

  task automatic test_workload();
    logic [63:0] program_words [$];
    logic [31:0] underruns;
    logic [31:0] count;
    logic [31:0] last_count;
    int patterns;
    watchdog_ns = 400000.0;
    patterns = 40;

    // the load clock runs 0.2% slow so that its phase slides against the core clock
    board.ld_clk_period = board.clk_period * 1.002;
    fpga.window_blocks = 4;
    fpga.enable = 1;
    power_up();
    wait_init_frame();

    set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
    write_register(REG_PAD_VALUE, 8'($urandom));
    for (int c = 0; c < CHANNELS; c++) begin
      set_descriptor(c, 250 - 3 * c, 3 * c, patterns);
      add_random_entries(c, patterns * (250 - 3 * c), 8);
      stream.flush(c);
    end
    write_register(REG_CHANNEL_ENABLE, 8'hFF);
    scan_program(program_words);
    load_program(program_words);

    // prefill of the credit window only
    wait_load_idle_or_window();
    plant_one_in = 128;
    control(CONTROL_START);
    wait_run_start();

    // refused timing-set writes and register reads while the patterns run
    last_count = 0;
    while (in_run && run_vectors < 9000) begin
      // compares keep failing, so a STOP_ON_FAIL taken now would end the run
      write_register(REG_RUN_OPTIONS, 1);
      check_register(REG_RUN_OPTIONS, "RUN_OPTIONS while busy");
      write_register(REG_DRIVE_FORMAT_CH, ~model.drive_format_ch);
      check_register(REG_DRIVE_FORMAT_CH, "DRIVE_FORMAT_CH while busy");
      write_register(REG_STROBE_PAR, ~model.strobe_par);
      check_register(REG_STROBE_PAR, "STROBE_PAR while busy");
      check_value(REG_STATUS, 32'h21, 32'h21);
      read_register(REG_VECTOR_COUNT, count);
      if (count <= last_count) begin
        fail($sformatf("VECTOR_COUNT %0d after %0d while running", count, last_count));
      end
      last_count = count;
      wait_clocks(100);
    end
    wait_run_end(40000);
    model.underrun_count = run_stalls;

    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT");
    check_register(REG_FAIL_COUNT, "FAIL_COUNT");
    check_register(REG_FAIL_LOG_COUNT, "FAIL_LOG_COUNT");
    check_register(REG_STATUS, "STATUS");
    read_register(REG_UNDERRUN_COUNT, underruns);
    if (underruns != run_stalls) begin
      fail($sformatf("UNDERRUN_COUNT %0d, %0d stalled vectors seen", underruns, run_stalls));
    end
    check_fail_log(0, 3);
    if (model.fail_log_count > 3) begin
      check_fail_log(model.fail_log_count - 2, 2);
    end
    check_credits();
    if (fail_halves == 0 || captures_checked == 0) begin
      fail("the workload planted no compare error or played no capture");
    end
    if (run_vectors < 10000) begin
      fail($sformatf("only %0d vectors played", run_vectors));
    end

    $display("FIGURE vectors %0d", run_vectors);
    $display("FIGURE vector_cycles %0d", run_busy_cycles);
    $display("FIGURE underruns %0d", underruns);
    $display("FIGURE capture_gap_vectors %0d", worst_capture_gap);
    $display("FIGURE pass_fail_latency_cycles %0.2f", worst_latency / board.clk_period);
    note($sformatf("%0d failing halves, %0d pass_fail cycles, %0d credits, %0d bursts", fail_halves,
                   pass_fail_cycles, fpga.frames, fpga.bursts));
  endtask

  // every channel has filled its credit window, or has nothing more to send
  task automatic wait_load_idle_or_window();
    bit filled;
    for (int k = 0; k < 20000; k++) begin
      @(posedge ld_clk);
      filled = 1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (fpga.space[c] >= BLOCK_WORDS && fpga.sent[c] < stream.size(c)) begin
          filled = 0;
        end
      end
      if (filled && !fpga.sending) begin
        break;
      end
    end
    wait_clocks(60);
  endtask

  // drive formats, strobes and a device clocked in return-to-zero

  task automatic test_formats();
    logic [63:0] program_words [$];
    pseq_scan_chain state [4];
    int length [4] = '{42, 35, 28, 21};
    int pad [4] = '{0, 7, 14, 0};
    int pulses_before;
    int shifts_before;
    watchdog_ns = 200000.0;
    fpga.enable = 1;
    power_up();
    wait_init_frame();

    // channels 0 to 3 scan a device, 4 to 7 take every format
    device_channels = 8'h0F;
    for (int c = 0; c < 4; c++) begin
      state[c] = new(length[c]);
      device.load(c, state[c]);
      set_descriptor(c, length[c], pad[c], 3);
      add_scan_patterns(c, length[c], pad[c], 42, 6, 1'b0, state[c]);
      stream.flush(c);
    end
    for (int c = 4; c < 8; c++) begin
      set_descriptor(c, 20 + c, 22 - c, 3);
      add_random_entries(c, 6 * (20 + c), 6);
      stream.flush(c);
    end
    write_register(REG_PAD_VALUE, 8'hA0);
    write_register(REG_CHANNEL_ENABLE, 8'hFF);
    scan_program(program_words);
    load_program(program_words);
    plant_one_in = 16;
    plant_pins = 16'hFFF0;

    // First run with NRZ_START on the device channels, then NRZ_MID, RZ, RO and NRZ_MID, and on
    // the parallel pins NRZ_START, NRZ_MID, RZ, RO, NRZ_MID, RZ, the scan enable and the scan clock.
    set_formats({FORMAT_NRZ_MID, FORMAT_RO, FORMAT_RZ, FORMAT_NRZ_MID, 8'h00},
                {FORMAT_RZ, FORMAT_NRZ_START, FORMAT_RZ, FORMAT_NRZ_MID, FORMAT_RO, FORMAT_RZ,
                 FORMAT_NRZ_MID, FORMAT_NRZ_START},
                8'b0110_1010, 8'b1010_0101);
    pulses_before = device.pulses;
    shifts_before = device.shifts;
    run_and_check(3000);
    if (device.pulses - pulses_before != run_vectors || device.shifts - shifts_before != 3 * 42) begin
      fail($sformatf("device saw %0d pulses and %0d shifts for %0d vectors", device.pulses - pulses_before,
                     device.shifts - shifts_before, run_vectors));
    end

    // second run with the formats turned round, from the pin states the first run left
    set_formats({FORMAT_RO, FORMAT_RZ, FORMAT_NRZ_MID, FORMAT_NRZ_START, 8'h00},
                {FORMAT_RZ, FORMAT_NRZ_START, FORMAT_NRZ_MID, FORMAT_RO, FORMAT_RZ, FORMAT_NRZ_MID,
                 FORMAT_NRZ_START, FORMAT_RO},
                8'b1001_0101, 8'b0101_1010);
    pulses_before = device.pulses;
    shifts_before = device.shifts;
    run_and_check(3000);
    if (device.pulses - pulses_before != run_vectors || device.shifts - shifts_before != 3 * 42) begin
      fail($sformatf("device saw %0d pulses and %0d shifts for %0d vectors", device.pulses - pulses_before,
                     device.shifts - shifts_before, run_vectors));
    end
    check_device_compares();
    check_fail_log(0, 4);
  endtask

  // no failing compare on a pin that the scan device answers
  function void check_device_compares();
    for (int k = 0; k < model.fail_log_count; k++) begin
      if ((model.fail_log[k][7:0] & device_channels) != 0) begin
        fail($sformatf("device response failed at vector %0d, pins %b", model.fail_log[k][31:16],
                       model.fail_log[k][7:0]));
      end
    end
  endfunction

  // chains of different lengths with pad bits, faulty responses, credits

  task automatic test_chains();
    logic [63:0] program_words [$];
    pseq_scan_chain state [3];
    int length [3] = '{1000, 990, 500};
    int pad [3] = '{0, 10, 500};
    logic [31:0] expected_log [$];
    watchdog_ns = 300000.0;
    fpga.enable = 1;
    power_up();
    wait_init_frame();

    device_channels = 8'h07;
    for (int c = 0; c < 3; c++) begin
      state[c] = new(length[c]);
      device.load(c, state[c]);
      set_descriptor(c, length[c], pad[c], 3);
      add_scan_patterns(c, length[c], pad[c], 1000, 3, 1'b1, state[c]);
      stream.flush(c);
    end

    // channel 3 plays random entries behind a long pad, with one word of bad parity
    set_descriptor(3, 200, 800, 3);
    add_random_entries(3, 250, 4);
    stream.set_word(3, 5, stream.word(3, 5) ^ (64'd1 << 63));
    add_random_entries(3, 350, 4);
    stream.flush(3);

    write_register(REG_PAD_VALUE, 8'h07);
    write_register(REG_CHANNEL_ENABLE, 8'h0F);
    set_formats(16'h0000, 16'($urandom), 8'b0000_1010, 8'($urandom));
    scan_program(program_words);
    load_program(program_words);

    // first and last response bits of the two shorter chains, unloaded by the second pattern
    device.inject_fault(1, 989);
    device.inject_fault(1, 0);
    device.inject_fault(2, 499);
    device.inject_fault(2, 0);
    expected_log = '{{16'd1001, 8'h00, 8'h06}, {16'd1500, 8'h00, 8'h04}, {16'd1990, 8'h00, 8'h02}};

    wait_load_idle();
    run_and_check(8000);
    if (model.fail_log_count != expected_log.size()) begin
      fail($sformatf("%0d failing vectors, expected the %0d injected", model.fail_log_count, expected_log.size()));
    end
    foreach (expected_log[k]) begin
      if (k < model.fail_log_count && model.fail_log[k] != expected_log[k]) begin
        fail($sformatf("fail log entry %0d is %h, the injected fault gives %h", k, model.fail_log[k], expected_log[k]));
      end
    end
    check_fail_log(0, model.fail_log_count);
    check_register(REG_PARITY_ERROR, "PARITY_ERROR");
    if (model.parity_error != 8'h08) begin
      fail("the bad-parity word was not played");
    end
    check_credits();
    for (int c = 0; c < 4; c++) begin
      note($sformatf("channel %0d returned %0d credits", c, fpga.credits_returned[c]));
    end
    if (DEEP_BUFFERS) begin
      longest_pad();
    end
  endtask

  // Every channel shifts one pattern behind the longest pad allowed, with a chain a block longer
  // than the ring. The compare pointer runs the whole pad ahead of the drive pointer, so each ring
  // fills through all its blocks before the drive pointer sets off, and both pointers wrap.
  task automatic longest_pad();
    logic [63:0] program_words [$];
    int length;
    int vectors;
    length = RING_WORDS * ENTRIES_PER_WORD + BLOCK_ENTRIES;
    // the shift and the capture vector
    vectors = length + MAX_PAD_COUNT + 1;
    watchdog_ns = $realtime + 2.5 * vectors * board.clk_period + 100000.0;
    device_channels = '0;
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      set_descriptor(c, length, MAX_PAD_COUNT, 1);
      add_random_entries(c, length, 8);
      stream.flush(c);
    end
    scan_program(program_words);
    load_program(program_words);

    // a short prefill, after which the load port outruns the eight compare pointers
    for (int k = 0; k < 20000 && fpga_fewest_written() < 64; k++) begin
      @(posedge ld_clk);
    end
    plant_one_in = 4096;
    control(CONTROL_START);
    wait_run_start();

    // The board owns every block and has sent them all before the drive pointer sets off, so
    // each ring reads full while the run goes on.
    while (in_run && run_vectors < MAX_PAD_COUNT - 1000 && fpga_fewest_written() < RING_WORDS) begin
      @(posedge clk);
    end
    if (fpga_fewest_written() < RING_WORDS) begin
      fail($sformatf("a ring held %0d words after %0d vectors behind a pad of %0d", fpga_fewest_written(),
                     run_vectors, MAX_PAD_COUNT));
    end
    // the last burst through the FIFO and the word assembly
    wait_clocks(100);
    for (int c = 0; c < CHANNELS && run_vectors < MAX_PAD_COUNT - 200; c++) begin
      check_value(REG_CHANNEL_BASE + 8'(4 * c + 3), 32'(RING_WORDS) << 16, WORDS_HELD_FIELD);
    end
    if (run_vectors >= MAX_PAD_COUNT - 200) begin
      fail("the pad ran out before every full ring was read");
    end

    wait_run_end(2 * vectors + 2000);
    plant_one_in = 0;
    model.underrun_count = run_stalls;
    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT");
    check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT");
    check_register(REG_FAIL_COUNT, "FAIL_COUNT");
    check_register(REG_FAIL_LOG_COUNT, "FAIL_LOG_COUNT");
    check_register(REG_STATUS, "STATUS");
    check_fail_log(0, 4);
    if (run_vectors != vectors) begin
      fail($sformatf("%0d vectors with the longest pad, expected %0d", run_vectors, vectors));
    end
    check_credits();
    for (int c = 0; c < CHANNELS; c++) begin
      if (fpga.written[c] <= RING_WORDS) begin
        fail($sformatf("channel %0d: %0d words written, the ring did not wrap", c, fpga.written[c]));
      end
    end
    note($sformatf("pad %0d, chain %0d: %0d vectors, %0d words and %0d credits on channel 0", MAX_PAD_COUNT,
                   length, run_vectors, fpga.written[0], fpga.credits_returned[0]));
  endtask

  function automatic int unsigned fpga_fewest_written();
    int unsigned fewest;
    fewest = fpga.written[0];
    for (int c = 1; c < CHANNELS; c++) begin
      if (fpga.written[c] < fewest) begin
        fewest = fpga.written[c];
      end
    end
    return fewest;
  endfunction

  // SPI reads of every register class, reads after reset, cut frames and refused writes

  task automatic test_spi();
    logic [63:0] program_words [$];
    logic [31:0] data;
    logic [7:0] address;
    logic [7:0] unmapped [5] = '{8'h14, 8'h1F, 8'h40, 8'h7E, 8'hFF};
    logic [31:0] revision_writes [3] = '{32'h0000_0000, ~CHIP_REVISION, 32'hFFFF_FFFF};
    watchdog_ns = 500000.0;
    fpga.enable = 1;

    // A read frame whose request reaches the core in the cycles around the end of reset. The
    // value must come back once the core is out of reset by bit 15, and either the value or
    // all ones otherwise, never a mix.
    spi.random_phase = 0;
    for (int k = 0; k < 8; k++) begin
      realtime frame_start;
      fpga.expect_init();
      board.assert_reset();
      model.chip_reset();
      #(200.0 + $urandom_range(0, 99) / 10.0);
      frame_start = $realtime;
      fork
        spi.read(REG_ID, data);
        begin
          // bit 15 rises 625 ns into the frame, and the core leaves reset two edges after rst_n
          #(625.0 + (k - 8) * board.clk_period);
          board.release_in_window();
        end
      join
      if (data != CHIP_ID && (k < 2 || data != 32'hFFFF_FFFF)) begin
        fail($sformatf("ID read %h in the first frame after reset, released %0.1f ns into the frame",
                       data, $realtime - frame_start));
      end
      wait_clocks(4);
    end

    // REVISION is held by tie cells, so it reads the same way across the release: the value
    // when the core is out of reset by bit 15, and the value or all ones a few cycles later
    for (int k = 0; k < 3; k++) begin
      realtime frame_start;
      int late;
      late = k < 2 ? k : 7;
      fpga.expect_init();
      board.assert_reset();
      model.chip_reset();
      #(200.0 + $urandom_range(0, 99) / 10.0);
      frame_start = $realtime;
      fork
        spi.read(REG_REVISION, data);
        begin
          #(625.0 + (late - 8) * board.clk_period);
          board.release_in_window();
        end
      join
      if (data !== CHIP_REVISION && (late < 2 || data !== 32'hFFFF_FFFF)) begin
        fail($sformatf("REVISION read %h in the first frame after reset, released %0.1f ns into the frame",
                       data, $realtime - frame_start));
      end
      wait_clocks(4);
    end
    spi.random_phase = 1;
    wait_init_frame();

    // no read answered and no write applied while the core is in reset
    fpga.expect_init();
    model.chip_reset();
    fork
      begin
        board.assert_reset();
        #4000;
        board.release_in_window();
      end
      begin
        #200;
        spi.write(REG_PAD_VALUE, 32'h5A);
        spi.read(REG_ID, data);
      end
    join
    if (data != 32'hFFFF_FFFF) begin
      fail($sformatf("ID read %h while the core is in reset", data));
    end
    wait_clocks(4);
    check_register(REG_PAD_VALUE, "PAD_VALUE after a write during reset");
    wait_init_frame();

    // every register class
    check_register(REG_ID, "ID");
    check_register(REG_CONTROL, "CONTROL");
    check_register(REG_STATUS, "STATUS");
    for (address = REG_CHANNEL_ENABLE; address <= REG_STROBE_PAR; address++) begin
      write_register(address, '1);
      check_register(address);
      write_register(address, $urandom);
      check_register(address);
    end
    write_register(REG_DRIVE_FORMAT_PAR, {FORMAT_RZ, 14'($urandom)});
    for (int c = 0; c < CHANNELS; c++) begin
      address = REG_CHANNEL_BASE + 8'(4 * c + $urandom_range(2, 0));
      write_register(address, $urandom);
      check_register(address);
      check_register(REG_CHANNEL_BASE + 8'(4 * c + 3), "CH_STATUS");
    end
    write_register(REG_BIST_CONTROL, '1);
    check_register(REG_BIST_CONTROL);
    write_register(REG_BIST_CONTROL, 0);
    check_register(REG_BIST_RESULT, "BIST_RESULT");
    write_register(REG_RUN_OPTIONS, '1);
    check_register(REG_RUN_OPTIONS);
    write_register(REG_RUN_OPTIONS, 32'hFFFF_FFFE);
    check_register(REG_RUN_OPTIONS);
    write_register(REG_FAIL_LOG_ADDR, '1);
    check_register(REG_FAIL_LOG_ADDR);
    foreach (unmapped[k]) begin
      check_value(unmapped[k], 0);
    end
    write_register(REG_ID, 32'h1234_5678);
    check_register(REG_ID, "ID after a write");

    // REVISION is read only, and a write to it reaches no neighbour
    check_register(REG_REVISION, "REVISION");
    foreach (revision_writes[k]) begin
      write_register(REG_REVISION, revision_writes[k]);
      check_register(REG_REVISION, $sformatf("REVISION after a write of %h", revision_writes[k]));
    end
    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after writes to REVISION");
    check_value(8'h14, 0);

    // a short run for the counters, the fail log and the parity register
    write_register(REG_CHANNEL_ENABLE, 8'h03);
    write_register(REG_PAD_VALUE, 8'h00);
    set_descriptor(0, 60, 0, 2);
    set_descriptor(1, 30, 30, 2);
    add_random_entries(0, 120, 4);
    add_random_entries(1, 60, 4);
    stream.flush(0);
    stream.flush(1);
    scan_program(program_words);
    load_program(program_words);
    plant_one_in = 8;
    run_and_check(2000);
    check_register(REG_PARITY_ERROR, "PARITY_ERROR");
    check_fail_log(0, 3);
    check_register(REG_FAIL_LOG_ADDR, "FAIL_LOG_ADDR after three reads");
    for (int c = 0; c < 2; c++) begin
      check_register(REG_CHANNEL_BASE + 8'(4 * c + 3), "CH_STATUS");
    end

    // cut frames, each followed by a good one
    spi.cut_frame(8'h02, REG_PAD_VALUE, 32'hFF, 45);
    check_register(REG_PAD_VALUE, "PAD_VALUE after a cut write");
    spi.cut_frame(8'h03, REG_STATUS, 32'h0, 20);
    check_register(REG_ID, "ID after a cut read");
    spi.cut_frame(8'h02, REG_PAD_VALUE, 32'hFF, 3);
    write_register(REG_PAD_VALUE, 8'h3C);
    check_register(REG_PAD_VALUE, "PAD_VALUE after a cut command");
    spi.cut_frame(8'h03, REG_ID, 32'h0, 40);
    check_register(REG_CHANNEL_ENABLE, "CHANNEL_ENABLE after a read cut in its data");
    spi.cut_frame(8'h55, REG_PAD_VALUE, 32'h0, 48);
    check_register(REG_PAD_VALUE, "PAD_VALUE after an unknown command");
    write_register(REG_FAIL_LOG_ADDR, 1);
    spi.cut_frame(8'h03, REG_FAIL_LOG_DATA, 32'h0, 20);
    void'(model.read(REG_FAIL_LOG_DATA));
    check_register(REG_FAIL_LOG_ADDR, "FAIL_LOG_ADDR after a read cut in its dummy byte");

    // Refused writes while running. The twenty frames up to the STOP take about 46 us at any clk
    // period, and 80 patterns of 61 vectors last 78 us at 8 ns, so the run is still going then.
    add_random_entries(0, 60 * 80, 4);
    add_random_entries(1, 30 * 80, 4);
    stream.flush(0);
    stream.flush(1);
    set_descriptor(0, 60, 0, 80);
    set_descriptor(1, 30, 30, 80);
    wait_load_idle();
    control(CONTROL_START);
    wait_run_start();
    for (address = REG_CHANNEL_ENABLE; address <= REG_STROBE_PAR; address++) begin
      write_register(address, $urandom);
      check_register(address, "while running");
    end
    write_register(REG_CHANNEL_BASE + 8'(4 * 1 + 1), 7);
    check_register(REG_CHANNEL_BASE + 8'(4 * 1 + 1), "CH_PAD while running");
    check_value(REG_STATUS, 32'h21, 32'h21);
    control(CONTROL_LOAD_RESET);
    check_value(REG_STATUS, 32'h21, 32'h23);
    write_register(REG_CONTROL, 32'h20);
    model.status_unknown = '0;
    check_value(REG_STATUS, 32'h01, 32'h21);
    if (!in_run) begin
      fail($sformatf("the run ended after %0d vectors, before its STOP was written", run_vectors));
    end
    stop_requested = 1;
    control(CONTROL_STOP);
    wait_run_end(2000);
    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT after STOP");

    // the load-port reset clears the patterns that the STOP left on every channel
    for (int c = 0; c < 2; c++) begin
      read_register(REG_CHANNEL_BASE + 8'(4 * c + 3), data);
      if (data[15:0] == 0 || data[15:0] > 80) begin
        fail($sformatf("CH_STATUS[%0d] %h after a STOP in mid-run, patterns should remain", c, data));
      end
    end
    load_port_reset();
    check_register(REG_STATUS, "STATUS");
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(REG_CHANNEL_BASE + 8'(4 * c + 3), $sformatf("CH_STATUS[%0d] after LOAD_RESET", c));
    end
    test_mode_spi();
    free_clock_writes();
  endtask

  // In test mode the SPI frame logic runs on clk and is reset by rst_n alone. The drive pins
  // then carry the scan chains and ld_clk is not used, so the monitors rest.
  task automatic test_mode_spi();
    logic [55:0] bits_in;
    realtime period;
    period = board.clk_period;
    fpga.enable = 0;
    fpga.expect_init();
    @(posedge clk);
    #2;
    board.assert_reset();
    model.chip_reset();
    monitor_off = 1;
    test_mode = 1'b1;
    board.ld_clk_running = 0;
    // scan shift runs at 20 MHz at both grades
    board.clk_period = 50.0;
    #(spi.deselect_time);

    // rst_n low holds the frame logic in reset with spi_cs_n low
    @(posedge clk);
    #3;
    spi.read_on_test_clock(REG_ID, bits_in);
    if (bits_in !== '0) begin
      fail($sformatf("spi_miso gave %h in test mode with rst_n low", bits_in));
    end

    // A read frame from the first edge after rst_n rises. The answer crosses back on clk as
    // well, so it may miss bit 24, and the data is then all ones.
    #(spi.deselect_time);
    @(posedge clk);
    #3;
    board.rst_n = 1'b1;
    spi.read_on_test_clock(REG_ID, bits_in);
    if (bits_in[39:32] !== 8'h00 || (bits_in[31:0] !== CHIP_ID && bits_in[31:0] !== 32'hFFFF_FFFF)) begin
      fail($sformatf("read of ID in test mode gave %h on spi_miso", bits_in));
    end
    note($sformatf("ID read in test mode: %h", bits_in[31:0]));

    // back to func
    @(posedge clk);
    #2;
    board.assert_reset();
    test_mode = 1'b0;
    board.clk_period = period;
    board.ld_clk_running = 1;
    model.chip_reset();
    fpga.expect_init();
    #200.0;
    monitor_off = 0;
    board.release_reset(0, 2.0);
    wait_clocks(4);
    fpga.enable = 1;
    wait_init_frame();
    check_register(REG_ID, "ID after test mode");
    check_register(REG_STATUS, "STATUS after test mode");
  endtask

  // Writes and reads on a spi_sclk that keeps running while spi_cs_n is high. A write's spi_cs_n
  // rises 18 ns after its last edge, or 16 ns in every third write, so the next rising edge comes
  // 22 or 24 ns after the rise, while the core takes the write. The clock moves by a twelfth of a
  // clk period after each read, so that the rises meet every phase of clk.
  localparam int FREE_CLOCK_WRITES = 12;

  task automatic free_clock_writes();
    logic [31:0] value;
    logic [31:0] data;
    realtime rise_phase;
    spi.start_free_clock();
    for (int k = 0; k < FREE_CLOCK_WRITES; k++) begin
      value = {FORMAT_RZ, 14'(model.drive_format_par) ^ 14'($urandom_range(16383, 1))};
      spi.free_write(REG_DRIVE_FORMAT_PAR, value, k % 3 == 2 ? 16.0 : 18.0);
      rise_phase = spi.last_deselect - edge_after(spi.last_deselect) + board.clk_period;
      write_model(REG_DRIVE_FORMAT_PAR, value);
      spi.free_read(REG_DRIVE_FORMAT_PAR, data);
      if (data !== value) begin
        fail($sformatf("DRIVE_FORMAT_PAR read %h, written %h as spi_cs_n rose %0.2f ns after a clk edge", data,
                       value, rise_phase));
      end
      spi.shift_free_clock(board.clk_period / FREE_CLOCK_WRITES);
    end
    spi.stop_free_clock();
  endtask

  // load-port reset in mid-burst, dropped bursts, the first access after the quiet window

  task automatic test_load_reset();
    logic [63:0] program_words [$];
    logic [63:0] junk [$];
    watchdog_ns = 450000.0;
    fpga.enable = 1;
    power_up();
    wait_init_frame();

    set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
    write_register(REG_PAD_VALUE, 8'($urandom));
    write_register(REG_CHANNEL_ENABLE, 8'h0F);
    for (int c = 0; c < 4; c++) begin
      set_descriptor(c, 63, c, 3);
    end
    scan_program(program_words);
    load_program(program_words);

    // the reset lands while a burst crosses and the rings are part full
    for (int c = 0; c < 4; c++) begin
      add_random_entries(c, 900, 8);
    end
    wait_bursts(6);
    spi.write(REG_CONTROL, 32'(1) << CONTROL_LOAD_RESET, 1);
    @(fpga.burst_started);
    repeat (9) @(posedge ld_clk);
    fpga.armed = 0;
    fpga.awaiting_init = 0;
    spi.deselect();
    write_model(REG_CONTROL, 32'(1) << CONTROL_LOAD_RESET);
    note("load-port reset in mid-burst");
    @(fpga.init_frame_seen);

    // a fresh stream after the new init frame plays exactly
    for (int c = 0; c < 4; c++) begin
      add_random_entries(c, 3 * 63, 8);
      stream.flush(c);
    end
    wait_load_idle();
    check_register(REG_STATUS, "STATUS after the load-port reset");
    run_and_check(2000);
    check_credits();

    // Bursts started right after the reset and inside the quiet window are dropped, and the
    // first burst after the window is taken.
    fpga.enable = 0;
    junk = '{junk_word()};
    fpga.expect_init();
    control(CONTROL_LOAD_RESET);
    fpga.send_burst(0, junk);
    for (int c = 0; c < 4; c++) begin
      add_random_entries(c, 3 * 63, 8);
      stream.flush(c);
    end
    @(fpga.init_frame_seen);
    fpga.enable = 1;
    repeat (10) @(posedge ld_clk);
    fpga.send_burst(1, junk);
    wait_load_idle();
    check_register(REG_STATUS, "STATUS after dropped bursts");
    run_and_check(2000);
    check_credits();

    // a malformed header and a cut burst set LOAD_ERROR and change nothing
    fpga.enable = 0;
    fpga.send_beats('{{1'b1, 16'h5A01}, {1'b1, 16'h1234}, {1'b1, 16'h5678}});
    repeat (4) @(posedge ld_clk);
    fpga.send_beats('{{1'b1, 16'hA580}, {1'b1, 16'h1111}});
    wait_clocks(40);
    model.load_error = 1;
    check_register(REG_STATUS, "STATUS after a malformed header");
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
    fpga.send_beats('{{1'b1, 16'hA570}, {1'b1, 16'h1111}, {1'b1, 16'h2222}});
    fpga.send_beats('{{1'b1, 16'h0000}});
    wait_clocks(40);
    model.load_error = 1;
    check_register(REG_STATUS, "STATUS after a cut burst");
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);

    // a burst cut by the header of the next, which is taken from its first beat
    for (int c = 0; c < 4; c++) begin
      add_random_entries(c, 3 * 63, 8);
      stream.flush(c);
    end
    fpga.send_beats('{{1'b1, 16'hA571}, {1'b1, 16'h3333}, {1'b1, 16'h4444}});
    fpga.enable = 1;
    wait_load_idle();
    model.load_error = 1;
    run_and_check(2000);
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);

    // Words beyond the credits held are dropped with LOAD_ERROR. The board sends a block more
    // than it owns, and the ring keeps the words of every block that the initialization frame gave.
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h20);
    set_descriptor(5, 42, 0, 1);
    add_random_entries(5, (RING_WORDS + BLOCK_WORDS) * ENTRIES_PER_WORD, 8);
    fpga.space[5] += BLOCK_WORDS;
    wait_load_idle();
    model.load_error = 1;
    check_register(REG_STATUS, "STATUS after words beyond the credits");
    check_value(REG_CHANNEL_BASE + 8'(4 * 5 + 3), 32'(RING_WORDS) << 16, WORDS_HELD_FIELD);
    run_and_check(2000);
    held_credits();
    load_port_reset();
  endtask

  // Credits wait in their count while ld_clk stands, and each goes out as a frame once the clock
  // runs again. Channel 5 plays 33 blocks from the ring that the last case left full, with the
  // clock stopped. The first credit is taken at once and then waits in the crossing, so the
  // count of the others reaches 32.
  task automatic held_credits();
    int blocks;
    blocks = 33;
    write_register(REG_CHANNEL_BASE + 8'(4 * 5), blocks * BLOCK_ENTRIES);
    board.ld_clk_running = 0;
    run_and_check(2 * blocks * BLOCK_ENTRIES + 200, 0);
    if (model.blocks_released[5] != blocks || fpga.credits_returned[5] != 0) begin
      fail($sformatf("%0d blocks released and %0d credits returned with ld_clk stopped",
                     model.blocks_released[5], fpga.credits_returned[5]));
    end
    board.ld_clk_running = 1;
    for (int k = 0; k < 40 * blocks && fpga.credits_returned[5] < blocks; k++) begin
      @(posedge ld_clk);
    end
    check_credits();
  endtask

  task automatic wait_bursts(int count);
    int first;
    first = fpga.bursts;
    while (fpga.bursts < first + count) begin
      @(posedge ld_clk);
    end
  endtask

  // a register write whose frame the bench has shifted by hand
  function automatic void write_model(logic [7:0] address, logic [31:0] data);
    bit started;
    note_options_write(address);
    model.write(address, data, started);
    schedule_hold_release();
    if (started) begin
      begin_run();
    end
  endfunction

  task automatic load_port_reset_and_resume();
    fpga.enable = 1;
    if (fpga.awaiting_init) begin
      wait_init_frame();
    end
    wait_load_idle();
  endtask

  // vector phase after a chip reset released on either phase of the board reference

  task automatic test_reset_phase();
    logic [63:0] program_words [$];
    logic [31:0] data;
    int parity [4] = '{0, 1, 1, 0};
    realtime offset [4] = '{2.0, 6.0, 4.0, 5.0};
    watchdog_ns = 300000.0;
    fpga.enable = 1;
    power_up(100.0, 1, 3.0);
    for (int k = 0; k < 4; k++) begin
      if (k != 0) begin
        chip_reset(100.0 + $urandom_range(0, 50), parity[k], offset[k]);
      end
      wait_init_frame();
      set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
      program_words = '{vector_word(), vector_word(), vector_word(), halt_word()};
      load_program(program_words);
      check_register(REG_STATUS, "STATUS before START");
      run_and_check(200, 0);
      check_register(REG_STATUS, "STATUS after START");
      check_register(REG_VECTOR_COUNT, "VECTOR_COUNT");
      note($sformatf("reset released on phase %0d: first vector at edge %0d", parity[k], first_vector_edge));
    end

    // chip reset in mid-traffic, with an SPI frame in flight, then an access in the first frame
    write_register(REG_PAD_VALUE, 8'h5A);
    write_register(REG_CHANNEL_ENABLE, 8'h3);
    set_descriptor(0, 100, 0, 20);
    set_descriptor(1, 80, 20, 20);
    fpga.window_blocks = 2;
    fpga.expect_init();
    control(CONTROL_LOAD_RESET);
    wait_init_frame();
    add_random_entries(0, 2000, 8);
    add_random_entries(1, 1600, 8);
    stream.flush(0);
    stream.flush(1);
    scan_program(program_words);
    load_program(program_words);
    control(CONTROL_START);
    wait_run_start();
    wait_clocks(600);
    fork
      spi.read(REG_STATUS, data);
      begin
        #(1000.0 + $urandom_range(0, 9));
        chip_reset(100.0, 0, 2.0);
      end
    join
    fpga.window_blocks = RING_BLOCKS;
    check_register(REG_ID, "ID in the first frame after reset");
    check_register(REG_PAD_VALUE, "PAD_VALUE after reset");
    check_register(REG_STATUS, "STATUS after reset");
    wait_init_frame();
    quick_run(2, 1);
  endtask

  // every reset at its minimum length, alone and together, swept over clock crossings

  task automatic test_resets_min();
    logic [63:0] program_words [$];
    logic [63:0] junk [$];
    logic [31:0] data;
    watchdog_ns = 800000.0;

    // from time 0, rst_n low for 100 ns and spi_cs_n high for 200 ns, then a read
    spi.last_deselect = 0.0;
    fpga.enable = 1;
    #100.0;
    board.release_in_window();
    wait_clocks(4);
    check_register(REG_ID, "ID in the first frame");
    check_register(REG_REVISION, "REVISION in the first frame");
    wait_init_frame();
    quick_run(0, 1);

    // from a random state of registers and malformed beats
    random_traffic();
    chip_reset(100.0);
    check_register(REG_ID, "ID after a reset from random traffic");
    check_register(REG_STATUS, "STATUS after a reset from random traffic");
    check_reset_values();
    wait_init_frame();
    quick_run(1, 1);

    // chip reset in each cycle of an SPI write crossing into the core
    for (int k = 0; k < 8; k++) begin
      spi.write(REG_PAD_VALUE, 8'hC3);
      fpga.expect_init();
      model.chip_reset();
      board.reset_pulse(k, 100.0);
      check_register(REG_PAD_VALUE, $sformatf("PAD_VALUE, reset %0d cycles after the frame", k));
    end
    wait_init_frame();
    quick_run(2, 1);

    // load-port reset in each cycle of a load burst crossing into the core
    junk = '{junk_word()};
    for (int k = 0; k < 12; k++) begin
      fpga.enable = 0;
      wait_clocks(10);
      spi.write(REG_CONTROL, 32'(1) << CONTROL_LOAD_RESET, 1);
      fork
        fpga.send_burst(2, junk);
        begin
          repeat (k) @(posedge ld_clk);
          #($urandom_range(0, 9) * board.ld_clk_period / 10.0);
          fpga.expect_init();
          spi.deselect();
          write_model(REG_CONTROL, 32'(1) << CONTROL_LOAD_RESET);
        end
      join
      add_random_entries(2, 2 * int'(model.chain_length[2]), 8);
      stream.flush(2);
      load_port_reset_and_resume();
      run_and_check(2000, 0);
    end
    check_register(REG_STATUS, "STATUS after the load-port resets");

    // chip reset in each cycle of a load burst crossing into the core
    for (int k = 0; k < 12; k++) begin
      fpga.enable = 0;
      fork
        fpga.send_burst(3, junk);
        begin
          fpga.expect_init();
          model.chip_reset();
          board.reset_pulse(k, 100.0);
        end
      join
      fpga.enable = 1;
      wait_init_frame();
      if (k % 4 == 3) begin
        quick_run(3, 1);
      end else begin
        check_register(REG_CHANNEL_BASE + 8'(4 * 3 + 3), "CH_STATUS after the reset");
      end
    end

    // all three together, a chip reset while a load-port reset runs and spi_cs_n has just risen
    write_register(REG_PAD_VALUE, 8'h96);
    spi.write(REG_CONTROL, 32'(1) << CONTROL_LOAD_RESET, 1);
    fpga.expect_init();
    spi.deselect();
    model.chip_reset();
    board.reset_pulse($urandom_range(3, 0), 100.0);
    check_register(REG_ID, "ID after the resets together");
    check_register(REG_PAD_VALUE, "PAD_VALUE after the resets together");
    wait_init_frame();
    quick_run(4, 1);
    write_across_reset();
  endtask

  // Write frames that a chip reset of 150 ns overlaps, ended once the core is out of reset. Five
  // are paused before bit 47 and ended so that spi_cs_n rises in the cycle after edge 2, 3, 4, 5
  // or 6 of the release. Two are clocked to bit 47 before the reset and ended by bit 48, one in
  // the cycle after edge 2 and one 1.2 us after bit 47.
  task automatic write_across_reset();
    realtime last_bit;
    realtime rise_at;
    logic [7:0] value;
    string what;
    for (int k = 0; k < 7; k++) begin
      bit paused;
      paused = k < 5;
      value = 8'h2A + 8'(k);
      spi.open_frame(REG_PAD_VALUE, value);
      spi.clock_bits(paused ? 47 : 48);
      last_bit = $realtime - 2 * spi.half_period;
      fpga.expect_init();
      @(posedge clk);
      #(3.0);
      board.assert_reset();
      model.chip_reset();
      #(150.0);
      board.release_in_window();
      if (paused) begin
        rise_at = edge_after($realtime) + (k + 2.5) * board.clk_period;
        what = $sformatf("frame paused before bit 47, spi_cs_n rising after edge %0d", k + 2);
      end else if (k == 5) begin
        rise_at = edge_after($realtime) + 2.5 * board.clk_period;
        what = "frame clocked to bit 47, spi_cs_n rising after edge 2";
      end else begin
        rise_at = last_bit + 1200.0;
        what = "frame clocked to bit 47, spi_cs_n rising 1.2 us later";
      end
      #(rise_at - 10.0 - $realtime);
      spi.finish_frame(10.0);
      write_model(REG_PAD_VALUE, value);
      check_register(REG_PAD_VALUE, {"PAD_VALUE, ", what});
    end
    wait_init_frame();
  endtask

  // registers, malformed load traffic and a run, all cut by the next reset
  task automatic random_traffic();
    logic [63:0] program_words [$];
    logic [16:0] beats [$];
    for (logic [7:0] address = REG_CHANNEL_ENABLE; address <= REG_STROBE_PAR; address++) begin
      write_register(address, $urandom | 1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        write_register(REG_CHANNEL_BASE + 8'(4 * c + k), $urandom | 1);
      end
    end
    write_register(REG_FAIL_LOG_ADDR, $urandom | 1);
    write_register(REG_BIST_CONTROL, 32'h10 | $urandom_range(15, 0));
    write_register(REG_RUN_OPTIONS, 1);
    for (int k = 0; k < 40; k++) begin
      beats.push_back({1'($urandom), 16'($urandom)});
    end
    fpga.enable = 0;
    fpga.send_beats(beats);
    wait_clocks(20);
    model.status_unknown = '1;
    fpga.enable = 1;
  endtask

  // every register but ID and FAIL_LOG_DATA at its reset value
  task automatic check_reset_values();
    logic [7:0] address;
    for (address = REG_CHANNEL_ENABLE; address <= REG_FAIL_LOG_ADDR; address++) begin
      check_register(address, "after a chip reset");
    end
    for (address = REG_PARITY_ERROR; address <= REG_RUN_OPTIONS; address++) begin
      check_register(address, "after a chip reset");
    end
    for (address = REG_CHANNEL_BASE; address < REG_CHANNEL_BASE + 8'(4 * CHANNELS); address++) begin
      check_register(address, "after a chip reset");
    end
  endtask

  // whole clk cycles from the first clk edge after a time to a later time
  function automatic int cycles_after_edge(realtime from_time, realtime to_time);
    realtime first_edge;
    first_edge = board.last_edge - board.clk_period * $floor((board.last_edge - from_time) / board.clk_period);
    if (first_edge <= from_time) begin
      first_edge += board.clk_period;
    end
    return $rtoi((to_time - first_edge) / board.clk_period);
  endfunction

  localparam int BIST_CYCLES = 10 * RING_WORDS + 8;

  // BIST of all ten macros, injected failures, load traffic during BIST

  task automatic test_bist();
    logic [63:0] program_words [$];
    logic [63:0] junk [$];
    logic [31:0] data;
    int inject [3];
    realtime reset_latency;
    realtime bist_applied;
    realtime bist_length;
    realtime frame_length;
    realtime late_reset;
    int reset_cycles;
    watchdog_ns = 1500000.0;
    fpga.enable = 1;
    power_up();
    wait_init_frame();
    inject = '{-1, $urandom_range(7, 0), 9};
    // the first two BIST runs, one with a failing macro, must raise nothing under HOLD_FAIL
    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);

    // from the rise of spi_cs_n that ends a LOAD_RESET write to its initialization frame
    load_port_reset();
    reset_latency = fpga.init_frame_start - spi.last_deselect;
    reset_cycles = cycles_after_edge(spi.last_deselect, fpga.init_frame_start);

    foreach (inject[i]) begin
      if (inject[i] < 0) begin
        write_register(REG_BIST_CONTROL, 0);
      end else begin
        write_register(REG_BIST_CONTROL, 32'h10 | inject[i]);
      end
      // the failing fail-log macro is tested with STOP_ON_FAIL set, which BIST ignores
      if (i == 2) begin
        write_register(REG_RUN_OPTIONS, 1);
      end
      fpga.enable = 0;
      fpga.expect_init();
      control(CONTROL_BIST_START);
      bist_applied = spi.last_deselect;
      frame_length = spi.last_deselect - spi.last_select;

      // load traffic and START are refused while BIST runs
      wait_clocks(50);
      junk = '{junk_word(), junk_word()};
      fpga.send_burst(0, junk);
      fpga.send_burst(PROGRAM_BUFFER, junk);
      control(CONTROL_START);
      check_value(REG_FAIL_LOG_DATA, 0);
      check_value(REG_STATUS, 32'h26, 32'h26);
      read_register(REG_BIST_RESULT, data);
      if (data[17] !== 1'b1) begin
        fail($sformatf("BIST_RESULT %h while BIST runs", data));
      end

      // A LOAD_RESET 15 cycles before the end of BIST restarts the load-port reset, which then
      // ends 32 cycles after the write, not with BIST.
      late_reset = 0.0;
      if (i == 1) begin
        realtime target;
        target = bist_applied + bist_length - 15 * board.clk_period - frame_length;
        if ($realtime < target) begin
          #(target - $realtime);
        end
        control(CONTROL_LOAD_RESET);
        late_reset = spi.last_deselect;
        if (late_reset > bist_applied + bist_length - 6 * board.clk_period) begin
          fail("the LOAD_RESET missed the end of BIST");
        end
      end

      do begin
        wait_clocks(2000);
        read_register(REG_BIST_RESULT, data);
      end while (data[17] === 1'b1 && $realtime < watchdog_ns - 10000);
      model.bist_finished();
      check_register(REG_BIST_RESULT, "BIST_RESULT");
      if (i == 2) begin
        check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after BIST");
      end
      model.access_error = 1;
      check_register(REG_STATUS, "STATUS after BIST");
      write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);

      // a new init frame, then the program and the channels must be loaded again
      fpga.enable = 1;
      wait_init_frame();
      if (i == 0) begin
        bist_length = fpga.init_frame_start - bist_applied;
        note($sformatf("BIST_START to init frame %0.1f ns, LOAD_RESET to init frame %0.1f ns", bist_length,
                       reset_latency));
      end
      // BIST holds the load-port reset for 10 accesses at each address of a ring and 8 cycles of
      // lead and trail, from one cycle later than LOAD_RESET starts its 32 cycles
      if (late_reset == 0.0 &&
          cycles_after_edge(bist_applied, fpga.init_frame_start) != reset_cycles + BIST_CYCLES + 1 - 32) begin
        fail($sformatf("init frame %0d cycles after BIST_START and %0d after LOAD_RESET",
                       cycles_after_edge(bist_applied, fpga.init_frame_start), reset_cycles));
      end
      if (late_reset != 0.0) begin
        realtime latency;
        latency = fpga.init_frame_start - late_reset;
        if (latency < reset_latency - 4 * board.clk_period || latency > reset_latency + 4 * board.clk_period) begin
          fail($sformatf("init frame %0.1f ns after a LOAD_RESET near the end of BIST, %0.1f ns when stopped",
                         latency, reset_latency));
        end
      end
      set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
      write_register(REG_CHANNEL_ENABLE, 8'h81);
      set_descriptor(0, 30, 0, 2);
      set_descriptor(7, 21, 9, 2);
      add_random_entries(0, 60, 8);
      add_random_entries(7, 42, 8);
      stream.flush(0);
      stream.flush(7);
      scan_program(program_words);
      load_program(program_words);
      run_and_check(1000);
    end
    if (model.stuck_run != 0) begin
      stuck_bit_case();
    end
    hold_bist_cases();
    bist_control_refused();
  endtask

  // A stuck bit that the SRAM stand-in holds in one macro for this BIST run alone, with no
  // injection, fails that macro only.
  task automatic stuck_bit_case();
    logic [31:0] data;
    logic [4:0] control_before;
    watchdog_ns += 300000.0;
    control_before = model.bist_control;
    if (model.stuck_run != model.bist_runs + 1) begin
      fail($sformatf("the stuck bit is planted for BIST run %0d, this case makes run %0d", model.stuck_run,
                     model.bist_runs + 1));
    end
    write_register(REG_BIST_CONTROL, 0);
    fpga.enable = 0;
    fpga.expect_init();
    control(CONTROL_BIST_START);
    do begin
      wait_clocks(2000);
      read_register(REG_BIST_RESULT, data);
    end while (data[17] === 1'b1 && $realtime < watchdog_ns - 10000);
    model.bist_finished();
    check_register(REG_BIST_RESULT, $sformatf("BIST_RESULT with a bit stuck in word %0d of macro %0d", stuck_word,
                                              model.stuck_macro));
    note($sformatf("BIST_RESULT %h with a bit stuck in word %0d of macro %0d", data, stuck_word, model.stuck_macro));
    fpga.enable = 1;
    wait_init_frame();
    write_register(REG_BIST_CONTROL, control_before);
  endtask

  // a held pin stays high through BIST
  task automatic hold_bist_cases();
    logic [63:0] words [$];
    logic [31:0] data;
    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);
    write_register(REG_CHANNEL_ENABLE, 8'h00);
    for (int k = 0; k < 4; k++) begin
      words.push_back(vector_word(7'($urandom), 8'($urandom), 8'h00));
    end
    words.push_back(halt_word());
    load_program(words);
    plant_fails(1, 16'h0100, 16'h0000);
    run_and_check(200, 0);
    plant_first = -1;
    expect_held("a run with one fail", 1);

    fpga.enable = 0;
    fpga.expect_init();
    control(CONTROL_BIST_START);
    do begin
      wait_clocks(2000);
      read_register(REG_BIST_RESULT, data);
    end while (data[17] === 1'b1 && $realtime < watchdog_ns - 10000);
    model.bist_finished();
    check_register(REG_BIST_RESULT, "BIST_RESULT with the pin held");
    fpga.enable = 1;
    wait_init_frame();
    expect_held("BIST with the pin held", 1);

    write_register(REG_RUN_OPTIONS, 0);
    wait_clocks(10);
    expect_held("HOLD_FAIL written 0 after BIST", 0);
  endtask

  // A write to BIST_CONTROL while BIST runs is refused. The BIST run starts with CLEAR_STATUS,
  // so ACCESS_ERROR comes from that write alone, and a chip reset ends it.
  task automatic bist_control_refused();
    logic [31:0] data;
    write_register(REG_BIST_CONTROL, 32'h03);
    fpga.enable = 0;
    fpga.expect_init();
    write_register(REG_CONTROL, (32'(1) << CONTROL_CLEAR_STATUS) | (32'(1) << CONTROL_BIST_START));
    write_register(REG_BIST_CONTROL, 32'h18);
    check_register(REG_BIST_CONTROL, "BIST_CONTROL after a write while BIST runs");
    read_register(REG_STATUS, data);
    if (data[STATUS_BIST_RUNNING] !== 1'b1 || data[STATUS_ACCESS_ERROR] !== 1'b1) begin
      fail($sformatf("STATUS %h after a write to BIST_CONTROL while BIST runs, ACCESS_ERROR expected", data));
    end
    chip_reset();
    fpga.enable = 1;
    wait_init_frame();
  endtask

  // the board withholds data, so the stream stalls with its pins held and resumes exactly

  task automatic test_underrun();
    logic [63:0] program_words [$];
    int pulses_before;
    watchdog_ns = 600000.0;
    fpga.enable = 1;
    power_up();
    wait_init_frame();

    set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
    write_register(REG_PAD_VALUE, 8'($urandom));
    // every channel is inside a pattern whenever channel 2 runs dry, so each one's pattern
    // position must hold through the stalls
    write_register(REG_CHANNEL_ENABLE, 8'hFF);
    fpga.send_limit[2] = 12;
    for (int c = 0; c < CHANNELS; c++) begin
      set_descriptor(c, 120, 2 * c, 6);
      add_random_entries(c, 6 * 120, 8);
      stream.flush(c);
    end
    scan_program(program_words);
    load_program(program_words);

    // channel 2 gets 12 of its words before START and the rest once the stream has stalled
    wait_load_idle();
    stalls_allowed = 1;
    pulses_before = device.pulses;
    control(CONTROL_START);
    wait_run_start();
    while (run_stalls < 30 && in_run) begin
      @(posedge clk);
    end
    wait_clocks(200);
    fpga.send_limit[2] = 20;
    while (run_stalls < 60 && in_run) begin
      @(posedge clk);
    end
    fpga.send_limit[2] = '1;
    wait_run_end(10000);
    model.underrun_count = run_stalls;
    check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT");
    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT");
    if (run_stalls == 0) begin
      fail("the withheld data caused no stall");
    end
    if (device.pulses - pulses_before != run_vectors) begin
      fail($sformatf("%0d device clock pulses for %0d vectors", device.pulses - pulses_before, run_vectors));
    end
    note($sformatf("%0d vectors, %0d stalled", run_vectors, run_stalls));

    // a STOP during a stall ends the run without playing the waiting vector
    fpga.send_limit[1] = stream.size(1) + 15;
    for (int c = 0; c < CHANNELS; c++) begin
      add_random_entries(c, 6 * 120, 8);
      stream.flush(c);
    end
    wait_load_idle();
    control(CONTROL_START);
    wait_run_start();
    while (run_stalls < 10 && in_run) begin
      @(posedge clk);
    end
    stop_requested = 1;
    control(CONTROL_STOP);
    wait_run_end(2000);
    model.underrun_count = run_stalls;
    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT after a STOP in a stall");
    check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT after a STOP in a stall");
    fpga.send_limit[1] = '1;
    stalls_allowed = 0;
    load_port_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      add_random_entries(c, 6 * 120, 8);
      stream.flush(c);
    end
    wait_load_idle();
    run_and_check(4000);
    stall_symmetry();
    chain_end_cases();
    clear_after_stalls();
  endtask

  // Each channel alone, starved of words in the same way, must stall the stream in the same
  // vector slots. The channel has no word when START is accepted, so the first vector must wait
  // for it. It gets one word after that and one more at each stall, released after a delay that
  // alternates in pairs, so that the words reach the ring at both phases of the vector and of
  // the channel's own read arbitration.
  task automatic stall_symmetry();
    int reference [$];
    load_port_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(REG_CHANNEL_BASE + 8'(4 * c + 1), 12);
      write_register(REG_CHANNEL_BASE + 8'(4 * c + 2), 1);
      add_random_entries(c, 120, 8);
      stream.flush(c);
      fpga.send_limit[c] = stream.base(c);
    end
    wait_load_idle();
    stalls_allowed = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      int unsigned seen;
      write_register(REG_CHANNEL_ENABLE, 8'(1) << c);
      control(CONTROL_START);
      wait_clocks(50);
      if (in_run) begin
        fail($sformatf("channel %0d alone: a vector played before any of its words arrived", c));
      end
      fpga.send_limit[c]++;
      wait_run_start();
      for (int k = 0; k < 4 && in_run; k++) begin
        seen = run_stalls;
        while (run_stalls == seen && in_run) begin
          @(posedge clk);
        end
        wait_clocks((k / 2) % 2);
        fpga.send_limit[c]++;
        seen = run_vectors;
        while (run_vectors == seen && in_run) begin
          @(posedge clk);
        end
      end
      fpga.send_limit[c] = '1;
      wait_run_end(4000);
      if (c == 0) begin
        reference = stalled_slots;
        note($sformatf("channel 0 alone: %0d vectors, stalled in slots %p", run_vectors, stalled_slots));
      end else if (stalled_slots != reference) begin
        fail($sformatf("channel %0d alone stalled in slots %p, channel 0 in %p", c, stalled_slots, reference));
      end
    end
    stalls_allowed = 0;
  endtask

  // A channel that waits at the end of its chain takes no part in the vectors up to its next
  // pattern. Channel 2's chain of 21 ends at a word boundary while channel 5's chain of 200 goes
  // on, and the board holds back channel 2's next word. First it is sent at vector 60, before
  // the SHIFT that needs it, and then never, with channel 5 giving one pattern only.
  localparam int SHORT_CHAIN = 2;
  localparam int LONG_CHAIN = 5;

  task automatic chain_end_cases();
    logic [63:0] words [$];
    int expected [$];
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, (8'(1) << SHORT_CHAIN) | (8'(1) << LONG_CHAIN));
    set_descriptor(SHORT_CHAIN, ENTRIES_PER_WORD, 0, 2);
    set_descriptor(LONG_CHAIN, 200, 0, 2);
    add_random_entries(SHORT_CHAIN, 2 * ENTRIES_PER_WORD, 8);
    add_random_entries(LONG_CHAIN, 400, 8);
    stream.flush(LONG_CHAIN);
    fpga.send_limit[SHORT_CHAIN] = stream.size(SHORT_CHAIN) - 1;
    words = '{shift_word(), vector_word(), capture_word(10'd0), halt_word()};
    load_program(words);
    wait_load_idle();
    expected.delete();
    for (int pass = 0; pass < 2; pass++) begin
      plays(expected, 0, 200);
      plays(expected, 1);
      plays(expected, 2);
    end
    fork
      chain_end_run("next word sent at vector 60", expected);
      begin
        for (int k = 0; k < 4000 && !(in_run && slot >= 60); k++) begin
          @(posedge clk);
        end
        fpga.send_limit[SHORT_CHAIN] = '1;
      end
    join

    write_register(REG_CHANNEL_BASE + 8'(4 * LONG_CHAIN + 2), 1);
    add_random_entries(SHORT_CHAIN, 2 * ENTRIES_PER_WORD, 8);
    add_random_entries(LONG_CHAIN, 200, 8);
    stream.flush(LONG_CHAIN);
    fpga.send_limit[SHORT_CHAIN] = stream.size(SHORT_CHAIN) - 1;
    words = '{shift_word(), vector_word(), halt_word()};
    load_program(words);
    wait_load_idle();
    expected.delete();
    plays(expected, 0, 200);
    plays(expected, 1);
    chain_end_run("next word never sent", expected);
    check_value(REG_CHANNEL_BASE + 8'(4 * SHORT_CHAIN + 3), model.patterns_remaining[SHORT_CHAIN], 32'hFFFF);
    fpga.send_limit[SHORT_CHAIN] = '1;
  endtask

  // a run that must end at its HALT with no slot stalled, stopped from the host if it hangs
  task automatic chain_end_run(string name, int expected [$]);
    stalls_allowed = 1;
    control(CONTROL_START);
    wait_run_start();
    wait_run_end(2 * expected.size() + 200);
    if (in_run) begin
      stop_requested = 1;
      control(CONTROL_STOP);
      wait_run_end(2000);
    end
    stalls_allowed = 0;
    if (run_stalls != 0) begin
      fail($sformatf("%s: %0d slots stalled, the first at slot %0d", name, run_stalls, stalled_slots[0]));
    end
    model.underrun_count = 0;
    check_register(REG_UNDERRUN_COUNT, {name, ": UNDERRUN_COUNT"});
    check_register(REG_VECTOR_COUNT, {name, ": VECTOR_COUNT"});
    check_words(name, expected);
  endtask

  // CLEAR_STATUS after a run with stalls and failing vectors clears the fail counts and keeps
  // UNDERRUN_COUNT and VECTOR_COUNT
  task automatic clear_after_stalls();
    logic [63:0] words [$];
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h01);
    set_descriptor(0, 50, 0, 2);
    add_random_entries(0, 100, 8);
    stream.flush(0);
    fpga.send_limit[0] = stream.base(0) + 1;
    words = '{shift_word(6'($urandom), 8'($urandom), 8'h00), capture_word(10'd0), halt_word()};
    load_program(words);
    wait_load_idle();
    stalls_allowed = 1;
    plant_fails(5, 16'h0100, 16'h0100);
    fork
      run_and_check(1000, 0);
      begin
        for (int k = 0; k < 2000 && !in_run; k++) begin
          @(posedge clk);
        end
        while (in_run && run_stalls < 20) begin
          @(posedge clk);
        end
        fpga.send_limit[0] = '1;
      end
    join
    plant_first = -1;
    stalls_allowed = 0;
    if (run_stalls == 0 || model.fail_count == 0) begin
      fail($sformatf("the run before CLEAR_STATUS had %0d stalled slots and %0d failing vectors", run_stalls,
                     model.fail_count));
    end
    check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT");
    check_register(REG_FAIL_COUNT, "FAIL_COUNT");
    control(CONTROL_CLEAR_STATUS);
    check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT after CLEAR_STATUS");
    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT after CLEAR_STATUS");
    check_register(REG_FAIL_COUNT, "FAIL_COUNT after CLEAR_STATUS");
    check_register(REG_FAIL_LOG_COUNT, "FAIL_LOG_COUNT after CLEAR_STATUS");
    check_register(REG_STATUS, "STATUS after CLEAR_STATUS");
  endtask

  // descriptor errors, repeat counts, program load rules, LOOP and HALT

  task automatic test_descriptor();
    logic [63:0] program_words [$];
    logic [63:0] extra [$];
    watchdog_ns = 1000000.0;
    fpga.enable = 1;
    power_up();
    wait_init_frame();
    set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
    write_register(REG_PAD_VALUE, 8'($urandom));
    program_words = '{vector_word(), halt_word()};
    load_program(program_words);

    // L = 0, R = 0, P above the pad limit on an enabled channel refuse START
    write_register(REG_CHANNEL_ENABLE, 8'h06);
    set_descriptor(1, 10, 0, 1);
    set_descriptor(2, 0, 0, 1);
    refused_start("chain length 0");
    set_descriptor(2, 10, 0, 0);
    refused_start("repeat count 0");
    set_descriptor(2, 10, MAX_PAD_COUNT + 1, 1);
    refused_start($sformatf("pad count %0d", MAX_PAD_COUNT + 1));
    set_descriptor(2, 10, 65535, 1);
    refused_start("pad count 65535");

    // a disabled channel's descriptor does not matter
    write_register(REG_CHANNEL_ENABLE, 8'h02);
    add_random_entries(1, 10, 4);
    stream.flush(1);
    wait_load_idle();
    run_and_check(500);

    // repeat counts, each pattern taking new entries and LOOP running while any channel has more
    write_register(REG_CHANNEL_ENABLE, 8'h27);
    set_descriptor(0, 30, 6, 4);
    set_descriptor(1, 10, 20, 2);
    set_descriptor(2, 25, 0, 3);
    set_descriptor(5, 12, 3, 5);
    add_random_entries(0, 120, 4);
    add_random_entries(1, 20, 4);
    add_random_entries(2, 75, 4);
    add_random_entries(5, 60, 4);
    for (int c = 0; c < CHANNELS; c++) begin
      stream.flush(c);
    end
    program_words = '{vector_word(), shift_word(), vector_word(), capture_word(10'd1), vector_word(),
                      shift_word(), halt_word()};
    load_program(program_words);
    run_and_check(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(REG_CHANNEL_BASE + 8'(4 * c + 3), $sformatf("CH_STATUS[%0d] after the run", c));
    end

    // program words while running, or without PROG_LOAD since START, are dropped
    set_descriptor(0, 200, 0, 4);
    add_random_entries(0, 800, 4);
    stream.flush(0);
    write_register(REG_CHANNEL_ENABLE, 8'h01);
    program_words = '{shift_word(), capture_word(10'd0), halt_word()};
    load_program(program_words);
    wait_load_idle();
    control(CONTROL_START);
    wait_run_start();
    control(CONTROL_PROG_LOAD);
    extra = '{vector_word(), halt_word()};
    foreach (extra[w]) begin
      stream.add_word(PROGRAM_BUFFER, extra[w]);
    end
    wait_run_end(4000);
    check_register(REG_STATUS, "STATUS after program words while running");
    foreach (extra[w]) begin
      stream.add_word(PROGRAM_BUFFER, extra[w]);
    end
    wait_load_idle();
    check_register(REG_STATUS, "STATUS after program words without PROG_LOAD");
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
    add_random_entries(0, 800, 4);
    stream.flush(0);
    wait_load_idle();
    run_and_check(4000);

    // a program that loops on a middle word, with no channel enabled
    write_register(REG_CHANNEL_ENABLE, 8'h00);
    program_words = '{vector_word(), vector_word(), shift_word(), capture_word(10'd1), vector_word(),
                      halt_word()};
    load_program(program_words);
    run_and_check(500);

    // several commands in one CONTROL write
    write_register(REG_CHANNEL_ENABLE, 8'h01);
    program_words = '{shift_word(), capture_word(10'd0), halt_word()};
    load_program(program_words);
    write_register(REG_CONTROL, (32'(1) << CONTROL_START) | (32'(1) << CONTROL_STOP));
    wait_clocks(100);
    check_register(REG_STATUS, "STATUS after START with STOP");
    add_random_entries(0, 800, 4);
    stream.flush(0);
    wait_load_idle();
    write_register(REG_CONTROL, (32'(1) << CONTROL_CLEAR_STATUS) | (32'(1) << CONTROL_START));
    wait_run_end(4000);
    check_register(REG_STATUS, "STATUS after CLEAR_STATUS with START");
    fpga.expect_init();
    write_register(REG_CONTROL, (32'(1) << CONTROL_LOAD_RESET) | (32'(1) << CONTROL_PROG_LOAD));
    wait_init_frame();
    check_register(REG_STATUS, "STATUS after LOAD_RESET with PROG_LOAD");
    add_random_entries(0, 800, 4);
    stream.flush(0);
    wait_load_idle();
    write_register(REG_CONTROL, (32'(1) << CONTROL_START) | (32'(1) << CONTROL_BIST_START));
    wait_run_end(4000);
    check_register(REG_STATUS, "STATUS after START with BIST_START");
    check_register(REG_BIST_RESULT, "BIST_RESULT after START with BIST_START");
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);

    sequencer_cases();
    wrap_cases();
    if (DEEP_BUFFERS) begin
      upper_loop_case();
    end
  endtask

  // Directed programs for the sequencer: chains and cycles of taken LOOPs, a LOOP after a
  // one-vector SHIFT, SHIFT after SHIFT, a HALT behind a taken LOOP and the limit of eight LOOP
  // words. The drive bits of each word carry its address, and the words played are checked
  // against a list written out by hand.
  task automatic sequencer_cases();
    logic [63:0] words [$];
    int expected [$];

    // taken LOOP to taken LOOP to a third LOOP, back to the SHIFT; the five LOOPs after the HALT
    // are never reached and make eight, which is no load error
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h09);
    case_channel(0, 4, 1, 3);
    case_channel(3, 2, 0, 5);
    words = '{shift_word(6'd0), capture_word(10'd4, 6'd1), vector_word(7'd2), halt_word(),
              capture_word(10'd6, 6'd4), vector_word(7'd5), capture_word(10'd0, 6'd6), halt_word()};
    for (int k = 8; k < 13; k++) begin
      words.push_back(capture_word(10'(k), 6'(k)));
    end
    load_program(words);
    wait_load_idle();
    expected.delete();
    for (int pass = 0; pass < 4; pass++) begin
      plays(expected, 0, pass < 3 ? 5 : 2);
      plays(expected, 1);
      plays(expected, 4);
      plays(expected, 6);
    end
    plays(expected, 0, 2);
    plays(expected, 1);
    plays(expected, 2);
    run_directed("chain of three LOOPs", expected);
    check_register(REG_STATUS, "STATUS after a program of eight LOOP words");

    // two LOOPs that target each other, and a LOOP that targets itself, both cut by STOP
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h01);
    case_channel(0, 4, 0, 1);
    words = '{vector_word(7'd0), capture_word(10'd2, 6'd1), capture_word(10'd1, 6'd2), halt_word()};
    load_program(words);
    wait_load_idle();
    expected = '{0};
    for (int k = 0; k < 300; k++) begin
      plays(expected, 1 + k % 2);
    end
    run_directed_stopped("cycle of two LOOPs", 150, expected);
    words = '{capture_word(10'd0, 6'd0), halt_word()};
    load_program(words);
    expected.delete();
    plays(expected, 0, 600);
    run_directed_stopped("LOOP to itself", 150, expected);

    // LOOP after a SHIFT of one-vector patterns, taken three times, then not taken
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h42);
    case_channel(1, 1, 0, 4);
    case_channel(6, 1, 0, 2);
    words = '{shift_word(6'd0), capture_word(10'd0, 6'd1), halt_word()};
    load_program(words);
    wait_load_idle();
    expected.delete();
    for (int pass = 0; pass < 4; pass++) begin
      plays(expected, 0);
      plays(expected, 1);
    end
    run_directed("LOOP after one-vector SHIFT", expected);

    // SHIFT after SHIFT with equal chains
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h14);
    case_channel(2, 3, 0, 4);
    case_channel(4, 3, 0, 4);
    words = '{shift_word(6'd0), shift_word(6'd1), capture_word(10'd0, 6'd2), halt_word()};
    load_program(words);
    wait_load_idle();
    expected.delete();
    for (int pass = 0; pass < 2; pass++) begin
      plays(expected, 0, 3);
      plays(expected, 1, 3);
      plays(expected, 2);
    end
    run_directed("SHIFT after SHIFT, equal chains", expected);

    // Three SHIFTs in a row whose longest patterns are 7, 3 and 3 vectors, then 3, 1 and 1 once
    // only channel 7 has patterns left.
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h94);
    case_channel(2, 5, 2, 1);
    case_channel(4, 3, 0, 3);
    case_channel(7, 2, 1, 4);
    words = '{shift_word(6'd0), shift_word(6'd1), shift_word(6'd2), capture_word(10'd0, 6'd3), halt_word()};
    load_program(words);
    wait_load_idle();
    expected.delete();
    plays(expected, 0, 7);
    plays(expected, 1, 3);
    plays(expected, 2, 3);
    plays(expected, 3);
    plays(expected, 0, 3);
    plays(expected, 1);
    plays(expected, 2);
    plays(expected, 3);
    run_directed("SHIFT after SHIFT, unequal chains", expected);

    // a 4-vector SHIFT followed by a one-vector SHIFT, then both one vector long
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h60);
    case_channel(5, 1, 0, 3);
    case_channel(6, 4, 0, 1);
    words = '{shift_word(6'd0), shift_word(6'd1), capture_word(10'd0, 6'd2), halt_word()};
    load_program(words);
    wait_load_idle();
    expected.delete();
    plays(expected, 0, 4);
    plays(expected, 1);
    plays(expected, 2);
    plays(expected, 0);
    plays(expected, 1);
    plays(expected, 2);
    run_directed("SHIFT after SHIFT, one-vector pattern", expected);

    // a taken LOOP whose target is the HALT, with one pattern left over
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h08);
    case_channel(3, 2, 0, 2);
    words = '{vector_word(7'd0), shift_word(6'd1), capture_word(10'd4, 6'd2), vector_word(7'd3), halt_word()};
    load_program(words);
    wait_load_idle();
    expected = '{0, 1, 1, 2};
    run_directed("HALT through a taken LOOP", expected);
    check_register(REG_CHANNEL_BASE + 8'(4 * 3 + 3), "CH_STATUS[3] after a HALT with a pattern left");

    // Eight LOOP words, each taken. The first seven jump to the word after them and the eighth,
    // whose target word only the last slot of the loop table holds, back to the SHIFT.
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h10);
    case_channel(4, 2, 1, 3);
    words = '{shift_word(6'd0)};
    for (int k = 1; k < 8; k++) begin
      words.push_back(capture_word(10'(k + 1), 6'(k)));
    end
    words.push_back(capture_word(10'd0, 6'd8));
    words.push_back(halt_word());
    load_program(words);
    wait_load_idle();
    expected.delete();
    for (int pass = 0; pass < 3; pass++) begin
      plays(expected, 0, 3);
      for (int k = 1; k <= 8; k++) begin
        plays(expected, k);
      end
    end
    run_directed("eight LOOP words taken", expected);
    check_register(REG_STATUS, "STATUS after eight LOOP words taken");

    // a ninth LOOP word in one load sets LOAD_ERROR
    words.delete();
    for (int k = 0; k < 9; k++) begin
      words.push_back(capture_word(10'(k + 1), 6'(k)));
    end
    words.push_back(halt_word());
    load_program(words);
    check_register(REG_STATUS, "STATUS after a program of nine LOOP words");
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
  endtask

  // A program that fills the program space and one word more, which is dropped. Word 0 is a LOOP
  // to the last word but one, and the last two words are SHIFTs, so the run wraps from the last
  // word to word 0 both after the vectors and inside the loop. Each run is stopped in its second
  // pass.
  task automatic wrap_cases();
    logic [63:0] words [$];
    int expected [$];
    write_register(REG_CHANNEL_ENABLE, 8'h00);
    words = '{capture_word(PROGRAM_WORDS - 2, 6'd0)};
    while (words.size() < PROGRAM_WORDS - 2) begin
      words.push_back(vector_word(7'(words.size())));
    end
    words.push_back(shift_word(6'd22));
    words.push_back(shift_word(6'd23));
    words.push_back(vector_word());
    load_program(words);
    check_register(REG_STATUS, $sformatf("STATUS after a program word beyond address %0d",
                                         PROGRAM_WORDS - 1));
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);

    // no channel enabled, so the LOOP is not taken and every word plays once a pass
    expected.delete();
    for (int k = 0; k < PROGRAM_WORDS + 300; k++) begin
      plays(expected, k % PROGRAM_WORDS);
    end
    run_directed_stopped("wrap with no channel", PROGRAM_WORDS + 8, expected);

    // Channel 2 has one-vector patterns and channel 5 three-vector ones, so the LOOP at word 0
    // follows SHIFTs of 3, then 1 vector, is taken three times and then falls through to the
    // vectors.
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h24);
    case_channel(2, 1, 0, 5);
    case_channel(5, 2, 1, 2);
    wait_load_idle();
    expected = '{0};
    plays(expected, PROGRAM_WORDS - 2, 3);
    plays(expected, PROGRAM_WORDS - 1, 3);
    for (int pass = 0; pass < 2; pass++) begin
      plays(expected, 0);
      plays(expected, PROGRAM_WORDS - 2);
      plays(expected, PROGRAM_WORDS - 1);
    end
    for (int k = 0; k < 400; k++) begin
      plays(expected, k);
    end
    run_directed_stopped("wrap inside the loop", 40, expected);
  endtask

  // A LOOP at word 1,599 back to word 1,200, both beyond the standard die's program space, taken
  // twice while channel 6 has patterns left. Ten bits of target would take it to word 176, whose
  // random vector differs.
  task automatic upper_loop_case();
    logic [63:0] words [$];
    int expected [$];
    watchdog_ns += 200000.0;
    load_port_reset();
    write_register(REG_CHANNEL_ENABLE, 8'h40);
    case_channel(6, 1, 0, 3);
    while (words.size() < 1599) begin
      words.push_back(words.size() == 1300 ? shift_word() : vector_word());
    end
    words.push_back(capture_word(1200));
    words.push_back(halt_word());
    load_program(words);
    check_register(REG_STATUS, "STATUS after a program of 1,601 words");
    wait_load_idle();
    expected.delete();
    for (int k = 0; k < 1600; k++) begin
      plays(expected, k);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 1200; k < 1600; k++) begin
        plays(expected, k);
      end
    end
    run_directed("LOOP from word 1,599 to word 1,200", expected, 2 * expected.size() + 1000);
    check_register(REG_CHANNEL_BASE + 8'(4 * 6 + 3), "CH_STATUS[6] after the LOOPs above word 1,023");
  endtask

  function automatic void plays(ref int list [$], input int word, input int count = 1);
    repeat (count) begin
      list.push_back(word);
    end
  endfunction

  // Descriptor and entries of one channel for a directed program. The first entry of every
  // pattern drives the inverse of the pad value and is compared, so that a pattern started a
  // vector early or late shows on the pins.
  task automatic case_channel(int channel, int length, int pad, int repeats);
    set_descriptor(channel, length, pad, repeats);
    for (int k = 0; k < repeats; k++) begin
      stream.add_entry(channel, make_entry(~model.pad_value[channel], 1'($urandom), 1'b0));
      add_random_entries(channel, length - 1, 4);
    end
    stream.flush(channel);
  endtask

  // a directed run that ends at a HALT with no vector lost, added or stalled
  task automatic run_directed(string name, int expected [$], int timeout_cycles = 1000);
    stalls_allowed = 0;
    plant_one_in = 3;
    control(CONTROL_START);
    wait_run_start();
    wait_run_end(timeout_cycles);
    plant_one_in = 0;
    model.underrun_count = 0;
    check_register(REG_UNDERRUN_COUNT, {name, ": UNDERRUN_COUNT"});
    check_register(REG_VECTOR_COUNT, {name, ": VECTOR_COUNT"});
    if (run_vectors != expected.size() || model.vector_count != expected.size()) begin
      fail($sformatf("%s: %0d vectors at the pins, %0d in the model, %0d written out", name, run_vectors,
                     model.vector_count, expected.size()));
    end
    check_words(name, expected);
  endtask

  // the same for a run that a STOP ends once it has played the given number of vectors
  task automatic run_directed_stopped(string name, int vectors, int expected [$]);
    stalls_allowed = 0;
    plant_one_in = 3;
    control(CONTROL_START);
    wait_run_start();
    while (in_run && run_vectors < vectors) begin
      @(posedge clk);
    end
    stop_requested = 1;
    control(CONTROL_STOP);
    wait_run_end(2000);
    plant_one_in = 0;
    model.underrun_count = 0;
    check_register(REG_UNDERRUN_COUNT, {name, ": UNDERRUN_COUNT"});
    check_register(REG_VECTOR_COUNT, {name, ": VECTOR_COUNT"});
    if (run_vectors < vectors || run_vectors > expected.size()) begin
      fail($sformatf("%s: %0d vectors played before the STOP", name, run_vectors));
    end
    while (expected.size() > played_words.size()) begin
      void'(expected.pop_back());
    end
    check_words(name, expected);
  endtask

  // words of the vectors played, in order
  function automatic void check_words(string name, int expected [$]);
    foreach (expected[k]) begin
      if (k >= played_words.size() || played_words[k] != expected[k]) begin
        fail($sformatf("%s: vector %0d played word %0d, expected word %0d", name, k,
                       k < played_words.size() ? played_words[k] : -1, expected[k]));
        return;
      end
    end
    if (played_words.size() != expected.size()) begin
      fail($sformatf("%s: %0d vectors played, %0d expected", name, played_words.size(), expected.size()));
    end
  endfunction

  task automatic refused_start(string why);
    control(CONTROL_START);
    wait_clocks(100);
    if (in_run) begin
      fail($sformatf("START accepted with %s", why));
    end
    check_register(REG_STATUS, $sformatf("STATUS after START with %s", why));
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
  endtask

  // fail log filling up, read while it writes, and CLEAR_STATUS

  task automatic test_fail_log();
    logic [63:0] program_words [$];
    watchdog_ns = 700000.0;
    fpga.enable = 1;
    power_up();
    wait_init_frame();
    set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
    write_register(REG_PAD_VALUE, 8'($urandom));
    write_register(REG_CHANNEL_ENABLE, 8'h01);
    set_descriptor(0, 1200, 0, 1);
    add_random_entries(0, 1200, 2);
    stream.flush(0);
    program_words = '{shift_word(6'h15, 8'h5A, 8'h00), halt_word()};
    load_program(program_words);
    wait_load_idle();

    // every vector fails, so the log writes every other cycle while it is read
    plant_every_vector = 1;
    control(CONTROL_START);
    wait_run_start();
    wait_clocks(200);
    write_register(REG_FAIL_LOG_ADDR, 0);
    while (in_run && run_vectors < 1100) begin
      check_register(REG_FAIL_LOG_DATA, "FAIL_LOG_DATA while the log writes");
    end
    wait_run_end(4000);
    plant_every_vector = 0;
    check_register(REG_FAIL_COUNT, "FAIL_COUNT");
    check_register(REG_FAIL_LOG_COUNT, "FAIL_LOG_COUNT");
    check_register(REG_STATUS, "STATUS with the log full");
    check_register(REG_FAIL_LOG_ADDR, "FAIL_LOG_ADDR after reads");
    check_fail_log(0, 2);
    check_fail_log(255, 2);
    check_fail_log(509, 3);
    check_register(REG_FAIL_LOG_ADDR, "FAIL_LOG_ADDR after the last entry");

    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
    check_register(REG_STATUS, "STATUS after CLEAR_STATUS");
    check_register(REG_FAIL_COUNT, "FAIL_COUNT after CLEAR_STATUS");
    check_register(REG_FAIL_LOG_COUNT, "FAIL_LOG_COUNT after CLEAR_STATUS");

    // the log fills again from entry 0, and every channel plays a word of bad parity
    write_register(REG_CHANNEL_ENABLE, 8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      int length;
      int bad_word;
      length = c == 0 ? 300 : 40 + 9 * c;
      bad_word = stream.size(c) + c % 2;
      set_descriptor(c, length, c, 1);
      add_random_entries(c, length, 2);
      stream.set_word(c, bad_word, stream.word(c, bad_word) ^ (64'd1 << 63));
      stream.flush(c);
    end
    wait_load_idle();
    plant_one_in = 6;
    run_and_check(2000);
    check_fail_log(0, 4);
    check_register(REG_PARITY_ERROR, "PARITY_ERROR after words of bad parity");
    if (model.parity_error != 8'hFF) begin
      fail($sformatf("words of bad parity played on channels %b only", model.parity_error));
    end
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
    check_register(REG_PARITY_ERROR, "PARITY_ERROR after CLEAR_STATUS");
    check_register(REG_STATUS, "STATUS after CLEAR_STATUS");
    stop_on_fail_cases();
    hold_fail_cases();
    fail_log_limit();
  endtask

  // Exactly 512 failing vectors fill the log and leave FAIL_LOG_FULL clear, and the 513th of a
  // second run is dropped and sets it.
  task automatic fail_log_limit();
    logic [63:0] words [$];
    // the other timing sets and CH_PAD[0] are still 0 from the chip reset that ends the hold fail cases
    write_register(REG_DRIVE_FORMAT_PAR, {FORMAT_RZ, FORMAT_NRZ_START, 12'($urandom)});
    write_register(REG_CHANNEL_ENABLE, 8'h01);
    write_register(REG_CHANNEL_BASE + 8'(2), 1);
    add_random_entries(0, 2 * FAIL_LOG_ENTRIES + 1, 2);
    stream.flush(0);
    words = '{shift_word(6'h15, 8'h5A, 8'h00), halt_word()};
    load_program(words);
    wait_load_idle();
    plant_every_vector = 1;
    for (int extra = 0; extra < 2; extra++) begin
      string what;
      what = $sformatf("after %0d failing vectors", FAIL_LOG_ENTRIES + extra);
      write_register(REG_CHANNEL_BASE, FAIL_LOG_ENTRIES + extra);
      run_and_check(2 * FAIL_LOG_ENTRIES + 200, 0);
      if (model.fail_count != FAIL_LOG_ENTRIES + extra) begin
        fail($sformatf("%0d failing vectors, the bench planted %0d", model.fail_count, FAIL_LOG_ENTRIES + extra));
      end
      check_register(REG_FAIL_COUNT, {"FAIL_COUNT ", what});
      check_register(REG_FAIL_LOG_COUNT, {"FAIL_LOG_COUNT ", what});
      check_register(REG_STATUS, {"STATUS ", what});
    end
    plant_every_vector = 0;
  endtask

  // Stop on fail. Pin 0 and pin 8 strobe at the start edge, pin 1 and pin 9 at the mid edge.
  // Each case plants the first failing compare in one vector and further fails in every vector
  // after it, so that the vectors in flight are compared, counted and logged.
  task automatic stop_on_fail_cases();
    logic [63:0] words [$];
    plant_one_in = 0;
    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after reset");
    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_STOP_ON_FAIL);
    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS");

    // parallel pins only, 160 vectors and a HALT
    write_register(REG_CHANNEL_ENABLE, 8'h00);
    write_register(REG_STROBE_PAR, 8'h02);
    for (int k = 0; k < 160; k++) begin
      words.push_back(vector_word(7'($urandom), 8'($urandom), 8'($urandom) & 8'hFC));
    end
    words.push_back(halt_word());
    load_program(words);

    stop_on_fail_run("parallel start strobe", 20, 16'h0100, 16'h0200, 23, 3);
    check_register(REG_FAIL_LOG_COUNT, "FAIL_LOG_COUNT after stop on fail");
    check_register(REG_STATUS, "STATUS after stop on fail");
    check_fail_log(2, 1);

    // the write of 0 is refused, so the run still stops
    plant_fails(140, 16'h0200, 16'h0100);
    control(CONTROL_START);
    wait_run_start();
    write_register(REG_RUN_OPTIONS, 0);
    if (!in_run) begin
      fail("RUN_OPTIONS write landed after the run");
    end
    stop_on_fail_run("parallel mid strobe", 140, 16'h0200, 16'h0100, 144, 4, 0);
    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after a write while running");
    check_register(REG_STATUS, "STATUS after a RUN_OPTIONS write while running");
    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);

    stop_on_fail_run("fail in the last vector before HALT", 159, 16'h0200, 16'h0000, 160, 1);
    stop_on_fail_run("HALT inside the window", 157, 16'h0200, 16'h0100, 160, 3);

    // a host STOP well before the failing vector ends the run alone
    plant_fails(150, 16'h0100, 16'h0000);
    control(CONTROL_START);
    wait_run_start();
    stop_requested = 1;
    control(CONTROL_STOP);
    wait_run_end(1000);
    plant_first = -1;
    if (run_vectors >= 150) begin
      fail($sformatf("host STOP: %0d vectors played", run_vectors));
    end
    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT after a host STOP");
    check_register(REG_FAIL_COUNT, "FAIL_COUNT after a host STOP");

    // Channel 0 keeps its chain of 300 cut to 40 and channel 1 its chain of 49 behind one pad
    // bit, so the SHIFT plays 50 vectors and the capture vector is vector 50.
    write_register(REG_STROBE_CH, 8'h02);
    write_register(REG_CHANNEL_ENABLE, 8'h03);
    write_register(REG_CHANNEL_BASE, 40);
    write_register(REG_CHANNEL_BASE + 8'(2), 2);
    write_register(REG_CHANNEL_BASE + 8'(6), 2);
    words = '{shift_word(6'($urandom), 8'($urandom), 8'($urandom) & 8'hFC),
              capture_word(10'd0, 6'($urandom), 8'($urandom), 8'($urandom) & 8'hFC), halt_word()};
    load_program(words);

    stop_on_fail_patterns();
    stop_on_fail_run("channel start strobe", 10, 16'h0001, 16'h0002, 13, 3);
    stop_on_fail_patterns();
    stop_on_fail_run("channel mid strobe", 20, 16'h0002, 16'h0001, 24, 4);
    check_fail_log(3, 1);

    // both strobes fail in the capture vector, and the next pattern has begun at the stop
    stop_on_fail_patterns();
    stop_on_fail_run("capture vector", 50, 16'h0300, 16'h0001, 53, 3);
    check_value(REG_CHANNEL_BASE + 8'(3), model.patterns_remaining[0], 32'hFFFF);

    // channel 0 holds one word, so the slots after the failing vector stall
    stop_on_fail_patterns(1);
    stalls_allowed = 1;
    stop_on_fail_run("stalls after the failing vector", 19, 16'h0200, 16'h0000, 21, 1);
    stalls_allowed = 0;
    fpga.send_limit[0] = '1;
    if (run_stalls == 0 || stalled_slots[0] > model.stop_slot) begin
      fail($sformatf("no stall in the slots after the failing vector, stalled slots %p", stalled_slots));
    end
    check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT after stop on fail");
  endtask

  // fresh patterns after a load-port reset, every entry compared
  task automatic stop_on_fail_patterns(int channel_words = 0);
    load_port_reset();
    if (channel_words != 0) begin
      fpga.send_limit[0] = stream.base(0) + channel_words;
    end
    add_compared_entries(0, 80);
    add_compared_entries(1, 98);
    wait_load_idle();
  endtask

  function automatic void add_compared_entries(int channel, int count);
    for (int k = 0; k < count; k++) begin
      stream.add_entry(channel, make_entry(1'($urandom), 1'($urandom), 1'b0));
    end
    stream.flush(channel);
  endfunction

  function automatic void plant_fails(int first, logic [15:0] first_pins, logic [15:0] later_pins);
    plant_first = first;
    plant_first_pins = first_pins;
    plant_later_pins = later_pins;
  endfunction

  // A run under stop on fail with the vectors and failing vectors written out by hand. A run
  // that does not end is stopped from the host, so that the next case starts clean.
  task automatic stop_on_fail_run(string name, int first, logic [15:0] first_pins, logic [15:0] later_pins,
                                  int vectors, int fails, bit start = 1);
    plant_fails(first, first_pins, later_pins);
    if (start) begin
      control(CONTROL_START);
      wait_run_start();
    end
    wait_run_end(1000);
    if (in_run) begin
      stop_requested = 1;
      control(CONTROL_STOP);
      wait_run_end(2000);
    end
    plant_first = -1;
    model.underrun_count = run_stalls;
    if (run_vectors != vectors || model.fail_count != fails) begin
      fail($sformatf("%s: %0d vectors played and %0d failed, expected %0d and %0d", name, run_vectors,
                     model.fail_count, vectors, fails));
    end
    check_register(REG_VECTOR_COUNT, {name, ": VECTOR_COUNT"});
    check_register(REG_FAIL_COUNT, {name, ": FAIL_COUNT"});
  endtask

  // Hold fail. Pin 8 strobes at the start edge and pin 9 at the mid edge, as in the stop on fail
  // cases, whose channel program is still loaded. Each case ends with the pin checked, and the
  // monitor checks it in every cycle against the level that the model holds.
  task automatic hold_fail_cases();
    logic [63:0] words [$];

    // both strobes of the capture vector fail, and the pin stays high past the HALT
    stop_on_fail_patterns();
    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);
    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS with HOLD_FAIL");
    stop_on_fail_run("held capture vector", 50, 16'h0300, 16'h0000, 102, 1);
    expect_held("fail in the capture vector", 1);
    load_port_reset();
    expect_held("load-port reset", 1);

    // parallel pins only, 160 vectors and a HALT
    write_register(REG_CHANNEL_ENABLE, 8'h00);
    for (int k = 0; k < 160; k++) begin
      words.push_back(vector_word(7'($urandom), 8'($urandom), 8'($urandom) & 8'hFC));
    end
    words.push_back(halt_word());
    load_program(words);

    // START drops the held pin and the next run's fail raises it again. A write that would flip
    // both bits while running is refused.
    plant_fails(4, 16'h0100, 16'h0000);
    write_between_edges(REG_CONTROL, 32'(1) << CONTROL_START);
    check_release("START");
    wait_run_start();
    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_STOP_ON_FAIL);
    if (!in_run) begin
      fail("RUN_OPTIONS write landed after the run");
    end
    wait_run_end(1000);
    plant_first = -1;
    if (run_vectors != 160) begin
      fail($sformatf("held run: %0d vectors played, expected 160", run_vectors));
    end
    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after a write while running");
    check_register(REG_STATUS, "STATUS after a RUN_OPTIONS write while running");
    expect_held("run ended by its HALT", 1);
    control(CONTROL_CLEAR_STATUS);
    check_register(REG_STATUS, "STATUS after CLEAR_STATUS with the pin held");
    expect_held("CLEAR_STATUS", 1);

    write_between_edges(REG_RUN_OPTIONS, 0);
    check_release("HOLD_FAIL written 0");
    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after HOLD_FAIL written 0");

    // a mid-strobe fail, then a host STOP
    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);
    plant_fails(2, 16'h0200, 16'h0000);
    control(CONTROL_START);
    wait_run_start();
    stop_requested = 1;
    control(CONTROL_STOP);
    wait_run_end(1000);
    plant_first = -1;
    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT after a host STOP with the pin held");
    check_register(REG_FAIL_COUNT, "FAIL_COUNT after a host STOP with the pin held");
    expect_held("host STOP", 1);

    // with STOP_ON_FAIL too, the failing vectors in flight change nothing
    write_register(REG_RUN_OPTIONS, 32'h3);
    stop_on_fail_run("held stop on fail", 20, 16'h0100, 16'h0200, 23, 3);
    expect_held("stop on fail", 1);

    // the last vector's pass_fail cycle comes after busy has fallen
    stop_on_fail_run("held last vector", 159, 16'h0200, 16'h0000, 160, 1);
    expect_held("fail in the last vector before the HALT", 1);
    hold_conflict_cases();

    chip_reset();
    if (pass_fail !== 1'b0) begin
      fail($sformatf("pass_fail %b after a chip reset with the pin held", pass_fail));
    end
    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after a chip reset");
    wait_init_frame();
  endtask

  localparam int CONFLICT_VECTORS = 240;

  // START, HOLD_FAIL = 0 and HOLD_FAIL = 1 applied in cycle C + 1, C + 2 or C + 3, where C begins
  // at the failing mid strobe of a run's last vector. No write can be applied in C or earlier,
  // because the sequencer still runs in C and refuses it.
  task automatic hold_conflict_cases();
    logic [63:0] words [$];
    for (int k = 0; k < CONFLICT_VECTORS; k++) begin
      words.push_back(vector_word(7'($urandom), 8'($urandom), 8'($urandom) & 8'hFC));
    end
    words.push_back(halt_word());
    load_program(words);

    for (int offset = 1; offset <= 3; offset++) begin
      // START: high up to W + 2, low from W + 3
      write_register(REG_RUN_OPTIONS, 0);
      write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);
      write_after_last_fail($sformatf("START in C + %0d", offset), REG_CONTROL, 32'(1) << CONTROL_START,
                            offset);
      expect_held($sformatf("START in C + %0d", offset), 0);

      // HOLD_FAIL = 0: the compare is held, and released from W + 3
      write_after_last_fail($sformatf("HOLD_FAIL = 0 in C + %0d", offset), REG_RUN_OPTIONS, 0, offset);
      expect_held($sformatf("HOLD_FAIL = 0 in C + %0d", offset), 0);

      // HOLD_FAIL = 1: the compare was strobed before W, so it gives a single cycle
      write_after_last_fail($sformatf("HOLD_FAIL = 1 in C + %0d", offset), REG_RUN_OPTIONS,
                            32'(1) << RUN_OPTIONS_HOLD_FAIL, offset);
      expect_held($sformatf("HOLD_FAIL = 1 in C + %0d", offset), 0);
      check_register(REG_RUN_OPTIONS, $sformatf("RUN_OPTIONS after HOLD_FAIL = 1 in C + %0d", offset));
    end
    write_register(REG_RUN_OPTIONS, 0);
  endtask

  // A run whose last vector fails at its mid strobe, with a write shifted while the run plays and
  // ended by spi_cs_n so that the core applies it in the given cycle after that strobe. A START
  // starts a second run with no fail.
  task automatic write_after_last_fail(string name, logic [7:0] address, logic [31:0] data, int offset);
    realtime deselect_at;
    plant_fails(CONFLICT_VECTORS - 1, 16'h0200, 16'h0000);
    control(CONTROL_START);
    wait_run_start();
    spi.write(address, data, 1);
    do begin
      @(posedge clk);
      #2.5;
    end while (in_run && !(edge_is_start && run_vectors == CONFLICT_VECTORS - 2));
    if (!in_run) begin
      fail($sformatf("%s: the run ended before its write could be placed", name));
    end

    // the last vector's mid edge is the fifth edge from here, and W begins at the third edge
    // after spi_cs_n rises
    deselect_at = edge_time + (offset + 2.5) * board.clk_period - spi.deselect_delay;
    #(deselect_at - $realtime);
    spi.deselect();
    while (in_run) begin
      @(posedge clk);
    end
    #1;
    plant_first = -1;
    write_model(address, data);
    wait_run_end(1000);
    if (run_vectors != CONFLICT_VECTORS) begin
      fail($sformatf("%s: %0d vectors played, expected %0d", name, run_vectors, CONFLICT_VECTORS));
    end
    check_register(REG_VECTOR_COUNT, {name, ": VECTOR_COUNT"});
    check_register(REG_FAIL_COUNT, {name, ": FAIL_COUNT"});
    check_register(REG_STATUS, {name, ": STATUS"});
  endtask

  // A register write whose spi_cs_n rises half a period after a clk edge, so that the edge counts
  // of a release are clear of the crossing's sampling edge.
  task automatic write_between_edges(logic [7:0] address, logic [31:0] data);
    spi.write(address, data, 1);
    @(posedge clk);
    #(2.5 * board.clk_period - spi.deselect_delay);
    spi.deselect();
    write_model(address, data);
  endtask

  // pin and model level a cycle on
  task automatic expect_held(string name, bit level);
    wait_clocks(2);
    #1;
    if (pass_fail !== level || model.fail_held != level) begin
      fail($sformatf("%s: pass_fail %b and the model's held level %b, expected %b", name, pass_fail,
                     model.fail_held, level));
    end
  endtask

  // the held pin high in the cycle before the release edge and low from it
  task automatic check_release(string name);
    realtime release_edge;
    int edges;
    release_edge = hold_release_at;
    edges = WRITE_APPLIED_EDGE + HOLD_RELEASE_CYCLES;
    if (release_edge == 0 || !model.fail_held) begin
      fail($sformatf("%s: no held pin to release", name));
      return;
    end
    #(release_edge - board.clk_period + 1.0 - $realtime);
    if (pass_fail !== 1'b1) begin
      fail($sformatf("%s: pass_fail %b before clk edge %0d after spi_cs_n rose, expected still high", name,
                     pass_fail, edges));
    end
    #(board.clk_period);
    if (pass_fail !== 1'b0) begin
      fail($sformatf("%s: pass_fail %b from clk edge %0d after spi_cs_n rose, expected low", name, pass_fail,
                     edges));
    end
  endtask

  // random short programs against the model

  localparam int PROGRAM_RUNS = 28;

  task automatic test_programs();
    logic [63:0] words [$];
    int length [CHANNELS];
    int pad [CHANNELS];
    int repeats [CHANNELS];
    int runs;
    int kept_runs;
    int stalled_runs;
    watchdog_ns = 2000000.0;
    fpga.enable = 1;
    power_up();
    wait_init_frame();
    set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
    write_register(REG_PAD_VALUE, 8'($urandom));
    kept_runs = 0;
    stalled_runs = 0;

    for (runs = 0; runs < PROGRAM_RUNS && total_errors() == 0; runs++) begin
      logic [7:0] enable;
      int candidates [$];
      int most_repeats;
      int last;
      int shifts;
      int jumps;
      int withheld;
      bit keep;
      bit late;

      // A channel's descriptor is drawn again in one run of three only, because a register write
      // takes as long as a short run.
      enable = $urandom_range(9, 0) == 0 ? 8'h00 : 8'($urandom);
      most_repeats = 0;
      last = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (runs == 0 || $urandom_range(2, 0) == 0) begin
          length[c] = $urandom_range(3, 1);
          pad[c] = $urandom_range(2, 0);
          repeats[c] = $urandom_range(4, 1);
        end
        if (enable[c] && repeats[c] >= most_repeats) begin
          most_repeats = repeats[c];
          last = c;
        end
      end
      if ($urandom_range(9, 0) == 0) begin
        load_port_reset();
      end

      // the program of the last run again, if it still halts
      keep = words.size() != 0 && $urandom_range(2, 0) == 0 &&
             program_steps(words, most_repeats, shifts, jumps) > 0;
      if (!keep) begin
        random_program(words, most_repeats, shifts);
      end

      // A channel whose patterns run on past the word that it has begun can have its last word
      // withheld, so that the stream stalls. The patterns of a run fit in one word, so the chain
      // length of that channel is picked to reach past it.
      candidates.delete();
      for (int c = 0; c < CHANNELS; c++) begin
        if (enable[c] && entries_left(c) > 0 && entries_left(c) < entries_needed(shifts, 3, repeats[c])) begin
          candidates.push_back(c);
        end
      end
      withheld = -1;
      if (candidates.size() != 0) begin
        withheld = candidates[$urandom_range(candidates.size() - 1, 0)];
        do begin
          length[withheld] = $urandom_range(3, 1);
        end while (entries_needed(shifts, length[withheld], repeats[withheld]) <= entries_left(withheld));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        int needed;
        needed = entries_needed(shifts, length[c], repeats[c]) - entries_left(c);
        if (enable[c] && needed > 0) begin
          add_random_entries(c, needed, 4);
          stream.flush(c);
        end
      end
      if (withheld >= 0) begin
        fpga.send_limit[withheld] = stream.size(withheld) - 1;
      end

      // channel registers before the program load, or just before START
      late = $urandom_range(2, 0) == 0;
      if (!late) begin
        write_channels(enable, length, pad, repeats, -1);
      end
      if (!keep) begin
        load_program(words);
      end
      wait_load_idle();
      if (late) begin
        write_channels(enable, length, pad, repeats, last);
      end

      stalls_allowed = withheld >= 0;
      fork
        run_and_check(4000, 0);
        if (withheld >= 0) begin
          release_withheld(withheld);
        end
      join
      if (withheld >= 0) begin
        check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT");
      end
      stalls_allowed = 0;
      kept_runs += keep;
      stalled_runs += run_stalls != 0;
      if (trace) begin
        note($sformatf("run %0d: enable %h, %0d words, kept %0d, late %0d, withheld %0d, %0d vectors, %0d stalled",
                       runs, enable, words.size(), keep, late, withheld, run_vectors, run_stalls));
      end

      if (total_errors() != 0) begin
        note($sformatf("run %0d failed: enable %h, kept %0d, program %p", runs, enable, keep, words));
      end
    end
    note($sformatf("%0d runs, %0d of a kept program, %0d stalled", runs, kept_runs, stalled_runs));
  endtask

  // sent after a few stalls, or at the end of the run
  task automatic release_withheld(int channel);
    int stalls;
    stalls = $urandom_range(8, 1);
    for (int k = 0; k < 2000 && !in_run; k++) begin
      @(posedge clk);
    end
    while (in_run && run_stalls < stalls) begin
      @(posedge clk);
    end
    fpga.send_limit[channel] = '1;
  endtask

  function automatic int entries_left(int channel);
    return int'(stream.size(channel) * ENTRIES_PER_WORD) - int'(model.consumed[channel]);
  endfunction

  // entries of the patterns shifted, and the first of the next, which the stream carries although
  // no vector of the run starts that pattern
  function automatic int entries_needed(int shifts, int length, int repeats);
    return shifts < repeats ? shifts * length + 1 : repeats * length;
  endfunction

  // Enable and descriptors, each register written only if it changes. A channel given as last
  // comes last, with its repeat count written in any case.
  task automatic write_channels(logic [7:0] enable, int length [CHANNELS], int pad [CHANNELS],
                                int repeats [CHANNELS], int last);
    if (model.channel_enable != enable) begin
      write_register(REG_CHANNEL_ENABLE, enable);
    end
    for (int k = 1; k <= CHANNELS; k++) begin
      int c;
      c = (last + k + CHANNELS) % CHANNELS;
      if (!enable[c]) begin
        continue;
      end
      if (model.chain_length[c] != length[c]) begin
        write_register(REG_CHANNEL_BASE + 8'(4 * c), length[c]);
      end
      if (model.pad_count[c] != pad[c]) begin
        write_register(REG_CHANNEL_BASE + 8'(4 * c + 1), pad[c]);
      end
      if (model.repeat_count[c] != repeats[c] || c == last) begin
        write_register(REG_CHANNEL_BASE + 8'(4 * c + 2), repeats[c]);
      end
    end
  endtask

  // 2 to 10 words ending in HALT, at most eight of them LOOPs, that halt within 300 steps, the
  // one of eight with the most LOOPs taken
  function automatic void random_program(ref logic [63:0] words [$], input int most_repeats,
                                         output int shifts);
    int most_jumps;
    most_jumps = -1;
    for (int k = 0; k < 8; k++) begin
      logic [63:0] candidate [$];
      int size;
      int loops;
      int candidate_shifts;
      int jumps;
      do begin
        size = $urandom_range(10, 2);
        loops = 0;
        candidate.delete();
        for (int w = 0; w < size - 1; w++) begin
          int pick;
          pick = $urandom_range(99, 0);
          if (pick < 30) begin
            candidate.push_back(shift_word());
          end else if (pick < 75 && loops < MAX_PROGRAM_LOOPS) begin
            candidate.push_back(capture_word(10'($urandom_range(size - 1, 0))));
            loops++;
          end else if (pick < 97) begin
            candidate.push_back(vector_word());
          end else begin
            candidate.push_back(halt_word());
          end
        end
        candidate.push_back(halt_word());
      end while (program_steps(candidate, most_repeats, candidate_shifts, jumps) < 1);
      if (jumps > most_jumps) begin
        words = candidate;
        shifts = candidate_shifts;
        most_jumps = jumps;
      end
    end
  endfunction

  // Steps up to the HALT, or -1 if there is none within 300, with the SHIFT words and the LOOPs
  // taken on the way. A LOOP is taken while the enabled channel of the largest repeat count has
  // patterns left.
  function automatic int program_steps(logic [63:0] words [$], int most_repeats, output int shifts,
                                       output int jumps);
    int address;
    address = 0;
    shifts = 0;
    jumps = 0;
    for (int step = 0; step < 300; step++) begin
      case (words[address][25:24])
        OP_HALT: return step;
        OP_LOOP: begin
          if (shifts < most_repeats) begin
            address = int'(words[address][32 +: BUFFER_ADDR_BITS]);
            jumps++;
          end else begin
            address++;
          end
        end
        OP_SHIFT: begin
          shifts++;
          address++;
        end
        default: address++;
      endcase
    end
    return -1;
  endfunction
