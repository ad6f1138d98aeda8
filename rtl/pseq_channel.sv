module pseq_channel
  import pseq_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_clear,
  input  logic        enable,
  input  logic        pad_value,
  input  logic [15:0] length,
  input  logic [15:0] pad,
  input  logic [15:0] repeat_count,
  input  logic        start,
  input  logic        bus_valid,
  input  logic [3:0]  bus_buffer,
  input  logic [63:0] bus_data,
  output logic        credit,
  input  logic        vec_phase,
  input  logic        stream_advance,
  input  logic        stream_shift,
  input  logic        stream_first,
  output logic        ready,
  output logic        eoc,
  output logic        more,
  output logic        drive,
  output logic        expect_bit,
  output logic        mask_bit,
  output logic        parity_error,
  output logic        load_overflow,
  output logic [15:0] remaining,
  output logic [10:0] words,
  input  bist_bus_t   bist_bus,
  input  logic        bist_busy,
  output logic        bist_fail
);
endmodule
