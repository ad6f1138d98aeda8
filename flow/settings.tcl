set top pseq_chip
set utilization_target 0.52

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Views are the platform's where it has them, as sign-off reads the layout with these. The kit's
# technology LEF names other via rules, which a reader of the platform's cannot resolve.
set tech_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set cell_lefs [list \
  $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $::env(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set rc_script $::env(PLATFORM_DIR)/setRC.tcl

# synthesis
# Pad cells are instantiated only, so that the mapper never takes an input pad for a buffer.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan
set core_width 2520.0
set core_height 2520.0
set site CoreSite
set site_width 0.48
set row_height 3.78
set io_sealring_offset 70.0
set io_bondpad_size 70.0
set io_length 180.0
set core_ring_space 40.0
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set io_bondpad bondpad_70x70
set manufacturing_grid 0.005

# tracks: cells sit on 0.48 um sites and 0.42 um pin rows
set track_pitch {Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42} Metal4 {0.48 0.42}
  Metal5 {0.48 0.42} TopMetal1 {2.28 2.28} TopMetal2 {4.0 4.0}}

# keep-out for the process monitor, core coordinates
set keepout {0.0 0.0 350.0 350.0}
set keepout_layers {Metal1 Metal2 Metal3 Metal4}
set process_monitor_lef views/process_monitor/pseq_process_monitor.lef

# pads by side, each side in segments {from to {pads}} of core coordinates along the side;
# north and south run west to east, east and west run south to north
set pad_segments(south) {
  {-40 350 {u_pad_iovss_s0 u_pad_vss_s0 u_pad_vdd_s0 u_pad_iovdd_s0}}
  {350 2560 {u_pad_par_compare_0 u_pad_par_drive_0 u_pad_par_compare_1 u_pad_par_drive_1
    u_pad_par_compare_2 u_pad_par_drive_2 u_pad_par_compare_3 u_pad_par_drive_3 u_pad_vss_s1
    u_pad_vdd_s1 u_pad_par_compare_4 u_pad_par_drive_4 u_pad_par_compare_5 u_pad_par_drive_5
    u_pad_par_compare_6 u_pad_par_drive_6 u_pad_par_compare_7 u_pad_par_drive_7}}
}
set pad_segments(east) {
  {-40 2560 {u_pad_iovss_e0 u_pad_vdd_e0
    u_pad_ch_compare_0 u_pad_ch_drive_0 u_pad_ch_compare_4 u_pad_ch_drive_4 u_pad_vss_e0
    u_pad_ch_compare_1 u_pad_ch_drive_1 u_pad_ch_compare_5 u_pad_ch_drive_5 u_pad_iovdd_e0
    u_pad_ch_compare_2 u_pad_ch_drive_2 u_pad_ch_compare_6 u_pad_ch_drive_6 u_pad_vdd_e1
    u_pad_ch_compare_3 u_pad_ch_drive_3 u_pad_ch_compare_7 u_pad_ch_drive_7 u_pad_vss_e1}}
}
set pad_segments(north) {
  {-40 560 {u_pad_iovss_n0 u_pad_iovdd_n0}}
  {560 2560 {u_pad_ld_data_0 u_pad_ld_data_1 u_pad_ld_data_2 u_pad_ld_data_3 u_pad_ld_data_4
    u_pad_ld_data_5 u_pad_ld_data_6 u_pad_ld_data_7 u_pad_ld_valid u_pad_vdd_n0 u_pad_ld_clk
    u_pad_vss_n0 u_pad_ld_credit u_pad_ld_data_8 u_pad_ld_data_9 u_pad_ld_data_10 u_pad_ld_data_11
    u_pad_ld_data_12 u_pad_ld_data_13 u_pad_ld_data_14 u_pad_ld_data_15}}
}
set pad_segments(west) {
  {-40 350 {u_pad_iovss_w0 u_pad_iovdd_w0}}
  {350 2560 {u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_vdd_w0 u_pad_clk
    u_pad_vss_w0 u_pad_rst_n u_pad_pass_fail u_pad_busy u_pad_test_mode u_pad_scan_en}}
}

# plan's pin table, by port name prefix
set pin_sides {
  north {ld_clk ld_valid ld_data ld_credit}
  east {ch_drive ch_compare}
  south {par_drive par_compare}
  west {clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso pass_fail busy test_mode scan_en}
}

# macros, lower-left corners in core coordinates, pin edge down
set sram_large RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_small RM_IHPSG13_1P_512x32_c2_bm_bist
set macro_orientation R0
set macro_halo {10.0 5.0}
set row_bottoms {620.0 1086.5 1553.0 2019.5}
set centre_column_x 810.0
set vector_sram_origin {360.0 130.0}
set fail_log_sram_origin {353.36 620.0}

# spare cells: each cluster is a block of rows in the logic channel below a macro's pin edge,
# in the spine, or inside the core edge by the pads of its unit
set spare_channel_depth 130.0
set spare_row_width 36.0
set spare_free_masters {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}
set spare_instances {u_core.spare_*}
set spare_clusters {spare_channel_0 spare_channel_1 spare_channel_2 spare_channel_3 spare_channel_4
  spare_channel_5 spare_channel_6 spare_channel_7 spare_parallel_0 spare_parallel_1
  spare_parallel_2 spare_fail_log spare_fail_log_1 spare_regs spare_regs_1 spare_spi spare_bist
  spare_vector_io spare_clkrst spare_load_port_0 spare_load_port_1 spare_load_port_2
  spare_load_port_3}
set spare_cluster_cells {sg13g2_inv_2 2 sg13g2_buf_4 1 sg13g2_nand2_2 3 sg13g2_nor2_2 3 sg13g2_a21oi_2 2
  sg13g2_mux2_2 1 sg13g2_sdfrbpq_1 1 sg13g2_slgcp_1 1 sg13g2_tielo 4 sg13g2_tiehi 1}
set spare_tie_fanout 8

# Every unit must find its budget of clusters, cell by cell, within spare_distance (um of wire,
# Manhattan) of the mean position of its named cells, and every logic cell a spare of each kind.
# Patterns take * as their only wildcard, so that brackets stay literal.
set spare_distance 650.0
set spare_units {
  channel_0 {u_core.g_channel[0].*} 1
  channel_1 {u_core.g_channel[1].*} 1
  channel_2 {u_core.g_channel[2].*} 1
  channel_3 {u_core.g_channel[3].*} 1
  channel_4 {u_core.g_channel[4].*} 1
  channel_5 {u_core.g_channel[5].*} 1
  channel_6 {u_core.g_channel[6].*} 1
  channel_7 {u_core.g_channel[7].*} 1
  parallel {u_core.u_parallel.*} 2
  vector_io {u_core.u_vector_io.*} 1
  fail_log {u_core.u_fail_log.*} 1
  regs {u_core.u_regs.*} 2
  spi {u_core.u_spi.*} 1
  bist {u_core.u_bist.*} 1
  load_port {u_core.u_load_port.*} 2
  clkrst {u_core.u_clkrst.*} 1
}

# REVISION register's tie pairs, major number in the upper byte
set revision_width 16
set revision_code 0x0301

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set rail_width 0.44
set strap_tm1 {width 6.0 pitch 75.6 offset 20.0}
set strap_tm2 {width 5.0 pitch 75.6 offset 20.0}
set strap_m5 {width 2.0 pitch 20.0 offset 10.0}

# scan
set scan_swap {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable_pad u_pad_scan_en

# placement
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density 0.60
set place_seed 1

# corners: slow for setup, fast for hold; both are repaired together
set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]
set shift_sdc constraints/shift.sdc
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# clock tree
set clock_pad u_pad_clk
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The tree builder gave 45 leaves of the core clock drive 16 with one to seven sinks and slews of
# 0.03 to 0.13 ns, 1.2 mW of the tree's 3.9 (run spare-6). Such leaves of the trees that switch
# every cycle are set to drive 8, and from run power-41 those of the gated trees too. Drive 16
# left out of the whole tree made it deeper, and registers came 1.7 ns late in shift (run spare-7).
set clock_leaf_buffer sg13g2_buf_8
set clock_root_buffer sg13g2_buf_16
set clock_leaf_fanout 8
set clock_max_skew 0.25
set clock_trunk_layers Metal4-Metal5
set clock_gate_cell sg13g2_slgcp_1
set vector_clock_gates {u_core.u_clkrst.u_vec_clk_gate.u_cell u_core.u_clkrst.u_vec_clk_mid_gate.u_cell}
set local_clock_muxes {u_core.u_clkrst.u_ld_clk_mux.u_cell u_core.u_clkrst.u_spi_clk_mux.u_cell}
set macro_clock_pins {A_CLK A_BIST_CLK}
set macro_clock_advance 0.9

# pad flops: placed by their pads, each group on a clock branch of its own
# The status flops take clk through their own mux, whose functional input is wired to the pad
# beside the root buffer, so that pass_fail and busy reach their pins within 5.1 ns of the clk
# pin's edge at 125 MHz, and whose test input stays on the tree, so that in scan test they keep
# the tester's hold window. The load port's capture flops take ld_clk from a short tree behind
# the test clock mux, placed at the ld_clk pad, so that setup and hold of the 4.5 ns window both
# fit in 7.77 ns and shift mode keeps them on clk.
set status_flops {u_core.u_fail_log.pass_fail* u_core.u_parallel.busy*}
set status_clock_mux u_core.u_clkrst.u_status_clk_mux.u_cell
set load_clock_pad u_pad_ld_clk
set load_clock_mux u_core.u_clkrst.u_ld_clk_mux.u_cell
set load_capture_flops {u_core.u_load_port.data_q* u_core.u_load_port.valid_q*}
# buffer spacing of the chain from the clock pad to the load clock mux's test input
set load_test_chain_step 600.0
set pad_flop_depth 12.0

# timing repair
# A margin of 0.03 ns left +0.043 ns of hold at sign-off's fast corner (run spare-6), under the
# release's +0.045 ns.
set hold_margin 0.07
set macro_hold_margin 0.1
set setup_margin 0.5
# The router's extraction reads long nets 8 to 10% lighter than sign-off's, which put a
# die-crossing path 0.59 ns later at sign-off (run spare-1), so the routed repair aims higher.
set routed_setup_margin 0.8
set slew_margin 20
# Sign-off's extraction read a routed net's slew 7% over the router's (run spare-3), past the
# kit's 2.507 ns, so the routed repair holds slews to 2.0 ns, the margin above.
set routed_max_transition 2.0
set cap_margin 20

# routing
set global_route_adjustments {Metal2 0.4 Metal3 0.45 Metal4 0.1 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set route_top_layer Metal5
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# the 2K die's own settings over the standard die's
set die [expr {[info exists ::env(DIE)] ? $::env(DIE) : "standard"}]
if {$die eq "2k"} {
  source [file join [file dirname [info script]] die_2k.tcl]
}
