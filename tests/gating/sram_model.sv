module pseq_sram_1024x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] macro_dout;
  logic        read;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // The output changes only at an edge that reads, to the word that the macro box gives. Until
  // the first read it is zero, the reset value of the collar's rdata, which release 1.1 loaded
  // from the macro at every edge and release 2.0 loads only after a read. The reset comes from
  // the proof's wrapper, since the macro has none.
  assign read = bist_en ? bist_men & bist_ren : men & ren;

  always_ff @(posedge clk or negedge gating_top.rst_n) begin
    if (!gating_top.rst_n) begin
      dout <= '0;
    end else if (read) begin
      dout <= macro_dout;
    end
  end

endmodule

module pseq_sram_512x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] macro_dout;
  logic        read;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // The output changes only at an edge that reads, to the word that the macro box gives. Until
  // the first read it is zero, the reset value of the collar's rdata, which release 1.1 loaded
  // from the macro at every edge and release 2.0 loads only after a read. The reset comes from
  // the proof's wrapper, since the macro has none.
  assign read = bist_en ? bist_men & bist_ren : men & ren;

  always_ff @(posedge clk or negedge gating_top.rst_n) begin
    if (!gating_top.rst_n) begin
      dout <= '0;
    end else if (read) begin
      dout <= macro_dout;
    end
  end

endmodule
