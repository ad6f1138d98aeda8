diff --git a/rtl/pseq_core.sv b/rtl/pseq_core.sv
index 6085d26..b925d09 100644
--- a/rtl/pseq_core.sv
+++ b/rtl/pseq_core.sv
@@ -99,6 +99,7 @@ module pseq_core
   logic [9:0]  fail_log_count;
   logic        fail_log_full;
   logic        fail_seen;
+  logic        strobe_fail;
   logic        fl_rd_req;
   logic [8:0]  fl_rd_addr;
   logic        fl_rd_ack;
@@ -192,6 +193,7 @@ module pseq_core
     .fail_log_count  (fail_log_count),
     .fail_log_full   (fail_log_full),
     .fail_seen       (fail_seen),
+    .strobe_fail     (strobe_fail),
     .ch_remaining    (ch_remaining),
     .ch_words        (ch_words),
     .fl_rd_req       (fl_rd_req),
@@ -319,6 +321,7 @@ module pseq_core
     .start        (start),
     .clear_status (clear_status),
     .pass_fail    (pass_fail),
+    .strobe_fail  (strobe_fail),
     .fail_count   (fail_count),
     .log_count    (fail_log_count),
     .log_full     (fail_log_full),
diff --git a/rtl/pseq_fail_log.sv b/rtl/pseq_fail_log.sv
index a176389..135e9d6 100644
--- a/rtl/pseq_fail_log.sv
+++ b/rtl/pseq_fail_log.sv
@@ -16,6 +16,7 @@ module pseq_fail_log
   input  logic        start,
   input  logic        clear_status,
   output logic        pass_fail,
+  output logic        strobe_fail,
   output logic [31:0] fail_count,
   output logic [9:0]  log_count,
   output logic        log_full,
@@ -111,6 +112,8 @@ module pseq_fail_log
     end
   end
 
+  assign strobe_fail = fail_any;
+
   assign entry_fails = first_half | fail_half;
   assign vector_failed = ~vec_phase & (|entry_fails);
 
diff --git a/rtl/pseq_regs.sv b/rtl/pseq_regs.sv
index 3c19c77..60545d8 100644
--- a/rtl/pseq_regs.sv
+++ b/rtl/pseq_regs.sv
@@ -38,6 +38,7 @@ module pseq_regs (
   input  logic [9:0]        fail_log_count,
   input  logic              fail_log_full,
   input  logic              fail_seen,
+  input  logic              strobe_fail,
   input  logic [7:0][15:0]  ch_remaining,
   input  logic [7:0][10:0]  ch_words,
   output logic              fl_rd_req,
@@ -67,6 +68,7 @@ module pseq_regs (
   localparam logic [7:0] ADDR_PARITY_ERROR = 8'h0F;
   localparam logic [7:0] ADDR_BIST_RESULT = 8'h10;
   localparam logic [7:0] ADDR_BIST_CONTROL = 8'h11;
+  localparam logic [7:0] ADDR_RUN_OPTIONS = 8'h12;
 
   // control bits
   localparam int START_BIT = 0;
@@ -82,6 +84,9 @@ module pseq_regs (
   logic [1:0]       descriptor_field;
   logic             config_write;
   logic             config_refused;
+  logic             options_write;
+  logic             options_refused;
+  logic             stop_on_fail;
   logic             control_write;
   logic [5:0]       command;
   logic             start_blocked;
@@ -115,6 +120,11 @@ module pseq_regs (
   assign control_write = reg_wr & (reg_addr == ADDR_CONTROL);
   assign command = control_write ? reg_wdata[5:0] : '0;
 
+  // run options are static during a run like the configuration, but decoded apart from it so
+  // that the configuration registers' write enables stay as they were in release 1.0
+  assign options_write = reg_wr & (reg_addr == ADDR_RUN_OPTIONS) & ~running;
+  assign options_refused = reg_wr & (reg_addr == ADDR_RUN_OPTIONS) & running;
+
   // commands of one write act in the order CLEAR_STATUS, LOAD_RESET, PROG_LOAD, STOP,
   // START, BIST_START, each seeing the state that the ones before it leave
   assign start_blocked = command[STOP_BIT] | command[LOAD_RESET_BIT];
@@ -130,7 +140,8 @@ module pseq_regs (
   assign fail_log_refused = fail_log_read & bist_running;
   assign fail_log_done = fl_rd_req & fl_rd_ack;
 
-  assign access_error_now = config_refused | start_access_refused | busy_refused | fail_log_refused;
+  assign access_error_now = config_refused | options_refused | start_access_refused | busy_refused
+                          | fail_log_refused;
 
   // descriptor check over the enabled channels
   always_comb begin
@@ -142,7 +153,7 @@ module pseq_regs (
     end
   end
 
-  // command pulses
+  // command pulses, a failing strobe under STOP_ON_FAIL acting as a STOP
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       start <= 1'b0;
@@ -154,7 +165,7 @@ module pseq_regs (
       desc_error_q <= 1'b0;
     end else begin
       start <= start_accept;
-      stop <= command[STOP_BIT];
+      stop <= command[STOP_BIT] | (stop_on_fail & strobe_fail);
       load_reset_cmd <= command[LOAD_RESET_BIT] & ~running;
       prog_load <= command[PROG_LOAD_BIT] & ~prog_load_refused;
       bist_start <= command[BIST_START_BIT] & ~bist_start_refused;
@@ -221,6 +232,15 @@ module pseq_regs (
     end
   end
 
+  // run options
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_on_fail <= 1'b0;
+    end else if (options_write) begin
+      stop_on_fail <= reg_wdata[0];
+    end
+  end
+
   // fail log read port, a write of the address wins over the increment
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -263,6 +283,7 @@ module pseq_regs (
       ADDR_PARITY_ERROR: read_word[7:0] = parity_sticky;
       ADDR_BIST_RESULT: read_word[17:0] = {bist_running, bist_done, 6'd0, bist_pass};
       ADDR_BIST_CONTROL: read_word[4:0] = {bist_inject_en, bist_inject_sel};
+      ADDR_RUN_OPTIONS: read_word[0] = stop_on_fail;
       default: begin
         if (descriptor_space) begin
           case (descriptor_field)
