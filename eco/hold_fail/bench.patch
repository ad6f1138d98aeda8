diff --git a/model/pseq_model.sv b/model/pseq_model.sv
index f453fd8..7b9ff75 100644
--- a/model/pseq_model.sv
+++ b/model/pseq_model.sv
@@ -40,8 +40,8 @@ package pseq_model;
   localparam logic [7:0] REG_CHANNEL_BASE = 8'h20;
 
   localparam logic [31:0] CHIP_ID = 32'h5053_4551;
-  // release 2.1, major in [15:8] and minor in [7:0]
-  localparam logic [31:0] CHIP_REVISION = 32'h0000_0201;
+  // release 2.2, major in [15:8] and minor in [7:0]
+  localparam logic [31:0] CHIP_REVISION = 32'h0000_0202;
 
   // CONTROL bits, write one to act
   localparam int CONTROL_START = 0;
@@ -66,11 +66,15 @@ package pseq_model;
 
   // RUN_OPTIONS bits
   localparam int RUN_OPTIONS_STOP_ON_FAIL = 0;
+  localparam int RUN_OPTIONS_HOLD_FAIL = 1;
 
   // slots from a failing vector to the last slot of a run that stop on fail ends
   localparam int STOP_ON_FAIL_START_SLOTS = 2;
   localparam int STOP_ON_FAIL_MID_SLOTS = 3;
 
+  // core cycles from the cycle that applies START or HOLD_FAIL = 0 to the first with pass_fail low
+  localparam int HOLD_RELEASE_CYCLES = 3;
+
   // program opcodes
   localparam logic [1:0] OP_VECTOR = 2'd0;
   localparam logic [1:0] OP_SHIFT = 2'd1;
@@ -246,6 +250,7 @@ package pseq_model;
     logic [8:0] fail_log_address;
     logic [4:0] bist_control;
     bit stop_on_fail;
+    bit hold_fail;
 
     // status and counters
     bit running;
@@ -271,6 +276,10 @@ package pseq_model;
     bit stop_armed;
     int unsigned stop_slot;
 
+    // pass_fail held high since a failing strobe under HOLD_FAIL, and a write that drops it
+    bit fail_held;
+    bit hold_dropped;
+
     // vector SRAM
     logic [63:0] program_memory [PROGRAM_WORDS];
     bit program_known [PROGRAM_WORDS];
@@ -320,6 +329,9 @@ package pseq_model;
       bist_control = '0;
       stop_on_fail = 0;
       stop_armed = 0;
+      hold_fail = 0;
+      fail_held = 0;
+      hold_dropped = 0;
       running = 0;
       prog_load_open = 0;
       desc_error = 0;
@@ -464,7 +476,11 @@ package pseq_model;
         REG_STROBE_PAR: strobe_par = data[7:0];
         REG_FAIL_LOG_ADDR: fail_log_address = data[8:0];
         REG_BIST_CONTROL: bist_control = data[4:0];
