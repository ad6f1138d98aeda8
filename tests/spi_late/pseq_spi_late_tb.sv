`timescale 1ns/1ps
module pseq_spi_late_tb;

  localparam realtime SCLK_PERIOD = 40.0;
  localparam realtime SELECT_SETUP = 25.0;
  localparam realtime MOSI_DELAY = 5.0;
  localparam realtime DESELECT_TIME = 200.0;
  localparam realtime FREE_SELECT_DELAY = 16.0;
  localparam realtime RESET_HOLD = 150.0;
  localparam int TAIL_EDGES = 14;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PAD_VALUE = 8'h04;
  localparam logic [7:0] ADDR_STROBE_CH = 8'h07;
  localparam logic [7:0] ADDR_FAIL_LOG_ADDR = 8'h0D;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h11;
  localparam logic [7:0] ADDR_RUN_OPTIONS = 8'h12;
  localparam logic [7:0] ADDR_REVISION = 8'h13;
  localparam logic [7:0] ADDR_CH3_LENGTH = 8'h2C;

  localparam logic [31:0] CONTROL_START = 32'h01;
  localparam logic [31:0] CONTROL_STOP = 32'h02;
  localparam logic [31:0] CONTROL_CLEAR_STATUS = 32'h20;
  localparam logic [31:0] OPTIONS_HOLD_FAIL = 32'h02;
  localparam int STATUS_ACCESS_ERROR = 5;

  // pulse bits in the trace
  localparam int PULSE_START = 0;
  localparam int PULSE_STOP = 1;
  localparam int PULSE_LOAD_RESET = 2;
  localparam int PULSE_PROG_LOAD = 3;
  localparam int PULSE_BIST_START = 4;
  localparam int PULSE_CLEAR_STATUS = 5;

  // frames across a chip reset
  typedef enum {
    RESET_STOPPED,
    RESET_EXTRA_BIT,
    RESET_PAUSED,
    RESET_SHORT,
    RESET_NO_EDGE
  } reset_frame_t;

  // how a write bears on pass_fail
  typedef enum {
    HOLD_UNCHANGED,
    HOLD_WRITTEN_0,
    HOLD_WRITTEN_1,
    START_WITH_HOLD
  } pass_rule_t;

  realtime period = 10.0;

  logic clk;
  logic rst_n;
  logic core_rst_n;
  logic vec_phase;
  logic spi_sclk;
  logic spi_clk_g;
  logic spi_rst_n;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic running;
  logic [15:0] cmp_start;
  logic [15:0] cmp_mid;
  logic [31:0] cur_vector;

  // between the units
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_rvalid;
  logic        start;
  logic        stop;
  logic        load_reset_cmd;
  logic        prog_load;
  logic        bist_start;
  logic        clear_status;
  logic        hold_fail;
  logic        pass_fail;
  logic        strobe_fail;
  logic [31:0] fail_count;
  logic [9:0]  fail_log_count;
  logic        fail_log_full;
  logic        fail_seen;
  logic        fl_rd_req;
  logic [8:0]  fl_rd_addr;
  logic        fl_rd_ack;
  logic [31:0] fl_rd_data;
  logic        bist_fail;

  // register block settings, compared as one word
  typedef struct packed {
    logic [7:0]       ch_enable;
    logic [7:0]       pad_value;
    logic [31:0]      drive_format;
    logic [15:0]      strobe_mid;
    logic [7:0][15:0] ch_length;
    logic [7:0][15:0] ch_pad;
    logic [7:0][15:0] ch_repeat;
    logic [3:0]       bist_inject_sel;
    logic             bist_inject_en;
    logic             hold_fail;
    logic [8:0]       fl_rd_addr;
  } settings_t;

  logic [7:0]       ch_enable;
  logic [7:0]       pad_value;
  logic [31:0]      drive_format;
  logic [15:0]      strobe_mid;
  logic [7:0][15:0] ch_length;
  logic [7:0][15:0] ch_pad;
  logic [7:0][15:0] ch_repeat;
  logic [3:0]       bist_inject_sel;
  logic             bist_inject_en;
  settings_t        settings;

  assign settings = '{ch_enable, pad_value, drive_format, strobe_mid, ch_length, ch_pad, ch_repeat,
                      bist_inject_sel, bist_inject_en, hold_fail, fl_rd_addr};

  pseq_pkg::bist_bus_t bist_bus;

  assign bist_bus = '0;

  // the clock block gives the SPI clock, the frame reset and the core reset as on the chip
  pseq_clkrst u_clkrst (
    .clk            (clk),
    .ld_clk         (1'b0),
    .spi_sclk       (spi_sclk),
    .rst_n          (rst_n),
    .spi_cs_n       (spi_cs_n),
    .test_mode      (1'b0),
    .load_reset_cmd (1'b0),
    .bist_hold      (1'b0),
    .vec_play       (1'b0),
    .core_rst_n     (core_rst_n),
    .load_clear     (),
    .ld_clk_g       (),
    .status_clk     (),
    .ld_rst_n       (),
    .spi_clk_g      (spi_clk_g),
    .spi_rst_n      (spi_rst_n),
    .vec_clk        (),
    .vec_clk_mid    (),
    .vec_phase      (vec_phase)
  );

  pseq_spi u_spi (
    .spi_clk_g  (spi_clk_g),
    .spi_rst_n  (spi_rst_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .reg_wr     (reg_wr),
    .reg_rd     (reg_rd),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_rvalid (reg_rvalid)
  );

  pseq_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (1'b0),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_rvalid      (reg_rvalid),
    .ch_enable       (ch_enable),
    .pad_value       (pad_value),
    .drive_format    (drive_format),
    .strobe_mid      (strobe_mid),
    .ch_length       (ch_length),
    .ch_pad          (ch_pad),
    .ch_repeat       (ch_repeat),
    .start           (start),
    .stop            (stop),
    .load_reset_cmd  (load_reset_cmd),
    .prog_load       (prog_load),
    .bist_start      (bist_start),
    .clear_status    (clear_status),
    .bist_inject_sel (bist_inject_sel),
    .bist_inject_en  (bist_inject_en),
    .running         (running),
    .load_clear      (1'b0),
    .prog_open       (1'b0),
    .bist_running    (1'b0),
    .bist_done       (1'b0),
    .bist_pass       (10'd0),
    .parity_error    (8'd0),
    .load_error      (1'b0),
    .underrun_count  (32'd0),
    .vector_count    (32'd0),
    .fail_count      (fail_count),
    .fail_log_count  (fail_log_count),
    .fail_log_full   (fail_log_full),
    .fail_seen       (fail_seen),
    .strobe_fail     (strobe_fail),
    .ch_remaining    ('0),
    .ch_words        ('0),
    .fl_rd_req       (fl_rd_req),
    .fl_rd_addr      (fl_rd_addr),
    .fl_rd_ack       (fl_rd_ack),
    .fl_rd_data      (fl_rd_data),
    .revision        (16'h0300),
    .hold_fail       (hold_fail)
  );

  // compare pins 0 (start strobe) and 1 (mid strobe, once STROBE_CH is 0x02), expect low
  pseq_fail_log u_fail_log (
    .clk          (clk),
    .status_clk   (clk),
    .rst_n        (core_rst_n),
    .test_mode    (1'b0),
    .vec_phase    (vec_phase),
    .cmp_start    (cmp_start),
    .cmp_mid      (cmp_mid),
    .expect_bits  (16'd0),
    .mask_bits    (16'd0),
    .strobe_mid   (strobe_mid),
    .cur_played   (1'b1),
    .cur_vector   (cur_vector),
    .start        (start),
    .clear_status (clear_status),
    .hold_fail    (hold_fail),
    .pass_fail    (pass_fail),
    .strobe_fail  (strobe_fail),
    .fail_count   (fail_count),
    .log_count    (fail_log_count),
    .log_full     (fail_log_full),
    .fail_seen    (fail_seen),
    .rd_req       (fl_rd_req),
    .rd_addr      (fl_rd_addr),
    .rd_ack       (fl_rd_ack),
    .rd_data      (fl_rd_data),
    .bist_bus     (bist_bus),
    .bist_busy    (1'b0),
    .bist_fail    (bist_fail)
  );

  initial clk = 1'b0;
  always #(period / 2) clk = ~clk;

  // spi_sclk left running between frames
  bit sclk_free;

  always begin
    wait (sclk_free);
    spi_sclk = 1'b1;
    #(SCLK_PERIOD / 2);
    spi_sclk = 1'b0;
    #(SCLK_PERIOD / 2);
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cur_vector <= '0;
    end else begin
      cur_vector <= cur_vector + 32'(vec_phase);
    end
  end

  // trace of every cycle, keyed by the clk edge that begins it
  typedef struct {
    bit        reg_wr;
    bit [5:0]  pulses;
    bit        pass_fail;
    settings_t settings;
  } sample_t;

  sample_t samples[int];
  int edges;
  int rise_edge;
  int fall_edge;

  always @(posedge clk) begin
    edges++;
    #1;
    samples[edges] = '{reg_wr, {clear_status, bist_start, prog_load, load_reset_cmd, stop, start},
                       pass_fail, settings};
  end

  always @(posedge spi_cs_n) rise_edge = edges;
  always @(negedge spi_cs_n) fall_edge = edges;

  int errors;
  int cases;
  int failed_cases;
  string failed_name;
  int block_cases;
  string block_name;
  string case_name;
  int write_edge;
  int frames_written;
  int writes_seen;
  realtime cs_delay;
  realtime last_deselect;

  always @(posedge clk) begin
    if (reg_wr) writes_seen++;
  end

  function automatic void fail(string text);
    errors++;
    if ({block_name, "/", case_name} != failed_name) begin
      failed_cases++;
      failed_name = {block_name, "/", case_name};
    end
    $display("case %s/%s: FAIL: %s", block_name, case_name, text);
  endfunction

  // Every rising edge of spi_sclk falls a quarter period after a clk edge, because 40 ns is a
  // whole number of either period. spi_cs_n rises cs_delay after the last rising edge.
  task automatic frame(logic [55:0] bits, int length, output logic [55:0] bits_in);
    realtime first_edge;

    if (sclk_free) begin
      free_frame(bits, length, bits_in);
      return;
    end
    if ($realtime - last_deselect < DESELECT_TIME) begin
      #(DESELECT_TIME - ($realtime - last_deselect));
    end
    @(posedge clk);
    first_edge = $realtime + period / 4 + SCLK_PERIOD;
    #(first_edge - SELECT_SETUP - $realtime);
    spi_cs_n = 1'b0;
    spi_mosi = bits[55];
    bits_in = '0;
    #(SELECT_SETUP);
    for (int k = 0; k < length; k++) begin
      bits_in[55 - k] = spi_miso;
      spi_sclk = 1'b1;
      if (k == length - 1) break;
      #(MOSI_DELAY);
      spi_mosi = bits[54 - k];
      #(SCLK_PERIOD / 2 - MOSI_DELAY);
      spi_sclk = 1'b0;
      #(SCLK_PERIOD / 2);
    end
    if (cs_delay < SCLK_PERIOD / 2) begin
      #(cs_delay);
      spi_cs_n = 1'b1;
      #(SCLK_PERIOD / 2 - cs_delay);
      spi_sclk = 1'b0;
    end else begin
      #(SCLK_PERIOD / 2);
      spi_sclk = 1'b0;
      #(cs_delay - SCLK_PERIOD / 2);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
    last_deselect = $realtime;
  endtask

  // With spi_sclk running, spi_cs_n falls 16 ns after a rising edge, as from a master that changes
  // its outputs on that edge, and MISO is sampled 1 ns before each edge.
  task automatic free_frame(logic [55:0] bits, int length, output logic [55:0] bits_in);
    realtime start;

    if ($realtime - last_deselect < DESELECT_TIME) begin
      #(DESELECT_TIME - ($realtime - last_deselect));
    end
    @(posedge spi_sclk);
    start = $realtime;
    #(FREE_SELECT_DELAY);
    spi_cs_n = 1'b0;
    spi_mosi = bits[55];
    bits_in = '0;
    for (int k = 0; k < length; k++) begin
      #(start + (k + 1) * SCLK_PERIOD - 1.0 - $realtime);
      bits_in[55 - k] = spi_miso;
      if (k < length - 1) begin
        #(1.0 + MOSI_DELAY);
        spi_mosi = bits[54 - k];
      end
    end
    #(start + length * SCLK_PERIOD + cs_delay - $realtime);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_deselect = $realtime;
  endtask

  // rising edges first to last of a frame with the clock stopped before and after
  task automatic clock_bits(logic [55:0] bits, int first, int last);
    for (int k = first; k <= last; k++) begin
      spi_sclk = 1'b1;
      #(MOSI_DELAY);
      if (k < 55) spi_mosi = bits[54 - k];
      #(SCLK_PERIOD / 2 - MOSI_DELAY);
      spi_sclk = 1'b0;
      #(SCLK_PERIOD / 2);
    end
  endtask

  task automatic spi_write(logic [7:0] address, logic [31:0] data, int length = 48);
    logic [55:0] bits_in;
    frame({COMMAND_WRITE, address, data, 8'h00}, length, bits_in);
    if (length >= 48) frames_written++;
  endtask

  task automatic spi_read(logic [7:0] address, output logic [31:0] data);
    logic [55:0] bits_in;
    frame({COMMAND_READ, address, 8'h00, 32'h0}, 56, bits_in);
    data = bits_in[31:0];
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  // a failing sample in the cycle that begins at the next clk edge, on the pin whose strobe
  // belongs to that cycle's phase
  task automatic fail_next_cycle();
    @(posedge clk);
    #2;
    if (vec_phase) cmp_mid = 16'h0002;
    else cmp_start = 16'h0001;
    @(posedge clk);
    #2;
    cmp_start = '0;
    cmp_mid = '0;
  endtask

  function automatic bit expected_pass(pass_rule_t rule, bit held, int compare, int applied, int x);
    bit compared;
    compared = compare > 0 && x >= compare + 2;
    case (rule)
      HOLD_WRITTEN_0: begin
        if (x <= applied + 2) return held | compared;
        return compare >= applied + 1 && x == compare + 2;
      end
      HOLD_WRITTEN_1: return (compare > 0 && x == compare + 2) | (compare >= applied && compared);
      START_WITH_HOLD: begin
        if (x <= applied + 2) return held | compared;
        return compare >= applied + 1 && compared;
      end
      default: return held;
    endcase
  endfunction

  // one write frame, with a failing compare in the given cycle after the rise of spi_cs_n (0 for
  // none)
  task automatic check_write(string name, logic [7:0] address, logic [31:0] data,
                             settings_t updated, int pulse, pass_rule_t rule, bit held,
                             int compare = 0);
    settings_t previous;
    int writes_before;

    case_name = name;
    previous = settings;
    writes_before = writes_seen;
    fork
      spi_write(address, data);
      if (compare > 0) begin
        @(posedge spi_cs_n);
        repeat (compare - 1) @(posedge clk);
        fail_next_cycle();
      end
    join
    wait_edges(TAIL_EDGES);

    for (int e = fall_edge + 1; e <= rise_edge + TAIL_EDGES; e++) begin
      int x;
      bit applied;
      x = e - rise_edge;
      applied = x > write_edge;
      if (samples[e].reg_wr != (x == write_edge)) begin
        fail($sformatf("edge %0d after the rise: reg_wr %0b, the write belongs to edge %0d",
                       x, samples[e].reg_wr, write_edge));
      end
      if (samples[e].settings != (applied ? updated : previous)) begin
        fail($sformatf("edge %0d after the rise: settings %s, the write applies at edge %0d", x,
                       samples[e].settings == previous ? "as before" : "changed", write_edge + 1));
      end
      for (int p = 0; p < 6; p++) begin
        if (samples[e].pulses[p] != (p == pulse && x == write_edge + 1)) begin
          fail($sformatf("edge %0d after the rise: command pulse %0d is %0b", x, p,
                         samples[e].pulses[p]));
        end
      end
      if (x >= 1 && samples[e].pass_fail != expected_pass(rule, held, compare, write_edge, x)) begin
        fail($sformatf("edge %0d after the rise: pass_fail %0b, write in cycle %0d, compare in %0d",
                       x, samples[e].pass_fail, write_edge, compare));
      end
    end
    if (writes_seen - writes_before != 1) begin
      fail($sformatf("%0d register writes for one frame", writes_seen - writes_before));
    end
  endtask

  task automatic check_read(logic [7:0] address, logic [31:0] expected, logic [31:0] care = '1);
    logic [31:0] data;
    settings_t previous;
    int writes_before;
    previous = settings;
    writes_before = writes_seen;
    spi_read(address, data);
    if ((data & care) != (expected & care)) begin
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", address, data, expected));
    end
    wait_edges(TAIL_EDGES);
    if (writes_seen != writes_before) begin
      fail($sformatf("the read of 0x%02h wrote a register", address));
    end
    if (settings != previous) begin
      fail($sformatf("the read of 0x%02h changed a setting", address));
    end
  endtask

  // a frame of 47 bits writes nothing
  task automatic check_short_frame(string name);
    int writes_before;
    settings_t previous;
    case_name = name;
    writes_before = writes_seen;
    previous = settings;
    spi_write(ADDR_PAD_VALUE, 32'h77, 47);
    wait_edges(TAIL_EDGES);
    if (writes_seen != writes_before) fail("a frame of 47 bits wrote a register");
    if (settings != previous) fail("a frame of 47 bits changed a setting");
    end_case();
  endtask

  task automatic end_case();
    cases++;
    block_cases++;
  endtask

  // the hold state before a case: HOLD_FAIL and, with held, a failing compare held on the pin
  task automatic prepare_hold(bit hold, bit held);
    case_name = "prepare";
    spi_write(ADDR_RUN_OPTIONS, 32'h0);
    wait_edges(TAIL_EDGES);
    if (hold) begin
      spi_write(ADDR_RUN_OPTIONS, OPTIONS_HOLD_FAIL);
      wait_edges(TAIL_EDGES);
    end
    if (hold_fail != hold) begin
      fail("RUN_OPTIONS was not written");
    end
    if (held) begin
      fail_next_cycle();
      wait_edges(3);
    end
    if (pass_fail != (hold && held)) begin
      fail($sformatf("pass_fail %0b before the case", pass_fail));
    end
  endtask

  // A write frame of PAD_VALUE clocked while the core is in reset, with spi_cs_n rising
  // rise_cycles clk periods after the release of rst_n (before it if negative), 4 ns after a clk
  // edge. Edge 0 samples rst_n high and the core is out of reset from edge 2, so the write must be
  // applied once if spi_cs_n rises after edge 2 and dropped if it rises before. A release alone
  // must write nothing.
  task automatic check_reset_write(string name, reset_frame_t kind, int rise_cycles);
    logic [55:0] bits;
    logic [7:0] value;
    int last_bit;
    int lead;
    int release_count;
    int first_edge;
    int last_edge;
    bit applied;
    int writes_before;
    realtime release_time;
    realtime rise_time;
    settings_t cleared;
    settings_t updated;

    case_name = name;
    value = {1'b1, 7'(rise_cycles)};
    bits = {COMMAND_WRITE, ADDR_PAD_VALUE, 24'h0, value, 8'h00};
    case (kind)
      RESET_PAUSED: last_bit = 39;
      RESET_SHORT: last_bit = 46;
      RESET_NO_EDGE: last_bit = -1;
      default: last_bit = 47;
    endcase
    writes_before = writes_seen;

    @(posedge clk);
    #2;
    rst_n = 1'b0;
    if ($realtime - last_deselect < DESELECT_TIME) begin
      #(DESELECT_TIME - ($realtime - last_deselect));
    end
    spi_cs_n = 1'b0;
    spi_mosi = bits[55];
    #(SELECT_SETUP);
    clock_bits(bits, 0, last_bit);
    #(RESET_HOLD);

    // the release 4 ns after a clk edge, late enough for every event below to lie ahead
    lead = rise_cycles < 0 ? -rise_cycles : 0;
    lead += kind == RESET_PAUSED ? int'($ceil(8 * SCLK_PERIOD / period)) : 2;
    @(posedge clk);
    release_time = $realtime + 4.0 + lead * period;
    rise_time = release_time + rise_cycles * period;
    fork
      begin
        #(release_time - $realtime);
        rst_n = 1'b1;
        release_count = edges;
      end
      begin
        #(rise_time - $realtime);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        last_deselect = $realtime;
      end
      if (kind == RESET_EXTRA_BIT) begin
        #(rise_time - 10.0 - $realtime);
        spi_sclk = 1'b1;
        #(SCLK_PERIOD / 2);
        spi_sclk = 1'b0;
      end
      if (kind == RESET_PAUSED) begin
        #(rise_time - 9.0 - 7 * SCLK_PERIOD - $realtime);
        clock_bits(bits, 40, 47);
      end
    join
    wait_edges(TAIL_EDGES);

    applied = kind != RESET_SHORT && kind != RESET_NO_EDGE && rise_edge - release_count - 1 >= 2;
    cleared = samples[release_count + 1].settings;
    updated = cleared;
    updated.pad_value = value;
    first_edge = release_count + 1;
    last_edge = (rise_edge > release_count ? rise_edge : release_count) + TAIL_EDGES;
    for (int e = first_edge; e <= last_edge; e++) begin
      int x;
      x = e - rise_edge;
      if (samples[e].reg_wr != (applied && x == write_edge)) begin
        fail($sformatf("edge %0d after the release, %0d after the rise: reg_wr %0b, write %s",
                       e - release_count - 1, x, samples[e].reg_wr,
                       applied ? $sformatf("at edge %0d after the rise", write_edge) : "dropped"));
      end
      if (samples[e].settings != (applied && x > write_edge ? updated : cleared)) begin
        fail($sformatf("edge %0d after the release, %0d after the rise: settings %s",
                       e - release_count - 1, x,
                       samples[e].settings == cleared ? "as after reset" : "changed"));
      end
      if (samples[e].pulses != '0) begin
        fail($sformatf("edge %0d after the release: a command pulse", e - release_count - 1));
      end
    end
    if (writes_seen - writes_before != int'(applied)) begin
      fail($sformatf("%0d register writes, %0d expected", writes_seen - writes_before, applied));
    end
    end_case();
  endtask

  task automatic run_block(realtime clk_period, string resolution, string late_names[$]);
    settings_t updated;
    realtime delays[3];
    int cs_pick;
    int in_reset[3];
    int nothing[4];

    period = clk_period;
    block_name = $sformatf("%0dns_%s", int'(clk_period), resolution);
    block_cases = 0;
    write_edge = 3;
    pseq_sync_resolution::late_names = late_names;
    foreach (late_names[i]) begin
      if (late_names[i] == "u_sync_frame_open") write_edge = 4;
    end

    // spi_cs_n rises just after the last edge, in mid-period and at the latest the interface allows
    delays = '{0.5, 9.0, 18.0};
    cs_pick = 0;
    in_reset = '{-20, -3, -1};
    nothing = '{1, 3, 10, 100};

    rst_n = 1'b0;
    running = 1'b0;
    cmp_start = '0;
    cmp_mid = '0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    spi_cs_n = 1'b0;
    #(10);
    spi_cs_n = 1'b1;
    last_deselect = $realtime;
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    samples.delete();
    frames_written = 0;
    writes_seen = 0;
    cs_delay = delays[0];

    case_name = "setup";
    spi_write(ADDR_STROBE_CH, 32'h02);
    wait_edges(TAIL_EDGES);
    if (settings.strobe_mid != 16'h0002) fail("STROBE_CH was not written");

    // settings
    foreach (delays[d]) begin
      cs_delay = delays[d];
      updated = settings;
      updated.pad_value = 8'h5A + 8'(d);
      check_write($sformatf("pad_value_cs%0d", d), ADDR_PAD_VALUE, 32'hFFFF_FF5A + d, updated, -1,
                  HOLD_UNCHANGED, 1'b0);
      check_read(ADDR_PAD_VALUE, 32'h5A + d);
      end_case();

      updated = settings;
      updated.ch_length[3] = 16'hBEE0 + 16'(d);
      check_write($sformatf("descriptor_cs%0d", d), ADDR_CH3_LENGTH, 32'h0000_BEE0 + d, updated, -1,
                  HOLD_UNCHANGED, 1'b0);
      check_read(ADDR_CH3_LENGTH, 32'hBEE0 + d);
      end_case();

      updated = settings;
      updated.bist_inject_sel = 4'(d + 5);
      updated.bist_inject_en = 1'b1;
      check_write($sformatf("bist_control_cs%0d", d), ADDR_BIST_CONTROL, 32'h10 | (d + 5), updated,
                  -1, HOLD_UNCHANGED, 1'b0);
      check_read(ADDR_BIST_CONTROL, 32'h10 | (d + 5));
      end_case();

      updated = settings;
      updated.fl_rd_addr = 9'h100 + 9'(d);
      check_write($sformatf("fail_log_addr_cs%0d", d), ADDR_FAIL_LOG_ADDR, 32'h100 + d, updated, -1,
                  HOLD_UNCHANGED, 1'b0);
      check_read(ADDR_FAIL_LOG_ADDR, 32'h100 + d);
      end_case();
    end

    // a refused write while the sequencer runs, STATUS, then CLEAR_STATUS
    cs_delay = delays[1];
    running = 1'b1;
    check_write("refused_while_running", ADDR_PAD_VALUE, 32'hC3, settings, -1, HOLD_UNCHANGED,
                1'b0);
    check_read(ADDR_PAD_VALUE, 32'h5C);
    check_read(ADDR_STATUS, 32'h21, 32'h21);
    end_case();

    check_write("stop", ADDR_CONTROL, CONTROL_STOP, settings, PULSE_STOP, HOLD_UNCHANGED, 1'b0);
    check_read(ADDR_STATUS, 32'h21, 32'h21);
    end_case();
    running = 1'b0;

    check_write("clear_status", ADDR_CONTROL, CONTROL_CLEAR_STATUS, settings, PULSE_CLEAR_STATUS,
                HOLD_UNCHANGED, 1'b0);
    check_read(ADDR_STATUS, 32'h00, 32'h21);
    end_case();

    check_short_frame("short_frame");

    // two frames at the shortest spacing, each written once and in order
    updated = settings;
    updated.pad_value = 8'h11;
    check_write("first_of_two", ADDR_PAD_VALUE, 32'h11, updated, -1, HOLD_UNCHANGED, 1'b0);
    end_case();
    updated.pad_value = 8'h22;
    check_write("second_of_two", ADDR_PAD_VALUE, 32'h22, updated, -1, HOLD_UNCHANGED, 1'b0);
    check_read(ADDR_PAD_VALUE, 32'h22);
    end_case();

    // spi_sclk left running, with spi_cs_n rising at every offset after the last rising edge, past
    // the 18 ns that the interface allows, so that the next edge comes at every phase of the
    // period after the rise
    @(posedge clk);
    #(period / 4);
    sclk_free = 1'b1;
    for (int k = 0; k < 40; k++) begin
      cs_delay = k + 0.25;
      updated = settings;
      updated.pad_value = 8'h80 + 8'(k);
      check_write($sformatf("free_sclk_cs%0d", k), ADDR_PAD_VALUE, 32'h80 + k, updated, -1,
                  HOLD_UNCHANGED, 1'b0);
      end_case();
    end
    cs_delay = delays[2];
    check_read(ADDR_PAD_VALUE, 32'hA7);
    check_short_frame("free_sclk_short_frame");
    sclk_free = 1'b0;
    #(SCLK_PERIOD);

    // HOLD_FAIL = 1, HOLD_FAIL = 0 and START against a failing compare in each cycle around the
    // write, and against none
    for (int compare = 0; compare <= 8; compare++) begin
      cs_delay = delays[cs_pick++ % 3];
      prepare_hold(1'b0, 1'b0);
      updated = settings;
      updated.hold_fail = 1'b1;
      check_write($sformatf("hold_fail_1_compare%0d", compare), ADDR_RUN_OPTIONS,
                  OPTIONS_HOLD_FAIL, updated, -1, HOLD_WRITTEN_1, 1'b0, compare);
      check_read(ADDR_RUN_OPTIONS, OPTIONS_HOLD_FAIL);
      end_case();

      for (int held = 0; held <= 1; held++) begin
        cs_delay = delays[cs_pick++ % 3];
        prepare_hold(1'b1, held[0]);
        updated = settings;
        updated.hold_fail = 1'b0;
        check_write($sformatf("hold_fail_0_held%0d_compare%0d", held, compare), ADDR_RUN_OPTIONS,
                    32'h0, updated, -1, HOLD_WRITTEN_0, held[0], compare);
        check_read(ADDR_RUN_OPTIONS, 32'h0);
        end_case();

        cs_delay = delays[cs_pick++ % 3];
        prepare_hold(1'b1, held[0]);
        check_write($sformatf("start_held%0d_compare%0d", held, compare), ADDR_CONTROL,
                    CONTROL_START, settings, PULSE_START, START_WITH_HOLD, held[0], compare);
        check_read(ADDR_RUN_OPTIONS, OPTIONS_HOLD_FAIL);
        end_case();
      end
    end

    check_read(ADDR_REVISION, 32'h0000_0300);
    case_name = "write_count";
    if (writes_seen != frames_written) begin
      fail($sformatf("%0d register writes for %0d write frames", writes_seen, frames_written));
    end

    // frames across a chip reset
    for (int n = 1; n <= 200; n++) begin
      check_reset_write($sformatf("reset_stopped_rise%0d", n), RESET_STOPPED, n);
      check_reset_write($sformatf("reset_bit48_rise%0d", n), RESET_EXTRA_BIT, n);
    end
    for (int n = 1; n <= 40; n++) begin
      check_reset_write($sformatf("reset_paused_rise%0d", n), RESET_PAUSED, n);
    end
    foreach (in_reset[i]) begin
      check_reset_write($sformatf("reset_stopped_rise%0d", in_reset[i]), RESET_STOPPED, in_reset[i]);
    end
    foreach (nothing[i]) begin
      check_reset_write($sformatf("reset_short_rise%0d", nothing[i]), RESET_SHORT, nothing[i]);
      check_reset_write($sformatf("reset_no_edge_rise%0d", nothing[i]), RESET_NO_EDGE, nothing[i]);
    end
    $display("block %s: %0d cases, write in cycle %0d", block_name, block_cases, write_edge);
  endtask

  initial begin
    string none[$];
    string frame_end[$];
    string every[$];
    frame_end = '{"u_sync_frame_open"};
    every = '{"u_sync_frame_open", "u_sync_read_request", "u_sync_read_ack"};

    for (int p = 0; p < 2; p++) begin
      realtime clk_period;
      clk_period = p == 0 ? 10.0 : 8.0;
      run_block(clk_period, "early", none);
      run_block(clk_period, "late", every);
      run_block(clk_period, "frame_open_late", frame_end);
    end

    if (errors == 0) begin
      $display("SPI LATE PASS: %0d cases", cases);
      $finish;
    end
    $fatal(1, "SPI LATE FAIL: %0d errors in %0d of %0d cases", errors, failed_cases, cases);
  end

endmodule
