diff --git a/model/pseq_model.sv b/model/pseq_model.sv
index c03c884..44a58a1 100644
--- a/model/pseq_model.sv
+++ b/model/pseq_model.sv
@@ -35,6 +35,7 @@ package pseq_model;
   localparam logic [7:0] REG_PARITY_ERROR = 8'h0F;
   localparam logic [7:0] REG_BIST_RESULT = 8'h10;
   localparam logic [7:0] REG_BIST_CONTROL = 8'h11;
+  localparam logic [7:0] REG_RUN_OPTIONS = 8'h12;
   localparam logic [7:0] REG_CHANNEL_BASE = 8'h20;
 
   localparam logic [31:0] CHIP_ID = 32'h5053_4551;
@@ -60,6 +61,13 @@ package pseq_model;
   localparam int STATUS_FAIL_LOG_FULL = 9;
   localparam int STATUS_PROG_LOAD_OPEN = 10;
 
+  // RUN_OPTIONS bits
+  localparam int RUN_OPTIONS_STOP_ON_FAIL = 0;
+
+  // slots from a failing vector to the last slot of a run that stop on fail ends
+  localparam int STOP_ON_FAIL_START_SLOTS = 2;
+  localparam int STOP_ON_FAIL_MID_SLOTS = 3;
+
   // program opcodes
   localparam logic [1:0] OP_VECTOR = 2'd0;
   localparam logic [1:0] OP_SHIFT = 2'd1;
@@ -234,6 +242,7 @@ package pseq_model;
     logic [15:0] repeat_count [CHANNELS];
     logic [8:0] fail_log_address;
     logic [4:0] bist_control;
+    bit stop_on_fail;
 
     // status and counters
     bit running;
@@ -255,6 +264,10 @@ package pseq_model;
     logic [31:0] fail_log [FAIL_LOG_ENTRIES];
     bit fail_log_lost;
 
+    // end of the run set by its first failing strobe under stop on fail
+    bit stop_armed;
+    int unsigned stop_slot;
+
     // vector SRAM
     logic [63:0] program_memory [PROGRAM_WORDS];
     bit program_known [PROGRAM_WORDS];
@@ -302,6 +315,8 @@ package pseq_model;
       end
       fail_log_address = '0;
       bist_control = '0;
+      stop_on_fail = 0;
+      stop_armed = 0;
       running = 0;
       prog_load_open = 0;
       desc_error = 0;
@@ -378,7 +393,7 @@ package pseq_model;
     endfunction
 
     function bit restricted(logic [7:0] address);
-      return (address >= REG_CHANNEL_ENABLE && address <= REG_STROBE_PAR) ||
+      return (address >= REG_CHANNEL_ENABLE && address <= REG_STROBE_PAR) || address == REG_RUN_OPTIONS ||
              (address >= 8'h20 && address <= 8'h3F);
     endfunction
 
@@ -446,6 +461,7 @@ package pseq_model;
         REG_STROBE_PAR: strobe_par = data[7:0];
         REG_FAIL_LOG_ADDR: fail_log_address = data[8:0];
         REG_BIST_CONTROL: bist_control = data[4:0];
