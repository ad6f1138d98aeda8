# generated test input of the spare report case, written by make_defs.py, edit that script instead
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
COMPONENTS 117 ;
    - _200_ sg13g2_buf_1 + PLACED ( 240000 684180 ) FS ;
    - _201_ sg13g2_buf_1 + PLACED ( 241920 684180 ) FS ;
    - _202_ sg13g2_buf_1 + PLACED ( 243840 684180 ) FS ;
    - _203_ sg13g2_buf_1 + PLACED ( 245760 684180 ) FS ;
    - _204_ sg13g2_buf_1 + PLACED ( 247680 684180 ) FS ;
    - _205_ sg13g2_buf_1 + PLACED ( 249600 684180 ) FS ;
    - _206_ sg13g2_buf_1 + PLACED ( 251520 684180 ) FS ;
    - _207_ sg13g2_buf_1 + PLACED ( 253440 684180 ) FS ;
    - _208_ sg13g2_buf_1 + PLACED ( 255360 684180 ) FS ;
    - _209_ sg13g2_buf_1 + PLACED ( 257280 684180 ) FS ;
    - _210_ sg13g2_buf_1 + PLACED ( 259200 684180 ) FS ;
    - _211_ sg13g2_buf_1 + PLACED ( 261120 684180 ) FS ;
    - _212_ sg13g2_buf_1 + PLACED ( 263040 684180 ) FS ;
    - _213_ sg13g2_buf_1 + PLACED ( 264960 684180 ) FS ;
    - _214_ sg13g2_buf_1 + PLACED ( 266880 684180 ) FS ;
    - _215_ sg13g2_buf_1 + PLACED ( 268800 684180 ) FS ;
    - clkbuf_root sg13g2_buf_16 + PLACED ( 120000 498960 ) N ;
    - u_core.revision_cells.g_bit\[0\].revision_high sg13g2_tiehi + FIXED ( 181920 638820 ) FS ;
    - u_core.revision_cells.g_bit\[0\].revision_low sg13g2_tielo + FIXED ( 183840 638820 ) FS ;
    - u_core.revision_cells.g_bit\[10\].revision_high sg13g2_tiehi + FIXED ( 185760 642600 ) N ;
    - u_core.revision_cells.g_bit\[10\].revision_low sg13g2_tielo + FIXED ( 187680 642600 ) N ;
    - u_core.revision_cells.g_bit\[11\].revision_high sg13g2_tiehi + FIXED ( 189600 642600 ) N ;
    - u_core.revision_cells.g_bit\[11\].revision_low sg13g2_tielo + FIXED ( 191520 642600 ) N ;
    - u_core.revision_cells.g_bit\[12\].revision_high sg13g2_tiehi + FIXED ( 193440 642600 ) N ;
    - u_core.revision_cells.g_bit\[12\].revision_low sg13g2_tielo + FIXED ( 195360 642600 ) N ;
    - u_core.revision_cells.g_bit\[13\].revision_high sg13g2_tiehi + FIXED ( 197280 642600 ) N ;
    - u_core.revision_cells.g_bit\[13\].revision_low sg13g2_tielo + FIXED ( 199200 642600 ) N ;
    - u_core.revision_cells.g_bit\[14\].revision_high sg13g2_tiehi + FIXED ( 201120 642600 ) N ;
    - u_core.revision_cells.g_bit\[14\].revision_low sg13g2_tielo + FIXED ( 203040 642600 ) N ;
    - u_core.revision_cells.g_bit\[15\].revision_high sg13g2_tiehi + FIXED ( 204960 642600 ) N ;
    - u_core.revision_cells.g_bit\[15\].revision_low sg13g2_tielo + FIXED ( 206880 642600 ) N ;
    - u_core.revision_cells.g_bit\[1\].revision_high sg13g2_tiehi + FIXED ( 185760 638820 ) FS ;
    - u_core.revision_cells.g_bit\[1\].revision_low sg13g2_tielo + FIXED ( 187680 638820 ) FS ;
    - u_core.revision_cells.g_bit\[2\].revision_high sg13g2_tiehi + FIXED ( 189600 638820 ) FS ;
    - u_core.revision_cells.g_bit\[2\].revision_low sg13g2_tielo + FIXED ( 191520 638820 ) FS ;
    - u_core.revision_cells.g_bit\[3\].revision_high sg13g2_tiehi + FIXED ( 193440 638820 ) FS ;
    - u_core.revision_cells.g_bit\[3\].revision_low sg13g2_tielo + FIXED ( 195360 638820 ) FS ;
    - u_core.revision_cells.g_bit\[4\].revision_high sg13g2_tiehi + FIXED ( 197280 638820 ) FS ;
    - u_core.revision_cells.g_bit\[4\].revision_low sg13g2_tielo + FIXED ( 199200 638820 ) FS ;
    - u_core.revision_cells.g_bit\[5\].revision_high sg13g2_tiehi + FIXED ( 201120 638820 ) FS ;
    - u_core.revision_cells.g_bit\[5\].revision_low sg13g2_tielo + FIXED ( 203040 638820 ) FS ;
    - u_core.revision_cells.g_bit\[6\].revision_high sg13g2_tiehi + FIXED ( 204960 638820 ) FS ;
    - u_core.revision_cells.g_bit\[6\].revision_low sg13g2_tielo + FIXED ( 206880 638820 ) FS ;
    - u_core.revision_cells.g_bit\[7\].revision_high sg13g2_tiehi + FIXED ( 208800 638820 ) FS ;
    - u_core.revision_cells.g_bit\[7\].revision_low sg13g2_tielo + FIXED ( 210720 638820 ) FS ;
    - u_core.revision_cells.g_bit\[8\].revision_high sg13g2_tiehi + FIXED ( 212640 638820 ) FS ;
    - u_core.revision_cells.g_bit\[8\].revision_low sg13g2_tielo + FIXED ( 214560 638820 ) FS ;
    - u_core.revision_cells.g_bit\[9\].revision_high sg13g2_tiehi + FIXED ( 181920 642600 ) N ;
    - u_core.revision_cells.g_bit\[9\].revision_low sg13g2_tielo + FIXED ( 183840 642600 ) N ;
    - u_core.spare_east_0.spare_aoi21_0 sg13g2_a21oi_2 + FIXED ( 932160 498960 ) N ;
    - u_core.spare_east_0.spare_aoi21_1 sg13g2_a21oi_2 + FIXED ( 936000 498960 ) N ;
    - u_core.spare_east_0.spare_buf_0 sg13g2_buf_4 + FIXED ( 939840 498960 ) N ;
    - u_core.spare_east_0.spare_clock_gate sg13g2_slgcp_1 + FIXED ( 951840 502740 ) FS ;
    - u_core.spare_east_0.spare_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 935040 502740 ) FS ;
    - u_core.spare_east_0.spare_inv_0 sg13g2_inv_2 + FIXED ( 943680 498960 ) N ;
    - u_core.spare_east_0.spare_inv_1 sg13g2_inv_2 + FIXED ( 945600 498960 ) N ;
    - u_core.spare_east_0.spare_mux2_0 sg13g2_mux2_2 + FIXED ( 947520 498960 ) N ;
    - u_core.spare_east_0.spare_nand2_0 sg13g2_nand2_2 + FIXED ( 952800 498960 ) N ;
    - u_core.spare_east_0.spare_nand2_1 sg13g2_nand2_2 + FIXED ( 958080 498960 ) N ;
    - u_core.spare_east_0.spare_nand2_2 sg13g2_nand2_2 + FIXED ( 958560 498960 ) N ;
    - u_core.spare_east_0.spare_nor2_0 sg13g2_nor2_2 + FIXED ( 961440 498960 ) N ;
    - u_core.spare_east_0.spare_nor2_1 sg13g2_nor2_2 + FIXED ( 964320 498960 ) N ;
    - u_core.spare_east_0.spare_nor2_2 sg13g2_nor2_2 + FIXED ( 932160 502740 ) FS ;
    - u_core.spare_east_0.spare_tie_high sg13g2_tiehi + FIXED ( 960000 502740 ) FS ;
    - u_core.spare_east_0.spare_tie_low_0 sg13g2_tielo + FIXED ( 961920 502740 ) FS ;
    - u_core.spare_east_0.spare_tie_low_1 sg13g2_tielo + FIXED ( 963840 502740 ) FS ;
    - u_core.spare_east_0.spare_tie_low_2 sg13g2_tielo + FIXED ( 965760 502740 ) FS ;
    - u_core.spare_east_0.spare_tie_low_3 sg13g2_tielo + FIXED ( 932160 506520 ) N ;
    - u_core.spare_east_1.spare_aoi21_0 sg13g2_a21oi_2 + FIXED ( 932160 699300 ) FS ;
    - u_core.spare_east_1.spare_aoi21_1 sg13g2_a21oi_2 + FIXED ( 936000 699300 ) FS ;
    - u_core.spare_east_1.spare_buf_0 sg13g2_buf_4 + FIXED ( 939840 699300 ) FS ;
    - u_core.spare_east_1.spare_clock_gate sg13g2_slgcp_1 + FIXED ( 951840 703080 ) N ;
    - u_core.spare_east_1.spare_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 935040 703080 ) N ;
    - u_core.spare_east_1.spare_inv_0 sg13g2_inv_2 + FIXED ( 943680 699300 ) FS ;
    - u_core.spare_east_1.spare_inv_1 sg13g2_inv_2 + FIXED ( 945600 699300 ) FS ;
    - u_core.spare_east_1.spare_mux2_0 sg13g2_mux2_2 + FIXED ( 947520 699300 ) FS ;
    - u_core.spare_east_1.spare_nand2_0 sg13g2_nand2_2 + FIXED ( 952800 699300 ) FS ;
    - u_core.spare_east_1.spare_nand2_1 sg13g2_nand2_2 + FIXED ( 955680 699300 ) FS ;
    - u_core.spare_east_1.spare_nand2_2 sg13g2_nand2_2 + FIXED ( 958560 699300 ) FS ;
    - u_core.spare_east_1.spare_nor2_0 sg13g2_nor2_2 + FIXED ( 961440 699300 ) FS ;
    - u_core.spare_east_1.spare_nor2_1 sg13g2_nor2_2 + FIXED ( 964320 699300 ) FS ;
    - u_core.spare_east_1.spare_nor2_2 sg13g2_nor2_2 + FIXED ( 932160 703080 ) N ;
    - u_core.spare_east_1.spare_tie_high sg13g2_tiehi + FIXED ( 960000 703080 ) N ;
    - u_core.spare_east_1.spare_tie_low_0 sg13g2_tielo + FIXED ( 961920 703080 ) N ;
    - u_core.spare_east_1.spare_tie_low_1 sg13g2_tielo + FIXED ( 963840 703080 ) N ;
    - u_core.spare_east_1.spare_tie_low_2 sg13g2_tielo + FIXED ( 965760 703080 ) N ;
    - u_core.spare_east_1.spare_tie_low_3 sg13g2_tielo + FIXED ( 932160 706860 ) FS ;
    - u_core.spare_west.spare_aoi21_0 sg13g2_a21oi_2 + FIXED ( 181920 597240 ) N ;
    - u_core.spare_west.spare_aoi21_1 sg13g2_a21oi_2 + FIXED ( 185760 597240 ) N ;
    - u_core.spare_west.spare_buf_0 sg13g2_buf_4 + FIXED ( 189600 597240 ) N ;
    - u_core.spare_west.spare_clock_gate sg13g2_slgcp_1 + FIXED ( 201600 601020 ) FS ;
    - u_core.spare_west.spare_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 184800 601020 ) FS ;
    - u_core.spare_west.spare_inv_0 sg13g2_inv_2 + FIXED ( 193440 597240 ) N ;
    - u_core.spare_west.spare_inv_1 sg13g2_inv_2 + FIXED ( 195360 597240 ) N ;
    - u_core.spare_west.spare_mux2_0 sg13g2_mux2_2 + FIXED ( 197280 597240 ) N ;
    - u_core.spare_west.spare_nand2_0 sg13g2_nand2_2 + FIXED ( 202560 597240 ) N ;
    - u_core.spare_west.spare_nand2_1 sg13g2_nand2_2 + FIXED ( 205440 597240 ) N ;
    - u_core.spare_west.spare_nand2_2 sg13g2_nand2_2 + FIXED ( 208320 597240 ) N ;
    - u_core.spare_west.spare_nor2_0 sg13g2_nor2_2 + FIXED ( 211200 597240 ) N ;
    - u_core.spare_west.spare_nor2_1 sg13g2_nor2_2 + FIXED ( 214080 597240 ) N ;
    - u_core.spare_west.spare_nor2_2 sg13g2_nor2_2 + FIXED ( 181920 601020 ) FS ;
    - u_core.spare_west.spare_tie_high sg13g2_tiehi + FIXED ( 209760 601020 ) FS ;
    - u_core.spare_west.spare_tie_low_0 sg13g2_tielo + FIXED ( 211680 601020 ) FS ;
    - u_core.spare_west.spare_tie_low_1 sg13g2_tielo + FIXED ( 213600 601020 ) FS ;
    - u_core.spare_west.spare_tie_low_2 sg13g2_tielo + FIXED ( 215520 601020 ) FS ;
    - u_core.spare_west.spare_tie_low_3 sg13g2_tielo + FIXED ( 181920 604800 ) N ;
    - u_core.u_east.state\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 960000 1096200 ) N ;
    - u_core.u_east.state\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 977280 1096200 ) N ;
    - u_core.u_east.state\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 994560 1096200 ) N ;
    - u_core.u_east.state\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 1011840 1096200 ) N ;
    - u_core.u_west.count\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 180000 657720 ) N ;
    - u_core.u_west.count\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 197280 657720 ) N ;
    - u_core.u_west.count\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 214560 657720 ) N ;
    - u_core.u_west.count\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 231840 657720 ) N ;
    - u_pad_clk sg13g2_IOPadIn + FIXED ( 0 400000 ) N ;
    - ANTENNA_0 sg13g2_antennanp + PLACED ( 50400 1149120 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 600000 1149120 ) N ;
