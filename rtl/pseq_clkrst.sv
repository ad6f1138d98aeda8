module pseq_clkrst (
  input  logic clk,
  input  logic ld_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic load_reset_cmd,
  input  logic bist_hold,
  input  logic vec_play,
  output logic core_rst_n,
  output logic load_clear,
  output logic ld_clk_g,
  output logic ld_rst_n,
  output logic spi_clk_g,
  output logic spi_rst_n,
  output logic vec_clk,
  output logic vec_clk_mid,
  output logic vec_phase
);
endmodule
