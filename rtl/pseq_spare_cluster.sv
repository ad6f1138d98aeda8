module pseq_spare_cluster;

  // Every input is tied and every output is left open, so that a metal-only change can take
  // any cell. Each tie cell holds at most eight inputs, the kit's fanout limit.
  logic [3:0] tie_low;
  logic       tie_high;
  logic       flop_clk;

  // ties
  sg13g2_tielo spare_tie_low_0 (
    .L_LO (tie_low[0])
  );

  sg13g2_tielo spare_tie_low_1 (
    .L_LO (tie_low[1])
  );

  sg13g2_tielo spare_tie_low_2 (
    .L_LO (tie_low[2])
  );

  sg13g2_tielo spare_tie_low_3 (
    .L_LO (tie_low[3])
  );

  sg13g2_tiehi spare_tie_high (
    .L_HI (tie_high)
  );

  // inverters and buffer
  sg13g2_inv_2 spare_inv_0 (
    .A (tie_low[0]),
    .Y ()
  );

  sg13g2_inv_2 spare_inv_1 (
    .A (tie_low[0]),
    .Y ()
  );

  sg13g2_buf_4 spare_buf_0 (
    .A (tie_low[0]),
    .X ()
  );

  // two-input gates
  sg13g2_nand2_2 spare_nand2_0 (
    .A (tie_low[0]),
    .B (tie_low[0]),
    .Y ()
  );

  sg13g2_nand2_2 spare_nand2_1 (
    .A (tie_low[0]),
    .B (tie_low[0]),
    .Y ()
  );

  sg13g2_nand2_2 spare_nand2_2 (
    .A (tie_low[0]),
    .B (tie_low[1]),
    .Y ()
  );

  sg13g2_nor2_2 spare_nor2_0 (
    .A (tie_low[1]),
    .B (tie_low[1]),
    .Y ()
  );

  sg13g2_nor2_2 spare_nor2_1 (
    .A (tie_low[1]),
    .B (tie_low[1]),
    .Y ()
  );

  sg13g2_nor2_2 spare_nor2_2 (
    .A (tie_low[1]),
    .B (tie_low[1]),
    .Y ()
  );

  // and-or-invert gates and multiplexer
  sg13g2_a21oi_2 spare_aoi21_0 (
    .A1 (tie_low[1]),
    .A2 (tie_low[2]),
    .B1 (tie_low[2]),
    .Y  ()
  );

  sg13g2_a21oi_2 spare_aoi21_1 (
    .A1 (tie_low[2]),
    .A2 (tie_low[2]),
    .B1 (tie_low[2]),
    .Y  ()
  );

  sg13g2_mux2_2 spare_mux2_0 (
    .A0 (tie_low[2]),
    .A1 (tie_low[2]),
    .S  (tie_low[2]),
    .X  ()
  );

  // The spare flip-flop's clock gate is tied off, clock input included, so that it adds no sink
  // to the clock tree. A change that uses the flip-flop joins the gate's clock to a leaf of the
  // tree nearby and ties the gate open.
  sg13g2_slgcp_1 spare_clock_gate (
    .CLK  (tie_low[3]),
    .GATE (tie_low[3]),
    .SCE  (tie_low[3]),
    .GCLK (flop_clk)
  );

  sg13g2_sdfrbpq_1 spare_flop_0 (
    .CLK     (flop_clk),
    .D       (tie_low[3]),
    .SCD     (tie_low[3]),
    .SCE     (tie_low[3]),
    .RESET_B (tie_high),
    .Q       ()
  );

endmodule
