module pseq_vector_io (
  input  logic        vec_clk,
  input  logic        vec_clk_mid,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] drive_format,
  input  logic [15:0] drive,
  input  logic [15:0] scan_out,
  output logic [15:0] drive_pin,
  input  logic [15:0] compare_pin,
  output logic [15:0] cmp_start,
  output logic [15:0] cmp_mid
);
endmodule