-        REG_RUN_OPTIONS: stop_on_fail = data[RUN_OPTIONS_STOP_ON_FAIL];
+        REG_RUN_OPTIONS: begin
+          stop_on_fail = data[RUN_OPTIONS_STOP_ON_FAIL];
+          hold_fail = data[RUN_OPTIONS_HOLD_FAIL];
+          hold_dropped |= !hold_fail;
+        end
         default: begin
           if (address >= 8'h20 && address <= 8'h3F) begin
             c = (address - 8'h20) / 4;
@@ -515,6 +531,7 @@ package pseq_model;
       fail_log_lost = 0;
       underrun_count = 0;
       stop_armed = 0;
+      hold_dropped = 1;
       return 1;
     endfunction
 
@@ -540,6 +557,14 @@ package pseq_model;
       end
     endfunction
 
+    // The pass_fail cycle of a failing strobe. Under HOLD_FAIL the pin stays high from it until
+    // the bench applies the drop that START or a write of HOLD_FAIL = 0 schedules.
+    function void pass_fail_pulse();
+      if (hold_fail) begin
+        fail_held = 1;
+      end
+    endfunction
+
     // BIST leaves its own data in every macro
     function void bist_start();
       bist_running = 1;
@@ -793,7 +818,10 @@ package pseq_model;
           result.value = {14'd0, bist_running, bist_done, 6'd0, bist_pass};
         end
         REG_BIST_CONTROL: result.value = bist_control;
-        REG_RUN_OPTIONS: result.value[RUN_OPTIONS_STOP_ON_FAIL] = stop_on_fail;
+        REG_RUN_OPTIONS: begin
+          result.value[RUN_OPTIONS_STOP_ON_FAIL] = stop_on_fail;
+          result.value[RUN_OPTIONS_HOLD_FAIL] = hold_fail;
+        end
         REG_REVISION: result.value = CHIP_REVISION;
         default: begin
           if (address >= 8'h20 && address <= 8'h3F) begin
diff --git a/model/pseq_model_check.sv b/model/pseq_model_check.sv
index 93c3652..708c4f7 100644
--- a/model/pseq_model_check.sv
+++ b/model/pseq_model_check.sv
@@ -249,7 +249,7 @@ module pseq_model_check;
     fresh_model();
     expect_equal("RUN_OPTIONS after reset", model.read(REG_RUN_OPTIONS).value, 0);
     write(REG_RUN_OPTIONS, '1);
-    expect_equal("RUN_OPTIONS", model.read(REG_RUN_OPTIONS).value, 1);
+    expect_equal("RUN_OPTIONS", model.read(REG_RUN_OPTIONS).value, 3);
     expect_equal("last slot after a start strobe", model.stop_on_fail_last_slot(7, 0), 9);
     expect_equal("last slot after a mid strobe", model.stop_on_fail_last_slot(7, 1), 10);
     write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
@@ -257,7 +257,7 @@ module pseq_model_check;
     model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
     write(REG_CONTROL, 32'(1) << CONTROL_START);
     write(REG_RUN_OPTIONS, 0);
-    expect_equal("RUN_OPTIONS written while running", model.read(REG_RUN_OPTIONS).value, 1);
+    expect_equal("RUN_OPTIONS written while running", model.read(REG_RUN_OPTIONS).value, 3);
     expect_equal("ACCESS_ERROR", model.read(REG_STATUS).value[STATUS_ACCESS_ERROR], 1);
     expect_equal("no stop before a fail", model.stop_armed, 0);
     model.strobe_failed(4, 1);
@@ -276,18 +276,52 @@ module pseq_model_check;
     expect_equal("RUN_OPTIONS after a chip reset", model.read(REG_RUN_OPTIONS).value, 0);
   endfunction
 
+  // HOLD_FAIL and the held level of pass_fail, which START and a write of 0 drop
+  function void check_hold_fail();
+    fresh_model();
+    expect_equal("hold release cycles", HOLD_RELEASE_CYCLES, 3);
+    model.pass_fail_pulse();
+    expect_equal("no hold with HOLD_FAIL at 0", model.fail_held, 0);
+    write(REG_RUN_OPTIONS, 32'h2);
+    expect_equal("RUN_OPTIONS with HOLD_FAIL", model.read(REG_RUN_OPTIONS).value, 2);
+    expect_equal("no drop on a write of 1", model.hold_dropped, 0);
+    model.pass_fail_pulse();
+    expect_equal("held after a pulse", model.fail_held, 1);
+    write(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
+    write(REG_CONTROL, 32'(1) << CONTROL_LOAD_RESET);
+    expect_equal("no drop on CLEAR_STATUS or LOAD_RESET", model.hold_dropped, 0);
+    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
+    model.program_write(program_word(OP_VECTOR, 8'h80, 8'h00, 8'hFF));
+    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
+    write(REG_CONTROL, 32'(1) << CONTROL_START);
+    expect_equal("drop on START", model.hold_dropped, 1);
+    model.hold_dropped = 0;
+    write(REG_RUN_OPTIONS, 0);
+    expect_equal("RUN_OPTIONS written 0 while running", model.read(REG_RUN_OPTIONS).value, 2);
+    expect_equal("no drop on a refused write", model.hold_dropped, 0);
+    model.run_ended(1);
+    write(REG_RUN_OPTIONS, 1);
+    expect_equal("RUN_OPTIONS with STOP_ON_FAIL alone", model.read(REG_RUN_OPTIONS).value, 1);
+    expect_equal("drop on a write of HOLD_FAIL = 0", model.hold_dropped, 1);
+    write(REG_RUN_OPTIONS, 3);
+    model.pass_fail_pulse();
+    model.chip_reset();
+    expect_equal("RUN_OPTIONS after a chip reset", model.read(REG_RUN_OPTIONS).value, 0);
+    expect_equal("held level after a chip reset", model.fail_held, 0);
+  endfunction
+
   // REVISION reads the release whatever was written, also after a chip reset
   function void check_revision();
     fresh_model();
-    expect_equal("REVISION", model.read(REG_REVISION).value, 32'h0000_0201);
+    expect_equal("REVISION", model.read(REG_REVISION).value, 32'h0000_0202);
     expect_equal("REVISION care", model.read(REG_REVISION).care, 32'hFFFF_FFFF);
     write(REG_REVISION, '1);
-    expect_equal("REVISION after a write of ones", model.read(REG_REVISION).value, 32'h0000_0201);
+    expect_equal("REVISION after a write of ones", model.read(REG_REVISION).value, 32'h0000_0202);
     write(REG_RUN_OPTIONS, 0);
     write(REG_REVISION, 32'h0000_0001);
     expect_equal("RUN_OPTIONS after a write to REVISION", model.read(REG_RUN_OPTIONS).value, 0);
     model.chip_reset();
-    expect_equal("REVISION after a chip reset", model.read(REG_REVISION).value, 32'h0000_0201);
+    expect_equal("REVISION after a chip reset", model.read(REG_REVISION).value, 32'h0000_0202);
     expect_equal("address 0x14", model.read(8'h14).value, 0);
   endfunction
 
@@ -300,6 +334,7 @@ module pseq_model_check;
     check_shift_after_shift();
     check_loop_limit();
     check_stop_on_fail();
+    check_hold_fail();
     check_revision();
     if (errors == 0) begin
       $display("MODEL CHECK PASS");
diff --git a/tb/pseq_tb.sv b/tb/pseq_tb.sv
index e59e5da..d797ce2 100644
--- a/tb/pseq_tb.sv
+++ b/tb/pseq_tb.sv
@@ -6,6 +6,9 @@ module pseq_tb;
   localparam int MARKER_PIN = 15;
   localparam realtime EARLIEST_ARRIVAL = 18.0;
   localparam realtime PASS_FAIL_LIMIT = 50.0;
+  // The simulator's synchronizers take a new level at their first edge, so the core applies a
+  // write in the cycle that begins at the third clk edge after spi_cs_n rises.
+  localparam int WRITE_APPLIED_EDGE = 3;
 
   // chip pins
   logic clk;
@@ -148,6 +151,11 @@ module pseq_tb;
   logic [7:0] strobe_ch_at_start = '0;
   logic [7:0] strobe_par_at_start = '0;
 
+  // held pass_fail level, and the clk edge from which a START or HOLD_FAIL = 0 drops it
+  realtime hold_release_at = 0;
+  realtime hold_released_at = -1000.0;
+  bit low_while_held = 0;
+
   // planted compare errors on the pins the bench drives
   int unsigned plant_one_in = 0;
   logic [15:0] plant_pins = '1;
@@ -228,6 +236,29 @@ module pseq_tb;
     held_pins = '0;
     fail_events.delete();
     upcoming_valid = 0;
+    hold_release_at = 0;
+    low_while_held = 0;
+  endfunction
+
+  function realtime edge_after(realtime from_time);
+    realtime clk_edge;
+    clk_edge = board.last_edge;
+    while (clk_edge > from_time) begin
+      clk_edge -= board.clk_period;
+    end
+    while (clk_edge <= from_time) begin
+      clk_edge += board.clk_period;
+    end
+    return clk_edge;
+  endfunction
+
+  // a START or a write of HOLD_FAIL = 0 that the model has just taken, counted from spi_cs_n
+  function void schedule_hold_release();
+    if (model.hold_dropped) begin
+      model.hold_dropped = 0;
+      hold_release_at = edge_after(spi.last_deselect) +
+                        (WRITE_APPLIED_EDGE - 1 + HOLD_RELEASE_CYCLES) * board.clk_period;
+    end
   endfunction
 
   task automatic handle_start_edge(logic [15:0] sample);
@@ -358,16 +389,29 @@ module pseq_tb;
   endtask
 
   // Pass_fail is sampled at each edge for the cycle before it. Each failing strobe gives one
-  // high cycle, two edges after the strobe edge. The latency counts from the earliest legal
-  // arrival at the compare pin, 18 ns before the strobe.
+  // high cycle, two edges after the strobe edge, and under HOLD_FAIL the pin stays high from
+  // there to the release edge of the next START or write of HOLD_FAIL = 0. The latency counts
+  // from the earliest legal arrival at the compare pin, 18 ns before the strobe.
   task automatic check_pass_fail(logic value);
     realtime rise;
+    bit due;
     rise = edge_time - board.clk_period;
+    if (hold_release_at != 0 && rise > hold_release_at - 0.5) begin
+      model.fail_held = 0;
+      hold_released_at = hold_release_at;
+      hold_release_at = 0;
+    end
+    due = fail_events.size() != 0 && rise - fail_events[0] > 2 * board.clk_period - 0.5;
     if (value === 1'b1) begin
       pass_fail_cycles++;
       if (fail_events.size() == 0) begin
-        fail("pass_fail high with no failing compare");
-      end else begin
+        if (!model.fail_held && rise - hold_released_at < 0.5) begin
+          fail($sformatf("pass_fail still high at the edge at %0.1f ns, where START or HOLD_FAIL = 0 releases it",
+                         rise));
+        end else if (!model.fail_held) begin
+          fail("pass_fail high with no failing compare");
+        end
+      end else if (due || !model.fail_held) begin
         realtime strobe_time;
         realtime latency;
         strobe_time = fail_events.pop_front();
@@ -385,11 +429,20 @@ module pseq_tb;
       end
     end else if (value !== 1'b0) begin
       fail("pass_fail unknown");
+    end else if (model.fail_held && !low_while_held) begin
+      low_while_held = 1;
+      fail($sformatf("pass_fail low in the cycle from %0.1f ns, a failing compare holds it under HOLD_FAIL", rise));
     end
     while (fail_events.size() != 0 && edge_time - fail_events[0] > 2 * board.clk_period + 0.5) begin
       fail($sformatf("no pass_fail for the failing strobe at %0.1f", fail_events[0]));
       void'(fail_events.pop_front());
     end
+    if (due) begin
+      if (!model.fail_held) begin
+        low_while_held = 0;
+      end
+      model.pass_fail_pulse();
+    end
   endtask
 
   task automatic check_pins();
@@ -494,6 +547,7 @@ module pseq_tb;
       note($sformatf("write %02h %h", address, data));
     end
     model.write(address, data, started);
+    schedule_hold_release();
     if (started) begin
       begin_run();
     end
diff --git a/tb/pseq_tests.svh b/tb/pseq_tests.svh
index 3c230ca..f045259 100644
--- a/tb/pseq_tests.svh
+++ b/tb/pseq_tests.svh
@@ -644,6 +644,7 @@
   function automatic void write_model(logic [7:0] address, logic [31:0] data);
     bit started;
     model.write(address, data, started);
+    schedule_hold_release();
     if (started) begin
       begin_run();
     end
@@ -879,6 +880,8 @@
     power_up();
     wait_init_frame();
     inject = '{-1, $urandom_range(7, 0), 9};
+    // the first two BIST runs, one with a failing macro, must raise nothing under HOLD_FAIL
+    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);
 
     // from the rise of spi_cs_n that ends a LOAD_RESET write to its initialization frame
     load_port_reset();
@@ -978,6 +981,41 @@
       load_program(program_words);
       run_and_check(1000);
     end
+    hold_bist_cases();
+  endtask
+
+  // a held pin stays high through BIST
+  task automatic hold_bist_cases();
+    logic [63:0] words [$];
+    logic [31:0] data;
+    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);
+    write_register(REG_CHANNEL_ENABLE, 8'h00);
+    for (int k = 0; k < 4; k++) begin
+      words.push_back(vector_word(7'($urandom), 8'($urandom), 8'h00));
+    end
+    words.push_back(halt_word());
+    load_program(words);
+    plant_fails(1, 16'h0100, 16'h0000);
+    run_and_check(200, 0);
+    plant_first = -1;
+    expect_held("a run with one fail", 1);
+
+    fpga.enable = 0;
+    fpga.expect_init();
+    control(CONTROL_BIST_START);
+    do begin
+      wait_clocks(2000);
+      read_register(REG_BIST_RESULT, data);
+    end while (data[17] === 1'b1 && $realtime < watchdog_ns - 10000);
+    model.bist_finished();
+    check_register(REG_BIST_RESULT, "BIST_RESULT with the pin held");
+    fpga.enable = 1;
+    wait_init_frame();
+    expect_held("BIST with the pin held", 1);
+
+    write_register(REG_RUN_OPTIONS, 0);
+    wait_clocks(10);
+    expect_held("HOLD_FAIL written 0 after BIST", 0);
   endtask
 
   // the board withholds data, so the stream stalls with its pins held and resumes exactly
@@ -1596,6 +1634,7 @@
     check_register(REG_PARITY_ERROR, "PARITY_ERROR after CLEAR_STATUS");
     check_register(REG_STATUS, "STATUS after CLEAR_STATUS");
     stop_on_fail_cases();
+    hold_fail_cases();
   endtask
 
   // Stop on fail. Pin 0 and pin 8 strobe at the start edge, pin 1 and pin 9 at the mid edge.
@@ -1605,7 +1644,7 @@
     logic [63:0] words [$];
     plant_one_in = 0;
     check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after reset");
-    write_register(REG_RUN_OPTIONS, '1);
+    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_STOP_ON_FAIL);
     check_register(REG_RUN_OPTIONS, "RUN_OPTIONS");
 
     // parallel pins only, 160 vectors and a HALT
@@ -1735,6 +1774,127 @@
     check_register(REG_FAIL_COUNT, {name, ": FAIL_COUNT"});
   endtask
 
+  // Hold fail. Pin 8 strobes at the start edge and pin 9 at the mid edge, as in the stop on fail
+  // cases, whose channel program is still loaded. Each case ends with the pin checked, and the
+  // monitor checks it in every cycle against the level that the model holds.
+  task automatic hold_fail_cases();
+    logic [63:0] words [$];
+
+    // both strobes of the capture vector fail, and the pin stays high past the HALT
+    stop_on_fail_patterns();
+    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);
+    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS with HOLD_FAIL");
+    stop_on_fail_run("held capture vector", 50, 16'h0300, 16'h0000, 102, 1);
+    expect_held("fail in the capture vector", 1);
+    load_port_reset();
+    expect_held("load-port reset", 1);
+
+    // parallel pins only, 160 vectors and a HALT
+    write_register(REG_CHANNEL_ENABLE, 8'h00);
+    for (int k = 0; k < 160; k++) begin
+      words.push_back(vector_word(7'($urandom), 8'($urandom), 8'($urandom) & 8'hFC));
+    end
+    words.push_back(halt_word());
+    load_program(words);
+
+    // START drops the held pin and the next run's fail raises it again. A write that would flip
+    // both bits while running is refused.
+    plant_fails(4, 16'h0100, 16'h0000);
+    write_between_edges(REG_CONTROL, 32'(1) << CONTROL_START);
+    check_release("START");
+    wait_run_start();
+    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_STOP_ON_FAIL);
+    if (!in_run) begin
+      fail("RUN_OPTIONS write landed after the run");
+    end
+    wait_run_end(1000);
+    plant_first = -1;
+    if (run_vectors != 160) begin
+      fail($sformatf("held run: %0d vectors played, expected 160", run_vectors));
+    end
+    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after a write while running");
+    check_register(REG_STATUS, "STATUS after a RUN_OPTIONS write while running");
+    expect_held("run ended by its HALT", 1);
+    control(CONTROL_CLEAR_STATUS);
+    check_register(REG_STATUS, "STATUS after CLEAR_STATUS with the pin held");
+    expect_held("CLEAR_STATUS", 1);
+
+    write_between_edges(REG_RUN_OPTIONS, 0);
+    check_release("HOLD_FAIL written 0");
+    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after HOLD_FAIL written 0");
+
+    // a mid-strobe fail, then a host STOP
+    write_register(REG_RUN_OPTIONS, 32'(1) << RUN_OPTIONS_HOLD_FAIL);
+    plant_fails(2, 16'h0200, 16'h0000);
+    control(CONTROL_START);
+    wait_run_start();
+    stop_requested = 1;
+    control(CONTROL_STOP);
+    wait_run_end(1000);
+    plant_first = -1;
+    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT after a host STOP with the pin held");
+    check_register(REG_FAIL_COUNT, "FAIL_COUNT after a host STOP with the pin held");
+    expect_held("host STOP", 1);
+
+    // with STOP_ON_FAIL too, the failing vectors in flight change nothing
+    write_register(REG_RUN_OPTIONS, 32'h3);
+    stop_on_fail_run("held stop on fail", 20, 16'h0100, 16'h0200, 23, 3);
+    expect_held("stop on fail", 1);
+
+    // the last vector's pass_fail cycle comes after busy has fallen
+    stop_on_fail_run("held last vector", 159, 16'h0200, 16'h0000, 160, 1);
+    expect_held("fail in the last vector before the HALT", 1);
+
+    chip_reset();
+    if (pass_fail !== 1'b0) begin
+      fail($sformatf("pass_fail %b after a chip reset with the pin held", pass_fail));
+    end
+    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after a chip reset");
+    wait_init_frame();
+  endtask
+
+  // A register write whose spi_cs_n rises 7 ns before a clk edge, so that the edge counts of a
+  // release are clear of the crossing's sampling edge.
+  task automatic write_between_edges(logic [7:0] address, logic [31:0] data);
+    spi.write(address, data, 1);
+    @(posedge clk);
+    #2;
+    spi.deselect();
+    write_model(address, data);
+  endtask
+
+  // pin and model level a cycle on
+  task automatic expect_held(string name, bit level);
+    wait_clocks(2);
+    #1;
+    if (pass_fail !== level || model.fail_held != level) begin
+      fail($sformatf("%s: pass_fail %b and the model's held level %b, expected %b", name, pass_fail,
+                     model.fail_held, level));
+    end
+  endtask
+
+  // the held pin high in the cycle before the release edge and low from it
+  task automatic check_release(string name);
+    realtime release_edge;
+    int edges;
+    release_edge = hold_release_at;
+    edges = WRITE_APPLIED_EDGE + HOLD_RELEASE_CYCLES;
+    if (release_edge == 0 || !model.fail_held) begin
+      fail($sformatf("%s: no held pin to release", name));
+      return;
+    end
+    #(release_edge - board.clk_period + 1.0 - $realtime);
+    if (pass_fail !== 1'b1) begin
+      fail($sformatf("%s: pass_fail %b before clk edge %0d after spi_cs_n rose, expected still high", name,
+                     pass_fail, edges));
+    end
+    #(board.clk_period);
+    if (pass_fail !== 1'b0) begin
+      fail($sformatf("%s: pass_fail %b from clk edge %0d after spi_cs_n rose, expected low", name, pass_fail,
+                     edges));
+    end
+  endtask
+
   // random short programs against the model
 
   localparam int PROGRAM_RUNS = 28;
