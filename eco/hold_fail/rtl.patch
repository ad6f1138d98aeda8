diff --git a/design.json b/design.json
index cdbca20..17b8941 100644
--- a/design.json
+++ b/design.json
@@ -7,6 +7,8 @@
     "rtl/pseq_clock_gate.sv",
     "rtl/pseq_revision.sv",
     "rtl/pseq_spare_cluster.sv",
+    "rtl/pseq_spare_cluster_option.sv",
+    "rtl/pseq_spare_cluster_held.sv",
     "rtl/pseq_clock_mux.sv",
     "rtl/pseq_reset_mux.sv",
     "rtl/pseq_scan_mux.sv",
diff --git a/rtl/pseq_core.sv b/rtl/pseq_core.sv
index ad738f8..9988bce 100644
--- a/rtl/pseq_core.sv
+++ b/rtl/pseq_core.sv
@@ -108,6 +108,13 @@ module pseq_core
   // revision
   logic [15:0] revision;
 
+  // hold fail, on spare cells of release 2.1
+  logic        hold_fail;
+  logic        held_fail;
+  logic        options_load;
+  logic        held_load;
+  logic        held_next;
+
   // BIST
   bist_bus_t  bist_bus;
   logic       bist_busy;
@@ -205,7 +212,9 @@ module pseq_core
     .fl_rd_addr      (fl_rd_addr),
     .fl_rd_ack       (fl_rd_ack),
     .fl_rd_data      (fl_rd_data),
