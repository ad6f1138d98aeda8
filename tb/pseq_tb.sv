`timescale 1ns/1ps
module pseq_tb;
  import pseq_model::*;
  import pseq_bench::*;

  localparam int MARKER_PIN = 15;
  // compare pins change 2 ns after an edge of their phase at the earliest, a vector before the strobe
  localparam realtime COMPARE_EARLIEST_NS = 2.0;
  localparam int PASS_FAIL_LIMIT_CYCLES = 5;
  // The simulator's synchronizers take a new level at their first edge, so the core applies a
  // write in the cycle that begins at the third clk edge after spi_cs_n rises.
  localparam int WRITE_APPLIED_EDGE = 3;

  // chip pins
  logic clk;
  logic rst_n;
  logic test_mode = 1'b0;
  logic scan_en;
  logic ld_clk;
  logic ld_valid;
  logic [15:0] ld_data;
  logic ld_credit;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic [7:0] ch_drive;
  logic [7:0] ch_compare;
  logic [7:0] par_drive;
  logic [7:0] par_compare;
  logic pass_fail;
  logic busy;

  // compare pins, answered by the scan device on its own channels and by the bench elsewhere
  logic [15:0] compare_drive = '0;
  logic [7:0] device_out;
  logic [7:0] device_channels = '0;
  logic [15:0] drive_pins;
  logic [15:0] last_seen_pins = '0;

  assign scan_en = 1'b0;
  assign ch_compare = (device_out & device_channels) | (compare_drive[7:0] & ~device_channels);
  assign par_compare = compare_drive[15:8];
  assign drive_pins = {par_drive, ch_drive};

  pseq_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ld_clk      (ld_clk),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_credit   (ld_credit),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .ch_drive    (ch_drive),
    .ch_compare  (ch_compare),
    .par_drive   (par_drive),
    .par_compare (par_compare),
    .pass_fail   (pass_fail),
    .busy        (busy)
  );

  pseq_board board (
    .clk    (clk),
    .ld_clk (ld_clk),
    .rst_n  (rst_n)
  );

  pseq_spi_master spi (
    .test_clock (clk),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso)
  );

  pseq_fpga_loader fpga (
    .ld_clk      (ld_clk),
    .board_rst_n (rst_n),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_credit   (ld_credit)
  );

  pseq_scan_device device (
    .clock       (par_drive[7]),
    .scan_enable (par_drive[6]),
    .scan_in     (ch_drive),
    .scan_out    (device_out)
  );

  pseq_stream stream;
  pseq_chip_model model;
  string test_name;
  realtime watchdog_ns = 400000.0;
  int errors = 0;
  bit trace = 0;
  // the vector monitor rests while test mode gives the pins to the scan chains
  bit monitor_off = 0;

  function void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
  endfunction

  function void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function int total_errors();
    return errors + model.errors + fpga.errors;
  endfunction

  // vector monitor

  bit run_expected = 0;
  bit in_run = 0;
  bit stop_requested = 0;
  bit stalls_allowed = 0;
  bit mid_edge_next = 0;
  bit slot_played = 0;
  vector_t current;
  vector_t upcoming;
  bit upcoming_valid = 0;
  logic [15:0] held_pins = '0;
  logic [15:0] previous_pins = '0;
  logic [15:0] start_sample = '0;
  realtime edge_time = 0;
  int edge_number = -1;
  int first_vector_edge = 0;
  int unsigned slot = 0;
  int unsigned run_vectors = 0;
  int unsigned run_stalls = 0;
  int unsigned run_busy_cycles = 0;
  int last_shift_slot = -1;
  int played_words [$];
  int stalled_slots [$];
  int worst_capture_gap = 0;
  int unsigned captures_checked = 0;
  bit edge_is_start = 0;
  realtime pin_changed_at [16] = '{default: 0};
  realtime fail_events [$];
  realtime worst_latency = 0;
  int unsigned pass_fail_cycles = 0;
  int unsigned fail_halves = 0;
  logic [15:0] format_ch_at_start = '0;
  logic [15:0] format_par_at_start = '0;
  logic [7:0] strobe_ch_at_start = '0;
  logic [7:0] strobe_par_at_start = '0;

  // held pass_fail level, and the clk edge from which a START or HOLD_FAIL = 0 drops it
  realtime hold_release_at = 0;
  realtime hold_released_at = -1000.0;
  // first edge of the cycle that applies the last write of RUN_OPTIONS
  realtime options_applied_at = 0;
  bit low_while_held = 0;

  // planted compare errors on the pins the bench drives
  int unsigned plant_one_in = 0;
  logic [15:0] plant_pins = '1;
  bit plant_every_vector = 0;
  // directed fails, from one vector of the run on
  int plant_first = -1;
  logic [15:0] plant_first_pins = '0;
  logic [15:0] plant_later_pins = '0;
  bit stop_overrun_seen = 0;

  always @(busy) begin
    if (trace) begin
      note($sformatf("busy %b", busy));
    end
  end

  always @(drive_pins) begin
    for (int p = 0; p < PINS; p++) begin
      if (drive_pins[p] !== last_seen_pins[p]) begin
        pin_changed_at[p] = $realtime;
      end
    end
    last_seen_pins = drive_pins;
  end

  function logic [15:0] compare_values(vector_t vector);
    logic [15:0] value;
    logic [15:0] errors_planted;
    value = vector.expected;
    value = (value & ~vector.mask) | (16'($urandom) & vector.mask);
    errors_planted = '0;
    if (plant_every_vector) begin
      errors_planted = ~vector.mask & plant_pins;
    end else if (plant_one_in != 0 && $urandom_range(plant_one_in - 1, 0) == 0) begin
      int pin;
      pin = $urandom_range(PINS - 1, 0);
      errors_planted[pin] = ~vector.mask[pin] & plant_pins[pin] & ~device_pin(pin);
    end
    if (plant_first >= 0 && int'(vector.index) == plant_first) begin
      errors_planted |= ~vector.mask & plant_first_pins;
    end else if (plant_first >= 0 && int'(vector.index) > plant_first) begin
      errors_planted |= ~vector.mask & plant_later_pins;
    end
    return value ^ errors_planted;
  endfunction

  function bit device_pin(int pin);
    return pin < 8 && device_channels[pin];
  endfunction

  // the compare pins of one strobe phase take the next vector's values
  function void drive_compare(bit mid_phase, vector_t vector);
    logic [15:0] phase_pins;
    logic [15:0] value;
    phase_pins = mid_phase ? model.strobe() : ~model.strobe();
    value = compare_values(vector);
    compare_drive = (compare_drive & ~phase_pins) | (value & phase_pins);
  endfunction

  function void next_upcoming();
    upcoming_valid = model.next_vector(upcoming);
  endfunction

  // as START is accepted, vector 0 goes on the compare pins before it can play
  function void begin_run();
    run_expected = 1;
    stop_requested = 0;
    next_upcoming();
    if (upcoming_valid) begin
      drive_compare(0, upcoming);
      drive_compare(1, upcoming);
    end
  endfunction

  function void monitor_reset();
    in_run = 0;
    run_expected = 0;
    held_pins = '0;
    fail_events.delete();
    upcoming_valid = 0;
    hold_release_at = 0;
    low_while_held = 0;
  endfunction

  function realtime edge_after(realtime from_time);
    realtime clk_edge;
    clk_edge = board.last_edge;
    while (clk_edge > from_time) begin
      clk_edge -= board.clk_period;
    end
    while (clk_edge <= from_time) begin
      clk_edge += board.clk_period;
    end
    return clk_edge;
  endfunction

  function void note_options_write(logic [7:0] address);
    if (address == REG_RUN_OPTIONS) begin
      options_applied_at = edge_after(spi.last_deselect) + (WRITE_APPLIED_EDGE - 1) * board.clk_period;
    end
  endfunction

  // a START or a write of HOLD_FAIL = 0 that the model has just taken, counted from spi_cs_n
  function void schedule_hold_release();
    if (model.hold_dropped) begin
      model.hold_dropped = 0;
      hold_release_at = edge_after(spi.last_deselect) +
                        (WRITE_APPLIED_EDGE - 1 + HOLD_RELEASE_CYCLES) * board.clk_period;
    end
  endfunction

  task automatic handle_start_edge(logic [15:0] sample);
    if (!in_run) begin
      if (busy !== 1'b1) begin
        return;
      end
      if (!run_expected) begin
        fail("busy rose with no START accepted");
      end
      if (edge_number < 4 || edge_number % 2 != 0) begin
        fail($sformatf("first vector at edge %0d, not an even edge from 4 on", edge_number));
      end
      in_run = 1;
      run_expected = 0;
      first_vector_edge = edge_number;
      slot = 0;
      run_vectors = 0;
      run_stalls = 0;
      run_busy_cycles = 0;
      stop_overrun_seen = 0;
      last_shift_slot = -1;
      played_words.delete();
      stalled_slots.delete();
      format_ch_at_start = model.drive_format_ch;
      format_par_at_start = model.drive_format_par;
      strobe_ch_at_start = model.strobe_ch;
      strobe_par_at_start = model.strobe_par;
      slot_played = 1;
    end else begin
      slot++;
      if (busy !== 1'b1) begin
        in_run = 0;
        if (busy !== 1'b0) begin
          fail("busy unknown");
        end
        // under stop on fail busy falls right after the last slot, unless a HALT or a host STOP came first
        if (model.stop_armed && upcoming_valid && !stop_requested && slot != model.stop_slot + 1) begin
          fail($sformatf("busy fell at slot %0d after %0d vectors, the first failing strobe gives last slot %0d",
                         slot, run_vectors, model.stop_slot));
        end
        if (stop_requested || (model.stop_armed && upcoming_valid)) begin
          model.run_ended(1);
          model.vector_count = run_vectors;
          upcoming_valid = 0;
        end else if (upcoming_valid) begin
          fail($sformatf("busy fell after %0d vectors, the program has more", run_vectors));
        end
        stop_requested = 0;
        return;
      end
      if (model.stop_armed && slot > model.stop_slot && !stop_overrun_seen) begin
        stop_overrun_seen = 1;
        fail($sformatf("slot %0d in the run after %0d vectors, the first failing strobe gives last slot %0d",
                       slot, run_vectors, model.stop_slot));
      end
      slot_played = par_drive[7] === 1'b0;
      if (!slot_played) begin
        run_stalls++;
        stalled_slots.push_back(slot);
        if (!stalls_allowed) begin
          fail($sformatf("vector slot %0d stalled", slot));
        end
        return;
      end
    end

    // a played vector starts
    if (!upcoming_valid) begin
      fail($sformatf("vector played at slot %0d after the program halted", slot));
      return;
    end
    if (model.drive_format(MARKER_PIN) != FORMAT_RZ || !upcoming.drive[MARKER_PIN]) begin
      fail("the bench needs par_drive[7] in RZ with drive 1 in every program word");
    end
    current = upcoming;
    model.play(current);
    run_vectors++;
    played_words.push_back(current.address);
    if (trace && current.index < 8) begin
      note($sformatf("vector %0d word %0d: drive %h expect %h mask %h, compare pins at start %h",
                     current.index, current.address, current.drive, current.expected, current.mask, sample));
    end
    if (last_shift_slot >= 0) begin
      int gap;
      gap = slot - last_shift_slot - 1;
      captures_checked++;
      if (gap > worst_capture_gap) begin
        worst_capture_gap = gap;
      end
      if (gap != 0 && !stalls_allowed) begin
        fail($sformatf("capture vector %0d slots after the last shift vector", gap + 1));
      end
    end
    last_shift_slot = current.last_shift ? int'(slot) : -1;
    start_sample = sample;
    begin
      logic [15:0] fails;
      fails = model.failing_pins(current, sample, sample) & ~model.strobe();
      if (fails != 0) begin
        fail_events.push_back(edge_time);
        fail_halves++;
        model.strobe_failed(slot, 0);
      end
    end
    next_upcoming();
    if (upcoming_valid) begin
      drive_compare(0, upcoming);
    end
  endtask

  task automatic handle_mid_edge(logic [15:0] sample);
    logic [15:0] fails;
    if (!in_run || !slot_played) begin
      return;
    end
    fails = model.failing_pins(current, start_sample, sample) & model.strobe();
    if (fails != 0) begin
      fail_events.push_back(edge_time);
      fail_halves++;
      model.strobe_failed(slot, 1);
    end
    void'(model.compare(current, start_sample, sample));
    held_pins = current.second_half;
    if (upcoming_valid) begin
      drive_compare(1, upcoming);
    end
  endtask

  // Pass_fail is sampled at each edge for the cycle before it. Each failing strobe gives one
  // high cycle, two edges after the strobe edge, and under HOLD_FAIL the pin stays high from
  // there to the release edge of the next START or write of HOLD_FAIL = 0. The latency runs pin
  // to pin, from the earliest legal arrival at the compare pin, two periods less 2 ns before the
  // strobe, to the latest change of pass_fail after the edge at which its flop loads.
  task automatic check_pass_fail(logic value);
    realtime rise;
    realtime due_strobe;
    bit due;
    rise = edge_time - board.clk_period;
    if (hold_release_at != 0 && rise > hold_release_at - 0.5) begin
      model.fail_held = 0;
      hold_released_at = hold_release_at;
      hold_release_at = 0;
    end
    due = fail_events.size() != 0 && rise - fail_events[0] > 2 * board.clk_period - 0.5;
    due_strobe = due ? fail_events[0] : 0.0;
    if (value === 1'b1) begin
      pass_fail_cycles++;
      if (fail_events.size() == 0) begin
        if (!model.fail_held && rise - hold_released_at < 0.5) begin
          fail($sformatf("pass_fail still high at the edge at %0.1f ns, where START or HOLD_FAIL = 0 releases it",
                         rise));
        end else if (!model.fail_held) begin
          fail("pass_fail high with no failing compare");
        end
      end else if (due || !model.fail_held) begin
        realtime strobe_time;
        realtime latency;
        strobe_time = fail_events.pop_front();
        latency = rise + board.status_pin_delay -
                  (strobe_time - (2 * board.clk_period - COMPARE_EARLIEST_NS));
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > PASS_FAIL_LIMIT_CYCLES * board.clk_period) begin
          fail($sformatf("pass_fail %0.1f ns after the compare pin changed", latency));
        end
        if (rise - strobe_time != 2 * board.clk_period) begin
          fail($sformatf("pass_fail rose %0.1f ns after the strobe at %0.1f, not two edges", rise - strobe_time,
                         strobe_time));
        end
      end
    end else if (value !== 1'b0) begin
      fail("pass_fail unknown");
    end else if (model.fail_held && !low_while_held) begin
      low_while_held = 1;
      fail($sformatf("pass_fail low in the cycle from %0.1f ns, a failing compare holds it under HOLD_FAIL", rise));
    end
    while (fail_events.size() != 0 && edge_time - fail_events[0] > 2 * board.clk_period + 0.5) begin
      fail($sformatf("no pass_fail for the failing strobe at %0.1f", fail_events[0]));
      void'(fail_events.pop_front());
    end
    if (due) begin
      if (!model.fail_held) begin
        low_while_held = 0;
      end
      model.pass_fail_pulse(due_strobe > options_applied_at - 0.5);
    end
  endtask

  task automatic check_pins();
    logic [15:0] pins;
    logic [15:0] expected;
    pins = drive_pins;
    if ($isunknown(pins) || $isunknown({busy, pass_fail, ld_credit}) || (spi_cs_n && $isunknown(spi_miso))) begin
      fail($sformatf("unknown output after reset: drive %h busy %b pass_fail %b ld_credit %b miso %b",
                     pins, busy, pass_fail, ld_credit, spi_miso));
    end
    if (in_run && slot_played) begin
      expected = edge_is_start ? current.first_half : current.second_half;
    end else begin
      expected = held_pins;
    end
    if (pins !== expected) begin
      fail($sformatf("%s vector %0d (slot %0d, word %0d) %s half: drive pins %h, expected %h (differ %h)",
                     in_run ? "in" : "after", current.index, slot, current.address,
                     edge_is_start ? "first" : "second", pins, expected, pins ^ expected));
      held_pins = pins;
    end

    // every change launched at this edge, by the flop of its own phase
    for (int p = 0; p < PINS; p++) begin
      if (pins[p] !== previous_pins[p]) begin
        logic [1:0] format;
        format = model.drive_format(p);
        if (pin_changed_at[p] != edge_time) begin
          fail($sformatf("drive pin %0d changed %0.2f ns after a clk edge", p, pin_changed_at[p] - edge_time));
        end
        if (edge_is_start && (format == FORMAT_NRZ_MID || (format == FORMAT_RZ && pins[p]) ||
                              (format == FORMAT_RO && !pins[p]))) begin
          fail($sformatf("drive pin %0d (format %0d) changed at a start edge", p, format));
        end
        if (!edge_is_start && format == FORMAT_NRZ_START) begin
          fail($sformatf("drive pin %0d (NRZ_START) changed at a mid edge", p));
        end
      end
    end
    previous_pins = pins;

    if (in_run && (model.drive_format_ch != format_ch_at_start || model.drive_format_par != format_par_at_start ||
                   model.strobe_ch != strobe_ch_at_start || model.strobe_par != strobe_par_at_start)) begin
      fail("timing sets changed while busy");
    end
  endtask

  initial begin
    compare_drive = '0;
    previous_pins = '0;
    forever begin
      logic [15:0] sample;
      logic pass_fail_sample;
      logic reset_sample;
      @(posedge clk);
      edge_time = $realtime;
      sample = {par_compare, ch_compare};
      pass_fail_sample = pass_fail;
      reset_sample = rst_n;
      if (reset_sample !== 1'b1 || monitor_off) begin
        edge_number = -1;
        monitor_reset();
        #2;
        previous_pins = drive_pins;
        continue;
      end
      edge_number++;
      if (edge_number > 2) begin
        check_pass_fail(pass_fail_sample);
      end
      #2;
      if (rst_n !== 1'b1) begin
        monitor_reset();
        previous_pins = drive_pins;
        continue;
      end
      if (in_run) begin
        run_busy_cycles++;
      end
      if (in_run && mid_edge_next) begin
        edge_is_start = 0;
        mid_edge_next = 0;
        handle_mid_edge(sample);
      end else begin
        edge_is_start = 1;
        handle_start_edge(sample);
        mid_edge_next = in_run;
      end
      #3;
      if (edge_number > 2 && rst_n === 1'b1) begin
        check_pins();
      end
    end
  end

  // register access

  task automatic write_register(logic [7:0] address, logic [31:0] data, bit keep_selected = 0);
    bit started;
    spi.write(address, data, keep_selected);
    if (trace) begin
      note($sformatf("write %02h %h", address, data));
    end
    note_options_write(address);
    model.write(address, data, started);
    schedule_hold_release();
    if (started) begin
      begin_run();
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic check_register(logic [7:0] address, string what = "");
    logic [31:0] data;
    read_t expected;
    spi.read(address, data);
    expected = model.read(address);
    if (trace) begin
      note($sformatf("read %02h %h, expected %h care %h", address, data, expected.value, expected.care));
    end
    if (((data ^ expected.value) & expected.care) != 0 || $isunknown(data)) begin
      fail($sformatf("register %02h %s read %h, expected %h (care %h)", address, what, data,
                     expected.value, expected.care));
    end
  endtask

  task automatic check_value(logic [7:0] address, logic [31:0] value, logic [31:0] care = '1);
    logic [31:0] data;
    spi.read(address, data);
    if (((data ^ value) & care) != 0 || $isunknown(data)) begin
      fail($sformatf("register %02h read %h, expected %h (care %h)", address, data, value, care));
    end
  endtask

  task automatic control(int bit_number);
    write_register(REG_CONTROL, 32'(1) << bit_number);
  endtask

  task automatic wait_clocks(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_run_start(int timeout_cycles = 2000);
    for (int k = 0; k < timeout_cycles && !in_run; k++) begin
      @(posedge clk);
    end
    if (!in_run) begin
      fail("no vector played after START");
    end
  endtask

  task automatic wait_run_end(int timeout_cycles);
    int k;
    k = 0;
    while ((in_run || run_expected) && k < timeout_cycles) begin
      @(posedge clk);
      k++;
    end
    if (in_run || run_expected) begin
      fail($sformatf("run did not end within %0d cycles", timeout_cycles));
      run_expected = 0;
    end
    wait_clocks(4);
  endtask

  task automatic wait_load_idle(int timeout_cycles = 20000);
    int k;
    k = 0;
    while (!fpga.idle() && k < timeout_cycles) begin
      @(posedge ld_clk);
      k++;
    end
    if (!fpga.idle()) begin
      fail("load port did not drain");
    end
    // through the FIFO, word assembly and the load bus
    wait_clocks(40);
  endtask

  task automatic wait_init_frame(int timeout_cycles = 2000);
    int k;
    k = 0;
    while (fpga.awaiting_init && k < timeout_cycles) begin
      @(posedge ld_clk);
      k++;
    end
    if (fpga.awaiting_init) begin
      fail("no initialization frame");
    end
  endtask

  // resets

  task automatic power_up(realtime length = 100.0, int parity = 0, realtime offset = 2.0);
    fpga.expect_init();
    board.assert_reset();
    model.chip_reset();
    #(length);
    board.release_reset(parity, offset);
    wait_clocks(4);
  endtask

  task automatic chip_reset(realtime length = 100.0, int parity = 0, realtime offset = 2.0);
    fpga.expect_init();
    @(posedge clk);
    #(offset);
    board.assert_reset();
    model.chip_reset();
    #(length);
    board.release_reset(parity, offset);
    wait_clocks(4);
  endtask

  task automatic load_port_reset();
    fpga.expect_init();
    control(CONTROL_LOAD_RESET);
    wait_init_frame();
  endtask

  // configuration and streams

  task automatic set_formats(logic [15:0] format_ch, logic [15:0] format_par,
                             logic [7:0] strobe_ch, logic [7:0] strobe_par);
    format_par[15:14] = FORMAT_RZ;
    format_par[13:12] = FORMAT_NRZ_START;
    write_register(REG_DRIVE_FORMAT_CH, format_ch);
    write_register(REG_DRIVE_FORMAT_PAR, format_par);
    write_register(REG_STROBE_CH, strobe_ch);
    write_register(REG_STROBE_PAR, strobe_par);
  endtask

  task automatic set_descriptor(int channel, int length, int pad, int repeats);
    write_register(REG_CHANNEL_BASE + 8'(4 * channel), length);
    write_register(REG_CHANNEL_BASE + 8'(4 * channel + 1), pad);
    write_register(REG_CHANNEL_BASE + 8'(4 * channel + 2), repeats);
  endtask

  task automatic load_program(logic [63:0] words [$]);
    control(CONTROL_PROG_LOAD);
    foreach (words[w]) begin
      stream.add_word(PROGRAM_BUFFER, words[w]);
    end
    while (fpga.sent[PROGRAM_BUFFER] < stream.size(PROGRAM_BUFFER) || fpga.sending) begin
      @(posedge ld_clk);
    end
    wait_clocks(40);
  endtask

  // parallel drive bit 7 clocks the device (RZ), bit 6 is its scan enable
  function automatic logic [63:0] shift_word(logic [5:0] drive = 6'($urandom),
                                             logic [7:0] expected = 8'($urandom),
                                             logic [7:0] mask = 8'($urandom));
    return program_word(OP_SHIFT, {2'b11, drive}, expected, mask);
  endfunction

  // The bit above the target, which both dies ignore (bit 42 on the standard die), is set from
  // the word's own bits, so that it varies without a draw that would move the runs' random values.
  function automatic logic [63:0] capture_word(logic [BUFFER_ADDR_BITS-1:0] target,
                                               logic [5:0] drive = 6'($urandom),
                                               logic [7:0] expected = 8'($urandom),
                                               logic [7:0] mask = 8'($urandom));
    logic [63:0] word;
    word = program_word(OP_LOOP, {2'b10, drive}, expected, mask, target);
    word[32 + BUFFER_ADDR_BITS] = ^word[23:0];
    return word;
  endfunction

  function automatic logic [63:0] vector_word(logic [6:0] drive = 7'($urandom),
                                              logic [7:0] expected = 8'($urandom),
                                              logic [7:0] mask = 8'($urandom));
    return program_word(OP_VECTOR, {1'b1, drive}, expected, mask);
  endfunction

  // a word of random data with good parity
  function automatic logic [63:0] junk_word();
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[63] = ~(^word[62:0]);
    return word;
  endfunction

  function automatic logic [63:0] halt_word();
    return program_word(OP_HALT, 8'h80, 8'h00, 8'hFF);
  endfunction

  // shift, capture and loop back while patterns remain
  function automatic void scan_program(ref logic [63:0] words [$]);
    words.delete();
    words.push_back(shift_word());
    words.push_back(capture_word(10'd0));
    words.push_back(halt_word());
  endfunction

  // random entries with about one in mask_one_in masked
  function automatic void add_random_entries(int channel, int count, int mask_one_in = 8);
    for (int e = 0; e < count; e++) begin
      stream.add_entry(channel, make_entry(1'($urandom), 1'($urandom),
                                           $urandom_range(mask_one_in - 1, 0) == 0));
    end
  endfunction

  // Patterns for a device chain of length L behind channel c with P pad bits, shifted
  // shift_length times per pattern. The device state is simulated here to give the expect bits.
  function automatic void add_scan_patterns(int channel, int length, int pad, int shift_length,
                                            int patterns, bit pad_value, pseq_scan_chain state);
    for (int k = 0; k < patterns; k++) begin
      bit data [$];
      bit response [$];
      for (int i = 0; i < length; i++) begin
        data.push_back(1'($urandom));
      end
      response = state.cells;
      for (int v = 0; v < length; v++) begin
        stream.add_entry(channel, make_entry(data[v], response[length - 1 - v], 1'b0));
      end
      for (int v = 0; v < shift_length; v++) begin
        bit value;
        if (v < pad || v >= pad + length) begin
          value = pad_value;
        end else begin
          value = data[v - pad];
        end
        state.shift(value);
      end
      state.capture();
    end
  endfunction

  // start a run and wait for its end, with the counters checked afterwards
  task automatic run_and_check(int timeout_cycles, bit check_counters = 1);
    int unsigned stalls_before;
    control(CONTROL_START);
    wait_run_start();
    wait_run_end(timeout_cycles);
    model.underrun_count = run_stalls;
    if (check_counters) begin
      check_register(REG_VECTOR_COUNT, "VECTOR_COUNT");
      check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT");
      check_register(REG_FAIL_COUNT, "FAIL_COUNT");
      check_register(REG_FAIL_LOG_COUNT, "FAIL_LOG_COUNT");
      check_register(REG_STATUS, "STATUS");
    end
    if (run_vectors != model.vector_count) begin
      fail($sformatf("%0d vectors seen at the pins, the model played %0d", run_vectors, model.vector_count));
    end
  endtask

  // entries from first on, no further than the log holds
  task automatic check_fail_log(int first, int count);
    write_register(REG_FAIL_LOG_ADDR, first);
    for (int k = 0; k < count && first + k < int'(model.fail_log_count); k++) begin
      check_register(REG_FAIL_LOG_DATA, $sformatf("FAIL_LOG_DATA[%0d]", first + k));
    end
  endtask

  task automatic check_credits();
    // credit frames still on their way
    wait_clocks(600);
    for (int c = 0; c < CHANNELS; c++) begin
      if (fpga.credits_returned[c] != model.blocks_released[c]) begin
        fail($sformatf("channel %0d returned %0d credits, expected %0d", c, fpga.credits_returned[c],
                       model.blocks_released[c]));
      end
    end
  endtask

  // a short run on one channel that shows the chip works after a reset
  task automatic quick_run(int channel, bit configure);
    logic [63:0] program_words [$];
    int length;
    length = $urandom_range(40, 10);
    if (configure) begin
      set_formats(16'($urandom), 16'($urandom), 8'($urandom), 8'($urandom));
      write_register(REG_PAD_VALUE, 8'($urandom));
    end
    write_register(REG_CHANNEL_ENABLE, 8'(1) << channel);
    set_descriptor(channel, length, $urandom_range(3, 0), 2);
    add_random_entries(channel, 2 * length);
    stream.flush(channel);
    scan_program(program_words);
    load_program(program_words);
    wait_load_idle();
    run_and_check(4000, 0);
    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT");
  endtask

  // the stuck bit that the SRAM stand-in plants in one BIST run, as +stuck_sram=RUN,MACRO,WORD,BIT
  int stuck_word = -1;

  function automatic void read_stuck_sram();
    string plant;
    int run;
    int macro;
    int bit_number;
    if ($value$plusargs("stuck_sram=%s", plant)) begin
      if ($sscanf(plant, "%d,%d,%d,%d", run, macro, stuck_word, bit_number) != 4 || run < 1 ||
          macro < 0 || macro > PROGRAM_BUFFER || stuck_word < 0 || stuck_word >= RING_WORDS) begin
        fail($sformatf("+stuck_sram=%s is not RUN,MACRO,WORD,BIT of a buffer macro", plant));
      end
      model.stuck_run = run;
      model.stuck_macro = macro;
    end
  endfunction

  `include "pseq_tests.svh"

  // run control

  initial begin
    stream = new();
    model = new(stream);
    fpga.stream = stream;
    fpga.model = model;
    trace = $test$plusargs("trace");
    fpga.trace = trace;
    read_stuck_sram();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    note($sformatf("test %s", test_name));
    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "chains": test_chains();
      "spi": test_spi();
      "load_reset": test_load_reset();
      "reset_phase": test_reset_phase();
      "resets_min": test_resets_min();
      "bist": test_bist();
      "underrun": test_underrun();
      "descriptor": test_descriptor();
      "fail_log": test_fail_log();
      "programs": test_programs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog: test %s still running at %0t ns", test_name, $realtime));
    finish_test();
  end

  task automatic finish_test();
    wait_clocks(20);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
      $error("%0d errors", total_errors());
    end
    $finish;
  endtask

endmodule
