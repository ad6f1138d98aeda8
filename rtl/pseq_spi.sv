module pseq_spi (
  input  logic        spi_clk_g,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        spi_cs_n,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_rvalid
);
endmodule
