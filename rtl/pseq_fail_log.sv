module pseq_fail_log
  import pseq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vec_phase,
  input  logic [15:0] cmp_start,
  input  logic [15:0] cmp_mid,
  input  logic [15:0] expect_bits,
  input  logic [15:0] mask_bits,
  input  logic [15:0] strobe_mid,
  input  logic        cur_played,
  input  logic [31:0] cur_vector,
  input  logic        start,
  input  logic        clear_status,
  output logic        pass_fail,
  output logic [31:0] fail_count,
  output logic [9:0]  log_count,
  output logic        log_full,
  output logic        fail_seen,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  input  bist_bus_t   bist_bus,
  input  logic        bist_busy,
  output logic        bist_fail
);
endmodule
