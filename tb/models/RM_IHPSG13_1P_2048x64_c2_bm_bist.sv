// Simulation stand-in for the kit's 2048x64 SRAM, with the function of the kit's behavioural
// model and a stuck bit that a run can plant above word 1,023, where the chip's own injection
// does not reach.
`timescale 1ns/1ps

module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [10:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [10:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:2047];
  reg [63:0] read_data;

  // the BIST port takes over every input while A_BIST_EN is high
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [10:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] written = (memory[address] & ~mask) | (data & mask);

  // planted fault
  integer stuck_run = 0;
  integer stuck_macro = -1;
  integer stuck_word = 0;
  integer stuck_bit = 0;
  integer own_macro = -1;
  integer bist_runs = 0;
  reg     bist_before = 1'b0;
  reg     stuck = 1'b0;

  // +stuck_sram=RUN,MACRO,WORD,BIT holds bit BIT of word WORD at 1 in the macro of BIST index
  // MACRO (0 to 7 the channel rings, 8 the vector SRAM) for the RUN-th BIST run alone, counted from
  // 1 by the rises of A_BIST_EN. The index comes from the instance's place in the core.
  initial begin
    string plant;
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 11 <= path.len(); k++) begin
      if (path.substr(k, k + 9) == "g_channel[") begin
        own_macro = path.getc(k + 10) - "0";
      end
    end
    for (int k = 0; k + 10 <= path.len(); k++) begin
      if (path.substr(k, k + 9) == "u_parallel") begin
        own_macro = 8;
      end
    end
    if ($value$plusargs("stuck_sram=%s", plant)) begin
      if ($sscanf(plant, "%d,%d,%d,%d", stuck_run, stuck_macro, stuck_word, stuck_bit) != 4) begin
        $error("+stuck_sram=%s is not RUN,MACRO,WORD,BIT", plant);
      end
    end
  end

  always @(posedge A_BIST_CLK) begin
    if (A_BIST_EN && !bist_before) begin
      bist_runs = bist_runs + 1;
    end
    bist_before = A_BIST_EN;
    stuck = A_BIST_EN && own_macro == stuck_macro && bist_runs == stuck_run;
  end

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read) begin
        read_data <= written;
      end
    end else if (enable && read) begin
      read_data <= memory[address];
      if (stuck && address == stuck_word) begin
        read_data[stuck_bit] <= 1'b1;
      end
    end
  end

  assign A_DOUT = read_data;

endmodule
