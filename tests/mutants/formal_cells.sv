// The kit's clock gate as a plain AND of clock and enable. The model builder then moves every
// flip-flop behind it onto the core clock with the enable as its clock enable, which is what
// the latch gate gives for an enable that settles before the rising edge.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
  assign GCLK = CLK & (GATE | SCE);
endmodule

// The SRAM and its BIST collar as a box. The proof drives its read data and fail flag, the
// same for both copies of a unit, and compares its pins.
module pseq_bist_collar
  import pseq_pkg::*;
#(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 64,
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] din,
  output logic [DATA_BITS-1:0] rdata,
  input  bist_bus_t            bist_bus,
  input  logic                 bist_busy,
  output logic                 bist_fail
);
  logic [DATA_BITS-1:0] box_rdata;
  logic                 box_fail;

  assign rdata = box_rdata;
  assign bist_fail = box_fail;
endmodule
