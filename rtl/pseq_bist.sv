module pseq_bist
  import pseq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [3:0] inject_sel,
  input  logic       inject_en,
  output bist_bus_t  bist_bus,
  output logic       bist_busy,
  output logic       bist_hold,
  output logic       running,
  output logic       done,
  input  logic [9:0] fail,
  output logic [9:0] pass
);
endmodule
