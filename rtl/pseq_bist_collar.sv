module pseq_bist_collar
  import pseq_pkg::*;
#(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 64,
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] din,
  output logic [DATA_BITS-1:0] rdata,
  input  bist_bus_t            bist_bus,
  output logic                 bist_fail
);
endmodule
