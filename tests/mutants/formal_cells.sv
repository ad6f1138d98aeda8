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

// spare cluster cells, after the kit's functions
module sg13g2_tielo (
  output logic L_LO
);
  assign L_LO = 1'b0;
endmodule

module sg13g2_tiehi (
  output logic L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_buf_4 (
  output logic X,
  input  logic A
);
  assign X = A;
endmodule

module sg13g2_inv_2 (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module sg13g2_nand2_2 (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = ~(A & B);
endmodule

module sg13g2_nor2_2 (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = ~(A | B);
endmodule

module sg13g2_a21oi_2 (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1
);
  assign Y = ~((A1 & A2) | B1);
endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule

// The proofs compare next_state, the scan multiplexer's output, and not only Q.
module sg13g2_sdfrbpq_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic SCD,
  input  logic SCE,
  input  logic RESET_B
);
  logic next_state;

  assign next_state = SCE ? SCD : D;

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= next_state;
    end
  end
endmodule
