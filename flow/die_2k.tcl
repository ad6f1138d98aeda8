# the 2K die: 2048x64 buffers in place of the 1024x64, on its own outline
set sram_large RM_IHPSG13_1P_2048x64_c2_bm_bist
set cell_lefs [lreplace $cell_lefs 3 3 $::env(PLATFORM_DIR)/lef/$sram_large.lef]
set slow_libs [lreplace $slow_libs 2 2 $kit_dir/sg13g2_sram/lib/${sram_large}_slow_1p08V_125C.lib]
set fast_libs [lreplace $fast_libs 2 2 $kit_dir/sg13g2_sram/lib/${sram_large}_fast_1p32V_m55C.lib]

# floorplan
set core_width 3210.0
set core_height 3210.0

# pads: the standard die's order and sides, spread over the longer edges
set pad_segments(south) [list \
  [lreplace [lindex $pad_segments(south) 0] 0 1 -40 350] \
  [lreplace [lindex $pad_segments(south) 1] 0 1 350 3250]]
set pad_segments(east) [list [lreplace [lindex $pad_segments(east) 0] 0 1 -40 3250]]
set pad_segments(north) [list \
  [lreplace [lindex $pad_segments(north) 0] 0 1 -40 700] \
  [lreplace [lindex $pad_segments(north) 1] 0 1 700 3250]]
set pad_segments(west) [list \
  [lreplace [lindex $pad_segments(west) 0] 0 1 -40 350] \
  [lreplace [lindex $pad_segments(west) 1] 0 1 350 3250]]

# macros in three columns and three tiers, pin edges down over their logic channels; the
# columns leave spines for the load bus and the end-of-chain flags
set column_x {556.56 1491.04 2425.52}
set tier_y {430.0 1356.7 2283.4}
set macro_slots {
  {u_parallel\.u_collar\..*u_sram\.u_macro$} {1 0}
  {g_channel\\?\[0\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} {2 0}
  {g_channel\\?\[4\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} {0 0}
  {g_channel\\?\[1\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} {2 1}
  {g_channel\\?\[5\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} {1 1}
  {g_channel\\?\[2\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} {0 1}
  {g_channel\\?\[3\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} {2 2}
  {g_channel\\?\[7\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} {1 2}
  {g_channel\\?\[6\\?\]\.u_channel\.u_collar\..*u_sram\.u_macro$} {0 2}
}
set fail_log_sram_origin {70.0 560.0}

# Spare clusters. Those of the channels, the fail log and the parallel SRAM sit below their
# macros' pin edges as on the standard die. The rest take points of the core found by a search
# over trial layouts that brings every logic cell as close as it can to a cluster. The 23
# clusters cannot bring every cell of this core within the standard die's 650 um, so the 2K
# die's distance is 750 um, where a change drives the longer wires from the cluster's buf_4.
set spare_distance 750.0
set spare_points {
  spare_spi {20.0 820.0}
  spare_clkrst {20.0 1720.0}
  spare_regs_1 {20.0 2660.0}
  spare_parallel_2 {900.0 20.0}
  spare_fail_log_1 {1160.0 2000.0}
  spare_regs {1280.0 1140.0}
  spare_load_port_1 {1400.0 2920.0}
  spare_load_port_2 {1400.0 3150.0}
  spare_parallel_1 {1920.0 395.0}
  spare_bist {2120.0 1080.0}
  spare_load_port_3 {2240.0 2060.0}
  spare_vector_io {2500.0 20.0}
  spare_load_port_0 {2660.0 3040.0}
}

# REVISION register's tie pairs
set revision_code 0x0401
