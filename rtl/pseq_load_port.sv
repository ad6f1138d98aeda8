module pseq_load_port (
  input  logic        ld_clk_g,
  input  logic        ld_rst_n,
  input  logic        ld_valid,
  input  logic [15:0] ld_data,
  output logic        ld_credit,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_clear,
  input  logic [7:0]  credit,
  output logic        bus_valid,
  output logic [3:0]  bus_buffer,
  output logic [63:0] bus_data,
  output logic        load_error
);
endmodule