-    .revision        (revision)
+    .revision        (revision),
+    .hold_fail       (hold_fail),
+    .options_load    (options_load)
   );
 
   pseq_load_port u_load_port (
@@ -330,6 +339,7 @@ module pseq_core
     .cur_vector   (cur_vector),
     .start        (start),
     .clear_status (clear_status),
+    .held_fail    (held_fail),
     .pass_fail    (pass_fail),
     .strobe_fail  (strobe_fail),
     .fail_count   (fail_count),
@@ -363,7 +373,7 @@ module pseq_core
 
   pseq_revision #(
     .MAJOR (8'd2),
-    .MINOR (8'd1)
+    .MINOR (8'd2)
   ) revision_cells (
     .revision (revision)
   );
@@ -395,11 +405,30 @@ module pseq_core
 
   pseq_spare_cluster spare_fail_log_1 ();
 
-  pseq_spare_cluster spare_regs ();
+  pseq_spare_cluster_option spare_regs (
+    .clk       (clk),
+    .test_mode (test_mode),
+    .rst_n     (core_rst_n),
+    .flop_load (options_load),
+    .flop_d    (reg_wdata[1]),
+    .flop_q    (hold_fail)
+  );
 
   pseq_spare_cluster spare_regs_1 ();
 
-  pseq_spare_cluster spare_spi ();
+  // The held fail loads at a failing compare, at the start pulse and while it is set, and takes
+  // HOLD_FAIL with the start pulse low, so that a START or a cleared option drops it.
+  assign held_load = strobe_fail | start | held_fail;
+  assign held_next = hold_fail & ~start;
+
+  pseq_spare_cluster_held spare_spi (
+    .clk       (clk),
+    .test_mode (test_mode),
+    .rst_n     (core_rst_n),
+    .flop_load (held_load),
+    .flop_d    (held_next),
+    .flop_q    (held_fail)
+  );
 
   pseq_spare_cluster spare_bist ();
 
diff --git a/rtl/pseq_fail_log.sv b/rtl/pseq_fail_log.sv
index 49fb776..d7c80a9 100644
--- a/rtl/pseq_fail_log.sv
+++ b/rtl/pseq_fail_log.sv
@@ -16,6 +16,7 @@ module pseq_fail_log
   // verilator lint_on UNUSEDSIGNAL
   input  logic        start,
   input  logic        clear_status,
+  input  logic        held_fail,
   output logic        pass_fail,
   output logic        strobe_fail,
   output logic [31:0] fail_count,
@@ -110,7 +111,7 @@ module pseq_fail_log
     end else begin
       fail_any <= |fail_now;
       vector_low <= cur_vector[15:0];
-      pass_fail <= fail_any;
+      pass_fail <= fail_any | held_fail;
     end
   end
 
diff --git a/rtl/pseq_regs.sv b/rtl/pseq_regs.sv
index c0db0bf..ea3c1ab 100644
--- a/rtl/pseq_regs.sv
+++ b/rtl/pseq_regs.sv
@@ -46,7 +46,9 @@ module pseq_regs (
   output logic [8:0]        fl_rd_addr,
   input  logic              fl_rd_ack,
   input  logic [31:0]       fl_rd_data,
-  input  logic [15:0]       revision
+  input  logic [15:0]       revision,
+  input  logic              hold_fail,
+  output logic              options_load
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5053_4551;
@@ -138,6 +140,7 @@ module pseq_regs (
   // that the configuration registers' write enables stay as they were in release 1.0
   assign options_write = reg_wr & (reg_addr == ADDR_RUN_OPTIONS) & ~running;
   assign options_refused = reg_wr & (reg_addr == ADDR_RUN_OPTIONS) & running;
+  assign options_load = options_write;
 
   // commands of one write act in the order CLEAR_STATUS, LOAD_RESET, PROG_LOAD, STOP,
   // START, BIST_START, each seeing the state that the ones before it leave
@@ -406,7 +409,7 @@ module pseq_regs (
       ADDR_PARITY_ERROR: read_word[7:0] = parity_sticky;
       ADDR_BIST_RESULT: read_word[17:0] = {bist_running, bist_done, 6'd0, bist_pass};
       ADDR_BIST_CONTROL: read_word[4:0] = {bist_inject_en, bist_inject_sel};
-      ADDR_RUN_OPTIONS: read_word[0] = stop_on_fail;
+      ADDR_RUN_OPTIONS: read_word[1:0] = {hold_fail, stop_on_fail};
       ADDR_REVISION: read_word[15:0] = revision;
       default: begin
         if (descriptor_space) begin
diff --git b/rtl/pseq_spare_cluster_held.sv b/rtl/pseq_spare_cluster_held.sv
new file mode 100644
index 0000000..a66a73b
--- /dev/null
+++ b/rtl/pseq_spare_cluster_held.sv
@@ -0,0 +1,92 @@
+module pseq_spare_cluster_held (
+  input  logic clk,
+  input  logic test_mode,
+  input  logic rst_n,
+  input  logic flop_load,
+  input  logic flop_d,
+  output logic flop_q
+);
+
+  // The cells that the change takes are written as logic in the units they serve and are left out
+  // here. Every other cell keeps its name and ties.
+  logic [3:0] tie_low;
+  // verilator lint_off UNUSEDSIGNAL
+  logic       tie_high;
+  // verilator lint_on UNUSEDSIGNAL
+  logic       flop_clk;
+
+  // ties
+  sg13g2_tielo spare_tie_low_0 (
+    .L_LO (tie_low[0])
+  );
+
+  sg13g2_tielo spare_tie_low_1 (
+    .L_LO (tie_low[1])
+  );
+
+  sg13g2_tielo spare_tie_low_2 (
+    .L_LO (tie_low[2])
+  );
+
+  sg13g2_tielo spare_tie_low_3 (
+    .L_LO (tie_low[3])
+  );
+
+  sg13g2_tiehi spare_tie_high (
+    .L_HI (tie_high)
+  );
+
+  // inverters and buffer
+  sg13g2_buf_4 spare_buf_0 (
+    .A (tie_low[0]),
+    .X ()
+  );
+
+  // two-input gates
+  sg13g2_nand2_2 spare_nand2_2 (
+    .A (tie_low[0]),
+    .B (tie_low[1]),
+    .Y ()
+  );
+
+  // and-or-invert gates and multiplexer
+  sg13g2_a21oi_2 spare_aoi21_0 (
+    .A1 (tie_low[1]),
+    .A2 (tie_low[2]),
+    .B1 (tie_low[2]),
+    .Y  ()
+  );
+
+  sg13g2_a21oi_2 spare_aoi21_1 (
+    .A1 (tie_low[2]),
+    .A2 (tie_low[2]),
+    .B1 (tie_low[2]),
+    .Y  ()
+  );
+
+  sg13g2_mux2_2 spare_mux2_0 (
+    .A0 (tie_low[2]),
+    .A1 (tie_low[2]),
+    .S  (tie_low[2]),
+    .X  ()
+  );
+
+  // The flip-flop holds a register bit of the change, loaded through its own clock gate, which is
+  // open in test mode so that the bit shifts with its scan chain.
+  sg13g2_slgcp_1 spare_clock_gate (
+    .CLK  (clk),
+    .GATE (flop_load),
+    .SCE  (test_mode),
+    .GCLK (flop_clk)
+  );
+
+  sg13g2_sdfrbpq_1 spare_flop_0 (
+    .CLK     (flop_clk),
+    .D       (flop_d),
+    .SCD     (tie_low[3]),
+    .SCE     (tie_low[3]),
+    .RESET_B (rst_n),
+    .Q       (flop_q)
+  );
+
+endmodule
diff --git b/rtl/pseq_spare_cluster_option.sv b/rtl/pseq_spare_cluster_option.sv
new file mode 100644
index 0000000..6e2b213
--- /dev/null
+++ b/rtl/pseq_spare_cluster_option.sv
@@ -0,0 +1,109 @@
+module pseq_spare_cluster_option (
+  input  logic clk,
+  input  logic test_mode,
+  input  logic rst_n,
+  input  logic flop_load,
+  input  logic flop_d,
+  output logic flop_q
+);
+
+  // The cells that the change takes are written as logic in the units they serve and are left out
+  // here. Every other cell keeps its name and ties.
+  logic [3:0] tie_low;
+  // verilator lint_off UNUSEDSIGNAL
+  logic       tie_high;
+  // verilator lint_on UNUSEDSIGNAL
+  logic       flop_clk;
+
+  // ties
+  sg13g2_tielo spare_tie_low_0 (
+    .L_LO (tie_low[0])
+  );
+
+  sg13g2_tielo spare_tie_low_1 (
+    .L_LO (tie_low[1])
+  );
+
+  sg13g2_tielo spare_tie_low_2 (
+    .L_LO (tie_low[2])
+  );
+
+  sg13g2_tielo spare_tie_low_3 (
+    .L_LO (tie_low[3])
+  );
+
+  sg13g2_tiehi spare_tie_high (
+    .L_HI (tie_high)
+  );
+
+  // inverters and buffer
+  sg13g2_inv_2 spare_inv_1 (
+    .A (tie_low[0]),
+    .Y ()
+  );
+
+  sg13g2_buf_4 spare_buf_0 (
+    .A (tie_low[0]),
+    .X ()
+  );
+
+  // two-input gates
+  sg13g2_nand2_2 spare_nand2_1 (
+    .A (tie_low[0]),
+    .B (tie_low[0]),
+    .Y ()
+  );
+
+  sg13g2_nand2_2 spare_nand2_2 (
+    .A (tie_low[0]),
+    .B (tie_low[1]),
+    .Y ()
+  );
+
+  sg13g2_nor2_2 spare_nor2_2 (
+    .A (tie_low[1]),
+    .B (tie_low[1]),
+    .Y ()
+  );
+
+  // and-or-invert gates and multiplexer
+  sg13g2_a21oi_2 spare_aoi21_0 (
+    .A1 (tie_low[1]),
+    .A2 (tie_low[2]),
+    .B1 (tie_low[2]),
+    .Y  ()
+  );
+
+  sg13g2_a21oi_2 spare_aoi21_1 (
+    .A1 (tie_low[2]),
+    .A2 (tie_low[2]),
+    .B1 (tie_low[2]),
+    .Y  ()
+  );
+
+  sg13g2_mux2_2 spare_mux2_0 (
+    .A0 (tie_low[2]),
+    .A1 (tie_low[2]),
+    .S  (tie_low[2]),
+    .X  ()
+  );
+
+  // The flip-flop holds a register bit of the change, loaded through its own clock gate, which is
+  // open in test mode so that the bit shifts with its scan chain.
+  sg13g2_slgcp_1 spare_clock_gate (
+    .CLK  (clk),
+    .GATE (flop_load),
+    .SCE  (test_mode),
+    .GCLK (flop_clk)
+  );
+
+  sg13g2_sdfrbpq_1 spare_flop_0 (
+    .CLK     (flop_clk),
+    .D       (flop_d),
+    .SCD     (tie_low[3]),
+    .SCE     (tie_low[3]),
+    .RESET_B (rst_n),
+    .Q       (flop_q)
+  );
+
+endmodule