END COMPONENTS
NETS 37 ;
    - clk ( u_pad_clk p2c ) ( clkbuf_root A ) + USE SIGNAL ;
    - clknet ( clkbuf_root X ) ( u_core.u_west.count\[0\]$_DFF_PN0_ CLK ) ( u_core.u_east.state\[0\]$_DFF_PN0_ CLK ) ( u_core.u_west.count\[1\]$_DFF_PN0_ CLK ) ( u_core.u_east.state\[1\]$_DFF_PN0_ CLK ) ( u_core.u_west.count\[2\]$_DFF_PN0_ CLK ) ( u_core.u_east.state\[2\]$_DFF_PN0_ CLK ) ( u_core.u_west.count\[3\]$_DFF_PN0_ CLK ) ( u_core.u_east.state\[3\]$_DFF_PN0_ CLK ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[0\].high ( u_core.revision_cells.g_bit\[0\].revision_high L_HI ) ( _200_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[10\].low ( u_core.revision_cells.g_bit\[10\].revision_low L_LO ) ( _210_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[11\].low ( u_core.revision_cells.g_bit\[11\].revision_low L_LO ) ( _211_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[12\].low ( u_core.revision_cells.g_bit\[12\].revision_low L_LO ) ( _212_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[13\].low ( u_core.revision_cells.g_bit\[13\].revision_low L_LO ) ( _213_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[14\].low ( u_core.revision_cells.g_bit\[14\].revision_low L_LO ) ( _214_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[15\].low ( u_core.revision_cells.g_bit\[15\].revision_low L_LO ) ( _215_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[1\].low ( u_core.revision_cells.g_bit\[1\].revision_low L_LO ) ( _201_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[2\].low ( u_core.revision_cells.g_bit\[2\].revision_low L_LO ) ( _202_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[3\].low ( u_core.revision_cells.g_bit\[3\].revision_low L_LO ) ( _203_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[4\].low ( u_core.revision_cells.g_bit\[4\].revision_low L_LO ) ( _204_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[5\].low ( u_core.revision_cells.g_bit\[5\].revision_low L_LO ) ( _205_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[6\].low ( u_core.revision_cells.g_bit\[6\].revision_low L_LO ) ( _206_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[7\].low ( u_core.revision_cells.g_bit\[7\].revision_low L_LO ) ( _207_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[8\].low ( u_core.revision_cells.g_bit\[8\].revision_low L_LO ) ( _208_ A ) + USE SIGNAL ;
    - u_core.revision_cells.g_bit\[9\].low ( u_core.revision_cells.g_bit\[9\].revision_low L_LO ) ( _209_ A ) + USE SIGNAL ;
    - u_core.spare_east_0.flop_clk ( u_core.spare_east_0.spare_flop_0 CLK ) ( u_core.spare_east_0.spare_clock_gate GCLK ) + USE SIGNAL ;
    - u_core.spare_east_0.tie_high ( u_core.spare_east_0.spare_flop_0 RESET_B ) ( u_core.spare_east_0.spare_tie_high L_HI ) + USE SIGNAL ;
    - u_core.spare_east_0.tie_low\[0\] ( u_core.spare_east_0.spare_buf_0 A ) ( u_core.spare_east_0.spare_inv_0 A ) ( u_core.spare_east_0.spare_inv_1 A ) ( u_core.spare_east_0.spare_nand2_0 A ) ( u_core.spare_east_0.spare_nand2_0 B ) ( u_core.spare_east_0.spare_nand2_1 A ) ( u_core.spare_east_0.spare_nand2_1 B ) ( u_core.spare_east_0.spare_nand2_2 A ) ( u_core.spare_east_0.spare_tie_low_0 L_LO ) + USE SIGNAL ;
    - u_core.spare_east_0.tie_low\[1\] ( u_core.spare_east_0.spare_aoi21_0 A1 ) ( u_core.spare_east_0.spare_nand2_2 B ) ( u_core.spare_east_0.spare_nor2_0 A ) ( u_core.spare_east_0.spare_nor2_0 B ) ( u_core.spare_east_0.spare_nor2_1 A ) ( u_core.spare_east_0.spare_nor2_1 B ) ( u_core.spare_east_0.spare_nor2_2 A ) ( u_core.spare_east_0.spare_nor2_2 B ) ( u_core.spare_east_0.spare_tie_low_1 L_LO ) + USE SIGNAL ;
    - u_core.spare_east_0.tie_low\[2\] ( u_core.spare_east_0.spare_aoi21_0 A2 ) ( u_core.spare_east_0.spare_aoi21_0 B1 ) ( u_core.spare_east_0.spare_aoi21_1 A1 ) ( u_core.spare_east_0.spare_aoi21_1 A2 ) ( u_core.spare_east_0.spare_aoi21_1 B1 ) ( u_core.spare_east_0.spare_mux2_0 A0 ) ( u_core.spare_east_0.spare_mux2_0 A1 ) ( u_core.spare_east_0.spare_mux2_0 S ) ( u_core.spare_east_0.spare_tie_low_2 L_LO ) + USE SIGNAL ;
    - u_core.spare_east_0.tie_low\[3\] ( u_core.spare_east_0.spare_flop_0 D ) ( u_core.spare_east_0.spare_flop_0 SCD ) ( u_core.spare_east_0.spare_flop_0 SCE ) ( u_core.spare_east_0.spare_clock_gate CLK ) ( u_core.spare_east_0.spare_clock_gate GATE ) ( u_core.spare_east_0.spare_clock_gate SCE ) ( u_core.spare_east_0.spare_tie_low_3 L_LO ) + USE SIGNAL ;
    - u_core.spare_east_1.flop_clk ( u_core.spare_east_1.spare_flop_0 CLK ) ( u_core.spare_east_1.spare_clock_gate GCLK ) + USE SIGNAL ;
    - u_core.spare_east_1.tie_high ( u_core.spare_east_1.spare_flop_0 RESET_B ) ( u_core.spare_east_1.spare_tie_high L_HI ) + USE SIGNAL ;
    - u_core.spare_east_1.tie_low\[0\] ( u_core.spare_east_1.spare_buf_0 A ) ( u_core.spare_east_1.spare_inv_0 A ) ( u_core.spare_east_1.spare_inv_1 A ) ( u_core.spare_east_1.spare_nand2_0 A ) ( u_core.spare_east_1.spare_nand2_0 B ) ( u_core.spare_east_1.spare_nand2_1 A ) ( u_core.spare_east_1.spare_nand2_1 B ) ( u_core.spare_east_1.spare_nand2_2 A ) ( u_core.spare_east_1.spare_tie_low_0 L_LO ) + USE SIGNAL ;
    - u_core.spare_east_1.tie_low\[1\] ( u_core.spare_east_1.spare_aoi21_0 A1 ) ( u_core.spare_east_1.spare_nand2_2 B ) ( u_core.spare_east_1.spare_nor2_0 A ) ( u_core.spare_east_1.spare_nor2_0 B ) ( u_core.spare_east_1.spare_nor2_1 A ) ( u_core.spare_east_1.spare_nor2_1 B ) ( u_core.spare_east_1.spare_nor2_2 A ) ( u_core.spare_east_1.spare_nor2_2 B ) ( u_core.spare_east_1.spare_tie_low_1 L_LO ) + USE SIGNAL ;
    - u_core.spare_east_1.tie_low\[2\] ( u_core.spare_east_1.spare_aoi21_0 A2 ) ( u_core.spare_east_1.spare_aoi21_0 B1 ) ( u_core.spare_east_1.spare_aoi21_1 A1 ) ( u_core.spare_east_1.spare_aoi21_1 A2 ) ( u_core.spare_east_1.spare_aoi21_1 B1 ) ( u_core.spare_east_1.spare_mux2_0 A0 ) ( u_core.spare_east_1.spare_mux2_0 A1 ) ( u_core.spare_east_1.spare_mux2_0 S ) ( u_core.spare_east_1.spare_tie_low_2 L_LO ) + USE SIGNAL ;
    - u_core.spare_east_1.tie_low\[3\] ( u_core.spare_east_1.spare_flop_0 D ) ( u_core.spare_east_1.spare_flop_0 SCD ) ( u_core.spare_east_1.spare_flop_0 SCE ) ( u_core.spare_east_1.spare_clock_gate CLK ) ( u_core.spare_east_1.spare_clock_gate GATE ) ( u_core.spare_east_1.spare_clock_gate SCE ) ( u_core.spare_east_1.spare_tie_low_3 L_LO ) + USE SIGNAL ;
    - u_core.spare_west.flop_clk ( u_core.spare_west.spare_flop_0 CLK ) ( u_core.spare_west.spare_clock_gate GCLK ) + USE SIGNAL ;
    - u_core.spare_west.tie_high ( u_core.spare_west.spare_flop_0 RESET_B ) ( u_core.spare_west.spare_tie_high L_HI ) + USE SIGNAL ;
    - u_core.spare_west.tie_low\[0\] ( u_core.spare_west.spare_buf_0 A ) ( u_core.spare_west.spare_inv_0 A ) ( u_core.spare_west.spare_inv_1 A ) ( u_core.spare_west.spare_nand2_0 A ) ( u_core.spare_west.spare_nand2_0 B ) ( u_core.spare_west.spare_nand2_1 A ) ( u_core.spare_west.spare_nand2_1 B ) ( u_core.spare_west.spare_nand2_2 A ) ( u_core.spare_west.spare_tie_low_0 L_LO ) + USE SIGNAL ;
    - u_core.spare_west.tie_low\[1\] ( u_core.spare_west.spare_aoi21_0 A1 ) ( u_core.spare_west.spare_nand2_2 B ) ( u_core.spare_west.spare_nor2_0 A ) ( u_core.spare_west.spare_nor2_0 B ) ( u_core.spare_west.spare_nor2_1 A ) ( u_core.spare_west.spare_nor2_1 B ) ( u_core.spare_west.spare_nor2_2 A ) ( u_core.spare_west.spare_nor2_2 B ) ( u_core.spare_west.spare_tie_low_1 L_LO ) + USE SIGNAL ;
    - u_core.spare_west.tie_low\[2\] ( u_core.spare_west.spare_aoi21_0 A2 ) ( u_core.spare_west.spare_aoi21_0 B1 ) ( u_core.spare_west.spare_aoi21_1 A1 ) ( u_core.spare_west.spare_aoi21_1 A2 ) ( u_core.spare_west.spare_aoi21_1 B1 ) ( u_core.spare_west.spare_mux2_0 A0 ) ( u_core.spare_west.spare_mux2_0 A1 ) ( u_core.spare_west.spare_mux2_0 S ) ( u_core.spare_west.spare_tie_low_2 L_LO ) + USE SIGNAL ;
    - u_core.spare_west.tie_low\[3\] ( u_core.spare_west.spare_flop_0 D ) ( u_core.spare_west.spare_flop_0 SCE ) ( u_core.spare_west.spare_clock_gate CLK ) ( u_core.spare_west.spare_clock_gate GATE ) ( u_core.spare_west.spare_clock_gate SCE ) ( u_core.spare_west.spare_tie_low_3 L_LO ) + USE SIGNAL ;
    - u_core.u_west.count\[3\] ( u_core.u_west.count\[3\]$_DFF_PN0_ Q ) ( u_core.spare_west.spare_flop_0 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