+        REG_RUN_OPTIONS: stop_on_fail = data[RUN_OPTIONS_STOP_ON_FAIL];
         default: begin
           if (address >= 8'h20 && address <= 8'h3F) begin
             c = (address - 8'h20) / 4;
@@ -495,6 +511,7 @@ package pseq_model;
       fail_log_count = 0;
       fail_log_lost = 0;
       underrun_count = 0;
+      stop_armed = 0;
       return 1;
     endfunction
 
@@ -506,6 +523,20 @@ package pseq_model;
       end
     endfunction
 
+    // last slot of a run whose first failing strobe is in slot failing_slot
+    function int unsigned stop_on_fail_last_slot(int unsigned failing_slot, bit mid_strobe);
+      return failing_slot + (mid_strobe ? STOP_ON_FAIL_MID_SLOTS : STOP_ON_FAIL_START_SLOTS);
+    endfunction
+
+    // A failing strobe of a played vector. Under stop on fail the first one of the run sets its
+    // last slot, and later ones change nothing. A HALT before that slot still ends the run first.
+    function void strobe_failed(int unsigned slot, bit mid_strobe);
+      if (stop_on_fail && !stop_armed) begin
+        stop_armed = 1;
+        stop_slot = stop_on_fail_last_slot(slot, mid_strobe);
+      end
+    endfunction
+
     // BIST leaves its own data in every macro
     function void bist_start();
       bist_running = 1;
@@ -759,6 +790,7 @@ package pseq_model;
           result.value = {14'd0, bist_running, bist_done, 6'd0, bist_pass};
         end
         REG_BIST_CONTROL: result.value = bist_control;
+        REG_RUN_OPTIONS: result.value[RUN_OPTIONS_STOP_ON_FAIL] = stop_on_fail;
         default: begin
           if (address >= 8'h20 && address <= 8'h3F) begin
             c = (address - 8'h20) / 4;
diff --git a/model/pseq_model_check.sv b/model/pseq_model_check.sv
index 3b2ed9b..ee76002 100644
--- a/model/pseq_model_check.sv
+++ b/model/pseq_model_check.sv
@@ -244,6 +244,38 @@ module pseq_model_check;
     expect_equal("ninth LOOP written", model.program_known[8], 1);
   endfunction
 
+  // RUN_OPTIONS and the last slot that the first failing strobe of a run sets
+  function void check_stop_on_fail();
+    fresh_model();
+    expect_equal("RUN_OPTIONS after reset", model.read(REG_RUN_OPTIONS).value, 0);
+    write(REG_RUN_OPTIONS, '1);
+    expect_equal("RUN_OPTIONS", model.read(REG_RUN_OPTIONS).value, 1);
+    expect_equal("last slot after a start strobe", model.stop_on_fail_last_slot(7, 0), 9);
+    expect_equal("last slot after a mid strobe", model.stop_on_fail_last_slot(7, 1), 10);
+    write(REG_CONTROL, 32'(1) << CONTROL_PROG_LOAD);
+    model.program_write(program_word(OP_VECTOR, 8'h80, 8'h00, 8'hFF));
+    model.program_write(program_word(OP_HALT, 8'h80, 8'h00, 8'hFF));
+    write(REG_CONTROL, 32'(1) << CONTROL_START);
+    write(REG_RUN_OPTIONS, 0);
+    expect_equal("RUN_OPTIONS written while running", model.read(REG_RUN_OPTIONS).value, 1);
+    expect_equal("ACCESS_ERROR", model.read(REG_STATUS).value[STATUS_ACCESS_ERROR], 1);
+    expect_equal("no stop before a fail", model.stop_armed, 0);
+    model.strobe_failed(4, 1);
+    model.strobe_failed(5, 0);
+    expect_equal("stop armed", model.stop_armed, 1);
+    expect_equal("last slot from the first failing strobe", model.stop_slot, 7);
+    model.run_ended(1);
+    write(REG_CONTROL, 32'(1) << CONTROL_START);
+    expect_equal("stop cleared by START", model.stop_armed, 0);
+    model.run_ended(1);
+    write(REG_RUN_OPTIONS, 0);
+    model.strobe_failed(0, 0);
+    expect_equal("no stop with STOP_ON_FAIL at 0", model.stop_armed, 0);
+    write(REG_RUN_OPTIONS, 1);
+    model.chip_reset();
+    expect_equal("RUN_OPTIONS after a chip reset", model.read(REG_RUN_OPTIONS).value, 0);
+  endfunction
+
   initial begin
     check_formats();
     check_patterns();
@@ -252,6 +284,7 @@ module pseq_model_check;
     check_credits();
     check_shift_after_shift();
     check_loop_limit();
+    check_stop_on_fail();
     if (errors == 0) begin
       $display("MODEL CHECK PASS");
     end else begin
diff --git a/tb/pseq_tb.sv b/tb/pseq_tb.sv
index d9c97b8..e59e5da 100644
--- a/tb/pseq_tb.sv
+++ b/tb/pseq_tb.sv
@@ -152,6 +152,11 @@ module pseq_tb;
   int unsigned plant_one_in = 0;
   logic [15:0] plant_pins = '1;
   bit plant_every_vector = 0;
+  // directed fails, from one vector of the run on
+  int plant_first = -1;
+  logic [15:0] plant_first_pins = '0;
+  logic [15:0] plant_later_pins = '0;
+  bit stop_overrun_seen = 0;
 
   always @(busy) begin
     if (trace) begin
@@ -181,6 +186,11 @@ module pseq_tb;
       pin = $urandom_range(PINS - 1, 0);
       errors_planted[pin] = ~vector.mask[pin] & plant_pins[pin] & ~device_pin(pin);
     end
+    if (plant_first >= 0 && int'(vector.index) == plant_first) begin
+      errors_planted |= ~vector.mask & plant_first_pins;
+    end else if (plant_first >= 0 && int'(vector.index) > plant_first) begin
+      errors_planted |= ~vector.mask & plant_later_pins;
+    end
     return value ^ errors_planted;
   endfunction
 
@@ -238,6 +248,7 @@ module pseq_tb;
       run_vectors = 0;
       run_stalls = 0;
       run_busy_cycles = 0;
+      stop_overrun_seen = 0;
       last_shift_slot = -1;
       played_words.delete();
       stalled_slots.delete();
@@ -253,7 +264,12 @@ module pseq_tb;
         if (busy !== 1'b0) begin
           fail("busy unknown");
         end
-        if (stop_requested) begin
+        // under stop on fail busy falls right after the last slot, unless a HALT or a host STOP came first
+        if (model.stop_armed && upcoming_valid && !stop_requested && slot != model.stop_slot + 1) begin
+          fail($sformatf("busy fell at slot %0d after %0d vectors, the first failing strobe gives last slot %0d",
+                         slot, run_vectors, model.stop_slot));
+        end
+        if (stop_requested || (model.stop_armed && upcoming_valid)) begin
           model.run_ended(1);
           model.vector_count = run_vectors;
           upcoming_valid = 0;
@@ -263,6 +279,11 @@ module pseq_tb;
         stop_requested = 0;
         return;
       end
+      if (model.stop_armed && slot > model.stop_slot && !stop_overrun_seen) begin
+        stop_overrun_seen = 1;
+        fail($sformatf("slot %0d in the run after %0d vectors, the first failing strobe gives last slot %0d",
+                       slot, run_vectors, model.stop_slot));
+      end
       slot_played = par_drive[7] === 1'b0;
       if (!slot_played) begin
         run_stalls++;
@@ -309,6 +330,7 @@ module pseq_tb;
       if (fails != 0) begin
         fail_events.push_back(edge_time);
         fail_halves++;
+        model.strobe_failed(slot, 0);
       end
     end
     next_upcoming();
@@ -326,6 +348,7 @@ module pseq_tb;
     if (fails != 0) begin
       fail_events.push_back(edge_time);
       fail_halves++;
+      model.strobe_failed(slot, 1);
     end
     void'(model.compare(current, start_sample, sample));
     held_pins = current.second_half;
diff --git a/tb/pseq_tests.svh b/tb/pseq_tests.svh
index e3939f5..5167e04 100644
--- a/tb/pseq_tests.svh
+++ b/tb/pseq_tests.svh
@@ -36,6 +36,9 @@
     // refused timing-set writes and register reads while the patterns run
     last_count = 0;
     while (in_run && run_vectors < 9000) begin
+      // compares keep failing, so a STOP_ON_FAIL taken now would end the run
+      write_register(REG_RUN_OPTIONS, 1);
+      check_register(REG_RUN_OPTIONS, "RUN_OPTIONS while busy");
       write_register(REG_DRIVE_FORMAT_CH, ~model.drive_format_ch);
       check_register(REG_DRIVE_FORMAT_CH, "DRIVE_FORMAT_CH while busy");
       write_register(REG_STROBE_PAR, ~model.strobe_par);
@@ -242,7 +245,7 @@
     logic [63:0] program_words [$];
     logic [31:0] data;
     logic [7:0] address;
-    logic [7:0] unmapped [5] = '{8'h12, 8'h1F, 8'h40, 8'h7E, 8'hFF};
+    logic [7:0] unmapped [5] = '{8'h13, 8'h1F, 8'h40, 8'h7E, 8'hFF};
     watchdog_ns = 500000.0;
     fpga.enable = 1;
 
@@ -317,6 +320,10 @@
     check_register(REG_BIST_CONTROL);
     write_register(REG_BIST_CONTROL, 0);
     check_register(REG_BIST_RESULT, "BIST_RESULT");
+    write_register(REG_RUN_OPTIONS, '1);
+    check_register(REG_RUN_OPTIONS);
+    write_register(REG_RUN_OPTIONS, 32'hFFFF_FFFE);
+    check_register(REG_RUN_OPTIONS);
     write_register(REG_FAIL_LOG_ADDR, '1);
     check_register(REG_FAIL_LOG_ADDR);
     foreach (unmapped[k]) begin
@@ -759,6 +766,7 @@
     end
     write_register(REG_FAIL_LOG_ADDR, $urandom | 1);
     write_register(REG_BIST_CONTROL, 32'h10 | $urandom_range(15, 0));
+    write_register(REG_RUN_OPTIONS, 1);
     for (int k = 0; k < 40; k++) begin
       beats.push_back({1'($urandom), 16'($urandom)});
     end
@@ -775,7 +783,7 @@
     for (address = REG_CHANNEL_ENABLE; address <= REG_FAIL_LOG_ADDR; address++) begin
       check_register(address, "after a chip reset");
     end
-    for (address = REG_PARITY_ERROR; address <= REG_BIST_CONTROL; address++) begin
+    for (address = REG_PARITY_ERROR; address <= REG_RUN_OPTIONS; address++) begin
       check_register(address, "after a chip reset");
     end
     for (address = REG_CHANNEL_BASE; address < REG_CHANNEL_BASE + 8'(4 * CHANNELS); address++) begin
@@ -825,6 +833,10 @@
       end else begin
         write_register(REG_BIST_CONTROL, 32'h10 | inject[i]);
       end
+      // the failing fail-log macro is tested with STOP_ON_FAIL set, which BIST ignores
+      if (i == 2) begin
+        write_register(REG_RUN_OPTIONS, 1);
+      end
       fpga.enable = 0;
       fpga.expect_init();
       control(CONTROL_BIST_START);
@@ -866,6 +878,9 @@
       end while (data[17] === 1'b1 && $realtime < watchdog_ns - 10000);
       model.bist_finished();
       check_register(REG_BIST_RESULT, "BIST_RESULT");
+      if (i == 2) begin
+        check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after BIST");
+      end
       model.access_error = 1;
       check_register(REG_STATUS, "STATUS after BIST");
       write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
@@ -1431,7 +1446,7 @@
 
   task automatic test_fail_log();
     logic [63:0] program_words [$];
-    watchdog_ns = 300000.0;
+    watchdog_ns = 700000.0;
     fpga.enable = 1;
     power_up();
     wait_init_frame();
@@ -1493,6 +1508,144 @@
     write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
     check_register(REG_PARITY_ERROR, "PARITY_ERROR after CLEAR_STATUS");
     check_register(REG_STATUS, "STATUS after CLEAR_STATUS");
+    stop_on_fail_cases();
+  endtask
+
+  // Stop on fail. Pin 0 and pin 8 strobe at the start edge, pin 1 and pin 9 at the mid edge.
+  // Each case plants the first failing compare in one vector and further fails in every vector
+  // after it, so that the vectors in flight are compared, counted and logged.
+  task automatic stop_on_fail_cases();
+    logic [63:0] words [$];
+    plant_one_in = 0;
+    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after reset");
+    write_register(REG_RUN_OPTIONS, '1);
+    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS");
+
+    // parallel pins only, 160 vectors and a HALT
+    write_register(REG_CHANNEL_ENABLE, 8'h00);
+    write_register(REG_STROBE_PAR, 8'h02);
+    for (int k = 0; k < 160; k++) begin
+      words.push_back(vector_word(7'($urandom), 8'($urandom), 8'($urandom) & 8'hFC));
+    end
+    words.push_back(halt_word());
+    load_program(words);
+
+    stop_on_fail_run("parallel start strobe", 20, 16'h0100, 16'h0200, 23, 3);
+    check_register(REG_FAIL_LOG_COUNT, "FAIL_LOG_COUNT after stop on fail");
+    check_register(REG_STATUS, "STATUS after stop on fail");
+    check_fail_log(2, 1);
+
+    // the write of 0 is refused, so the run still stops
+    plant_fails(140, 16'h0200, 16'h0100);
+    control(CONTROL_START);
+    wait_run_start();
+    write_register(REG_RUN_OPTIONS, 0);
+    if (!in_run) begin
+      fail("RUN_OPTIONS write landed after the run");
+    end
+    stop_on_fail_run("parallel mid strobe", 140, 16'h0200, 16'h0100, 144, 4, 0);
+    check_register(REG_RUN_OPTIONS, "RUN_OPTIONS after a write while running");
+    check_register(REG_STATUS, "STATUS after a RUN_OPTIONS write while running");
+    write_register(REG_CONTROL, 32'(1) << CONTROL_CLEAR_STATUS);
+
+    stop_on_fail_run("fail in the last vector before HALT", 159, 16'h0200, 16'h0000, 160, 1);
+    stop_on_fail_run("HALT inside the window", 157, 16'h0200, 16'h0100, 160, 3);
+
+    // a host STOP well before the failing vector ends the run alone
+    plant_fails(150, 16'h0100, 16'h0000);
+    control(CONTROL_START);
+    wait_run_start();
+    stop_requested = 1;
+    control(CONTROL_STOP);
+    wait_run_end(1000);
+    plant_first = -1;
+    if (run_vectors >= 150) begin
+      fail($sformatf("host STOP: %0d vectors played", run_vectors));
+    end
+    check_register(REG_VECTOR_COUNT, "VECTOR_COUNT after a host STOP");
+    check_register(REG_FAIL_COUNT, "FAIL_COUNT after a host STOP");
+
+    // Channel 0 keeps its chain of 300 cut to 40 and channel 1 its chain of 49 behind one pad
+    // bit, so the SHIFT plays 50 vectors and the capture vector is vector 50.
+    write_register(REG_STROBE_CH, 8'h02);
+    write_register(REG_CHANNEL_ENABLE, 8'h03);
+    write_register(REG_CHANNEL_BASE, 40);
+    write_register(REG_CHANNEL_BASE + 8'(2), 2);
+    write_register(REG_CHANNEL_BASE + 8'(6), 2);
+    words = '{shift_word(6'($urandom), 8'($urandom), 8'($urandom) & 8'hFC),
+              capture_word(10'd0, 6'($urandom), 8'($urandom), 8'($urandom) & 8'hFC), halt_word()};
+    load_program(words);
+
+    stop_on_fail_patterns();
+    stop_on_fail_run("channel start strobe", 10, 16'h0001, 16'h0002, 13, 3);
+    stop_on_fail_patterns();
+    stop_on_fail_run("channel mid strobe", 20, 16'h0002, 16'h0001, 24, 4);
+    check_fail_log(3, 1);
+
+    // both strobes fail in the capture vector, and the next pattern has begun at the stop
+    stop_on_fail_patterns();
+    stop_on_fail_run("capture vector", 50, 16'h0300, 16'h0001, 53, 3);
+    check_value(REG_CHANNEL_BASE + 8'(3), model.patterns_remaining[0], 32'hFFFF);
+
+    // channel 0 holds one word, so the slots after the failing vector stall
+    stop_on_fail_patterns(1);
+    stalls_allowed = 1;
+    stop_on_fail_run("stalls after the failing vector", 19, 16'h0200, 16'h0000, 21, 1);
+    stalls_allowed = 0;
+    fpga.send_limit[0] = '1;
+    if (run_stalls == 0 || stalled_slots[0] > model.stop_slot) begin
+      fail($sformatf("no stall in the slots after the failing vector, stalled slots %p", stalled_slots));
+    end
+    check_register(REG_UNDERRUN_COUNT, "UNDERRUN_COUNT after stop on fail");
+  endtask
+
+  // fresh patterns after a load-port reset, every entry compared
+  task automatic stop_on_fail_patterns(int channel_words = 0);
+    load_port_reset();
+    if (channel_words != 0) begin
+      fpga.send_limit[0] = stream.base(0) + channel_words;
+    end
+    add_compared_entries(0, 80);
+    add_compared_entries(1, 98);
+    wait_load_idle();
+  endtask
+
+  function automatic void add_compared_entries(int channel, int count);
+    for (int k = 0; k < count; k++) begin
+      stream.add_entry(channel, make_entry(1'($urandom), 1'($urandom), 1'b0));
+    end
+    stream.flush(channel);
+  endfunction
+
+  function automatic void plant_fails(int first, logic [15:0] first_pins, logic [15:0] later_pins);
+    plant_first = first;
+    plant_first_pins = first_pins;
+    plant_later_pins = later_pins;
+  endfunction
+
+  // A run under stop on fail with the vectors and failing vectors written out by hand. A run
+  // that does not end is stopped from the host, so that the next case starts clean.
+  task automatic stop_on_fail_run(string name, int first, logic [15:0] first_pins, logic [15:0] later_pins,
+                                  int vectors, int fails, bit start = 1);
+    plant_fails(first, first_pins, later_pins);
+    if (start) begin
+      control(CONTROL_START);
+      wait_run_start();
+    end
+    wait_run_end(1000);
+    if (in_run) begin
+      stop_requested = 1;
+      control(CONTROL_STOP);
+      wait_run_end(2000);
+    end
+    plant_first = -1;
+    model.underrun_count = run_stalls;
+    if (run_vectors != vectors || model.fail_count != fails) begin
+      fail($sformatf("%s: %0d vectors played and %0d failed, expected %0d and %0d", name, run_vectors,
+                     model.fail_count, vectors, fails));
+    end
+    check_register(REG_VECTOR_COUNT, {name, ": VECTOR_COUNT"});
+    check_register(REG_FAIL_COUNT, {name, ": FAIL_COUNT"});
   endtask
 
   // random short programs against the model
