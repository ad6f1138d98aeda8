`timescale 1ns/1ps
module pseq_orders_tb;

  localparam realtime CLK_PERIOD = 10.0;
  localparam int PROGRAM_VECTORS = 24;
  localparam int FAIL_VECTOR = 6;
  localparam int WAIT_LIMIT = 200;

  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_UNDERRUN_COUNT = 8'h09;
  localparam logic [7:0] ADDR_VECTOR_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_RUN_OPTIONS = 8'h12;
  localparam logic [31:0] CONTROL_START = 32'h01;
  localparam logic [31:0] CONTROL_STOP = 32'h02;
  localparam logic [31:0] CONTROL_PROG_LOAD = 32'h08;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_ACCESS_ERROR = 5;
  localparam logic [3:0] PROGRAM_BUFFER = 4'd8;
  localparam logic [1:0] OP_VECTOR = 2'd0;
  localparam logic [1:0] OP_HALT = 2'd3;

  // strobes
  localparam int START_STROBE = 0;
  localparam int MID_STROBE = 1;

  logic clk;
  logic rst_n;
  logic vec_phase;

  // register port and the fail log's flag, driven here
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_rvalid;
  logic        strobe_fail;

  // program load bus
  logic        bus_valid;
  logic [3:0]  bus_buffer;
  logic [63:0] bus_data;

  // register block outputs
  logic [7:0]       ch_enable;
  logic [7:0]       pad_value;
  logic [31:0]      drive_format;
  logic [15:0]      strobe_mid;
  logic [7:0][15:0] ch_length;
  logic [7:0][15:0] ch_pad;
  logic [7:0][15:0] ch_repeat;
  logic             start;
  logic             stop;
  logic             load_reset_cmd;
  logic             prog_load;
  logic             bist_start;
  logic             clear_status;
  logic [3:0]       bist_inject_sel;
  logic             bist_inject_en;
  logic             fl_rd_req;
  logic [8:0]       fl_rd_addr;

  // parallel sequencer outputs
  logic        load_error;
  logic        stream_advance;
  logic        stream_shift;
  logic        stream_first;
  logic        vec_play;
  logic [7:0]  par_drive;
  logic [7:0]  par_expect;
  logic [7:0]  par_mask;
  logic        running;
  logic        busy;
  logic        prog_open;
  logic        cur_played;
  logic [31:0] cur_vector;
  logic [31:0] underrun_count;
  logic [31:0] vector_count;
  logic        bist_fail;

  pseq_pkg::bist_bus_t bist_bus;

  assign bist_bus = '0;

  pseq_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .prog_open       (prog_open),
    .bist_running    (1'b0),
    .bist_done       (1'b0),
    .bist_pass       (10'd0),
    .parity_error    (8'd0),
    .load_error      (load_error),
    .underrun_count  (underrun_count),
    .vector_count    (vector_count),
    .fail_count      (32'd0),
    .fail_log_count  (10'd0),
    .fail_log_full   (1'b0),
    .fail_seen       (1'b0),
    .strobe_fail     (strobe_fail),
    .ch_remaining    ('0),
    .ch_words        ('0),
    .fl_rd_req       (fl_rd_req),
    .fl_rd_addr      (fl_rd_addr),
    .fl_rd_ack       (1'b0),
    .fl_rd_data      (32'd0)
  );

  // every channel disabled, so the stream never waits on a channel
  pseq_parallel u_parallel (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .load_clear     (1'b0),
    .start          (start),
    .stop           (stop),
    .prog_load      (prog_load),
    .vec_phase      (vec_phase),
    .bus_valid      (bus_valid),
    .bus_buffer     (bus_buffer),
    .bus_data       (bus_data),
    .load_error     (load_error),
    .ch_enable      (ch_enable),
    .ch_ready       ('1),
    .ch_ready_first ('1),
    .ch_eoc         ('1),
    .ch_pattern     ('0),
    .ch_repeat      (ch_repeat),
    .stream_advance (stream_advance),
    .stream_shift   (stream_shift),
    .stream_first   (stream_first),
    .vec_play       (vec_play),
    .drive          (par_drive),
    .expect_bits    (par_expect),
    .mask_bits      (par_mask),
    .running        (running),
    .busy           (busy),
    .prog_open      (prog_open),
    .cur_played     (cur_played),
    .cur_vector     (cur_vector),
    .underrun_count (underrun_count),
    .vector_count   (vector_count),
    .bist_bus       (bist_bus),
    .bist_busy      (1'b0),
    .bist_fail      (bist_fail)
  );

  initial clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;

  // vector phase as the clock block makes it: 1 in reset, then cycles A (0) and B (1)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_phase <= 1'b1;
    end else begin
      vec_phase <= ~vec_phase;
    end
  end

  typedef struct {
    bit          phase;
    bit          start;
    bit          stop;
    bit          running;
    bit          busy;
    bit          played;
    int unsigned vector;
  } sample_t;

  sample_t trace[$];
  int now;
  int errors;
  int case_errors;
  int cases;
  string case_name;

  function automatic void fail(string text);
    errors++;
    case_errors++;
    $display("case %s: FAIL: %s", case_name, text);
  endfunction

  // one cycle: the registered outputs of the new cycle are noted, then the one-cycle inputs
  // return to idle for the caller to set
  task automatic step();
    @(posedge clk);
    #1;
    now++;
    trace.push_back('{vec_phase, start, stop, running, busy, cur_played, cur_vector});
    reg_wr = 1'b0;
    reg_rd = 1'b0;
    strobe_fail = 1'b0;
    bus_valid = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    reg_wr = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    step();
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    reg_rd = 1'b1;
    reg_addr = address;
    step();
    if (!reg_rvalid) begin
      fail($sformatf("no answer to the read of 0x%02h", address));
    end
    data = reg_rdata;
  endtask

  task automatic load_word(logic [1:0] op, logic [7:0] drive);
    bus_valid = 1'b1;
    bus_buffer = PROGRAM_BUFFER;
    bus_data = {38'd0, op, 8'h00, 8'h00, drive};
    step();
    step();
  endtask

  // fresh reset, STOP_ON_FAIL set, a program of vectors ending in HALT, then START; returns at
  // cycle A of the slot that plays FAIL_VECTOR
  task automatic begin_case(string name);
    int waited;

    case_name = name;
    case_errors = 0;
    rst_n = 1'b0;
    reg_wr = 1'b0;
    reg_rd = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    strobe_fail = 1'b0;
    bus_valid = 1'b0;
    bus_buffer = '0;
    bus_data = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    step();

    write_register(ADDR_RUN_OPTIONS, 32'h1);
    write_register(ADDR_CONTROL, CONTROL_PROG_LOAD);
    step();
    for (int i = 0; i < PROGRAM_VECTORS; i++) begin
      load_word(OP_VECTOR, 8'(i));
    end
    load_word(OP_HALT, 8'h00);
    write_register(ADDR_CONTROL, CONTROL_START);

    waited = 0;
    while (!(cur_played && cur_vector == FAIL_VECTOR && !vec_phase)) begin
      if (waited++ == WAIT_LIMIT) begin
        fail($sformatf("vector %0d was never played", FAIL_VECTOR));
        return;
      end
      step();
    end
    trace.delete();
    trace.push_back('{vec_phase, start, stop, running, busy, cur_played, cur_vector});
    now = 0;
  endtask

  // cycles from cycle A of FAIL_VECTOR's slot
  function automatic int cycle_a(int slot);
    return 2 * (slot - FAIL_VECTOR);
  endfunction

  function automatic int cycle_b(int slot);
    return 2 * (slot - FAIL_VECTOR) + 1;
  endfunction

  function automatic int last_slot(int strobe);
    return FAIL_VECTOR + 2 + strobe;
  endfunction

  function automatic int fail_cycle(int slot, int strobe);
    return strobe == START_STROBE ? cycle_b(slot) : cycle_a(slot + 1);
  endfunction

  task automatic run_until_stopped();
    int waited;

    waited = 0;
    step();
    while (running || start) begin
      if (waited++ == WAIT_LIMIT) begin
        fail("the run never ended");
        return;
      end
      step();
    end
    repeat (4) step();
  endtask

  function automatic void collect_pulses(output int starts[$], output int stops[$]);
    starts.delete();
    stops.delete();
    foreach (trace[t]) begin
      if (trace[t].start) starts.push_back(t);
      if (trace[t].stop) stops.push_back(t);
    end
  endfunction

  // every slot from FAIL_VECTOR to the last one played without a stall, nothing after it, and
  // RUNNING and busy low from the start edge that ends the last slot
  function automatic void check_run_end(int last);
    for (int t = 0; t <= cycle_b(last); t++) begin
      if (!trace[t].played || trace[t].vector != FAIL_VECTOR + t / 2) begin
        fail($sformatf("cycle %0d: vector %0d should play, played %0b vector %0d",
                       t, FAIL_VECTOR + t / 2, trace[t].played, trace[t].vector));
        return;
      end
      if (!trace[t].running) begin
        fail($sformatf("cycle %0d: RUNNING fell inside slot %0d, the run's last slot is %0d",
                       t, FAIL_VECTOR + t / 2, last));
        return;
      end
    end
    if (trace[cycle_a(last + 1)].played) begin
      fail($sformatf("vector %0d played after the last slot %0d", trace[cycle_a(last + 1)].vector, last));
    end
    if (trace[cycle_a(last + 1)].running || trace[cycle_a(last + 1)].busy) begin
      fail($sformatf("RUNNING %0b busy %0b after the last slot %0d, both should be low",
                     trace[cycle_a(last + 1)].running, trace[cycle_a(last + 1)].busy, last));
    end
  endfunction

  task automatic check_registers(int vectors, bit access_error);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] underruns;

    read_register(ADDR_STATUS, status);
    read_register(ADDR_VECTOR_COUNT, count);
    read_register(ADDR_UNDERRUN_COUNT, underruns);
    if (status[STATUS_RUNNING]) begin
      fail("STATUS.RUNNING is still 1");
    end
    if (status[STATUS_ACCESS_ERROR] != access_error) begin
      fail($sformatf("STATUS.ACCESS_ERROR is %0b, expected %0b", status[STATUS_ACCESS_ERROR], access_error));
    end
    if (count != vectors) begin
      fail($sformatf("VECTOR_COUNT is %0d, expected %0d", count, vectors));
    end
    if (underruns != 0) begin
      fail($sformatf("UNDERRUN_COUNT is %0d, expected 0", underruns));
    end
  endtask

  task automatic end_case();
    cases++;
    if (case_errors == 0) begin
      $display("case %s: pass", case_name);
    end
  endtask

  // host STOP and the stop-on-fail flag of the run's only failing strobe in one cycle
  task automatic stop_with_fail(string name, int strobe);
    int at;
    int last;
    int starts[$];
    int stops[$];

    begin_case(name);
    if (case_errors != 0) return;
    at = fail_cycle(FAIL_VECTOR, strobe);
    last = last_slot(strobe);
    while (now < at) step();
    strobe_fail = 1'b1;
    write_register(ADDR_CONTROL, CONTROL_STOP);
    run_until_stopped();

    collect_pulses(starts, stops);
    if (stops.size() != 1 || stops[0] != at + 1) begin
      fail($sformatf("stop pulses in cycles %p, expected one in cycle %0d", stops, at + 1));
    end
    if (starts.size() != 0) begin
      fail($sformatf("start pulses in cycles %p, expected none", starts));
    end
    check_run_end(last);
    check_registers(last + 1, 1'b0);
    end_case();
  endtask

  // every strobe fails from the first failing one to the mid strobe of the last played vector;
  // START is written at offset cycles from cycle A of the slot after the last
  task automatic start_at_late_stop(string name, int strobe, int offset, bit accepted);
    int write_at;
    int last;
    int late_stop;
    int starts[$];
    int stops[$];
    int played;
    int waited;

    begin_case(name);
    if (case_errors != 0) return;
    last = last_slot(strobe);
    late_stop = cycle_b(last + 1);
    write_at = cycle_a(last + 1) + offset;
    while (now <= cycle_a(last + 1) || now <= write_at) begin
      strobe_fail = now >= fail_cycle(FAIL_VECTOR, strobe) && now <= cycle_a(last + 1);
      if (now == write_at) begin
        reg_wr = 1'b1;
        reg_addr = ADDR_CONTROL;
        reg_wdata = CONTROL_START;
      end
      step();
    end
    run_until_stopped();

    check_run_end(last);
    collect_pulses(starts, stops);
    if (stops.size() == 0 || stops[$] != late_stop) begin
      fail($sformatf("stop pulses in cycles %p, the last should be in cycle %0d", stops, late_stop));
    end
    if (!accepted) begin
      if (starts.size() != 0) begin
        fail($sformatf("START written while running gave start pulses in cycles %p", starts));
      end
      check_registers(last + 1, 1'b1);
      end_case();
      return;
    end
    if (starts.size() != 1 || starts[0] != write_at + 1) begin
      fail($sformatf("start pulses in cycles %p, expected one in cycle %0d", starts, write_at + 1));
      end_case();
      return;
    end

    // the new run plays the whole program and ends at its HALT
    played = 0;
    for (int t = starts[0]; t < trace.size(); t++) begin
      if (t > starts[0] && trace[t].stop) begin
        fail($sformatf("stop pulse in cycle %0d, after the new run's START", t));
      end
      if (trace[t].played && trace[t].phase == 1'b0) begin
        if (trace[t].vector != played) begin
          fail($sformatf("new run played vector %0d in place of %0d", trace[t].vector, played));
        end
        played++;
      end
    end
    if (played != PROGRAM_VECTORS) begin
      fail($sformatf("the new run played %0d vectors, the program has %0d", played, PROGRAM_VECTORS));
    end
    check_registers(PROGRAM_VECTORS, 1'b0);
    end_case();
  endtask

  initial begin
    // host STOP with a stop on fail
    stop_with_fail("stop_and_start_strobe_fail", START_STROBE);
    stop_with_fail("stop_and_mid_strobe_fail", MID_STROBE);

    // START with the last late stop pulse, and one cycle either side
    start_at_late_stop("start_before_late_stop", START_STROBE, -1, 1'b0);
    start_at_late_stop("start_with_late_stop", START_STROBE, 0, 1'b1);
    start_at_late_stop("start_after_late_stop", START_STROBE, 1, 1'b1);
    start_at_late_stop("start_with_late_stop_mid", MID_STROBE, 0, 1'b1);

    if (errors == 0) begin
      $display("ORDERS PASS: %0d cases", cases);
      $finish;
    end
    $fatal(1, "ORDERS FAIL: %0d errors in %0d cases", errors, cases);
  end

endmodule
