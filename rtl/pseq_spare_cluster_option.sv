module pseq_spare_cluster_option (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic flop_load,
  input  logic flop_d,
  output logic flop_q
);

  // The cells that the change takes are written as logic in the units they serve and are left out
  // here. Every other cell keeps its name and ties.
  logic [3:0] tie_low;
  // verilator lint_off UNUSEDSIGNAL
  logic       tie_high;
  // verilator lint_on UNUSEDSIGNAL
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
  sg13g2_inv_2 spare_inv_1 (
    .A (tie_low[0]),
    .Y ()
  );

  sg13g2_buf_4 spare_buf_0 (
    .A (tie_low[0]),
    .X ()
  );

  // two-input gates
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

  // The flip-flop holds a register bit of the change, loaded through its own clock gate, which is
  // open in test mode so that the bit shifts with its scan chain.
  sg13g2_slgcp_1 spare_clock_gate (
    .CLK  (clk),
    .GATE (flop_load),
    .SCE  (test_mode),
    .GCLK (flop_clk)
  );

  sg13g2_sdfrbpq_1 spare_flop_0 (
    .CLK     (flop_clk),
    .D       (flop_d),
    .SCD     (tie_low[3]),
    .SCE     (tie_low[3]),
    .RESET_B (rst_n),
    .Q       (flop_q)
  );

endmodule
