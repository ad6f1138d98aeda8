module pseq_reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic select_test,
  output logic rst_out_n
);

  // a kit mux cell, so that synthesis adds no consensus term that would let the
  // raw test reset reach the functional reset pins
  sg13g2_mux2_2 u_cell (
    .A0 (rst_func_n),
    .A1 (rst_test_n),
    .S  (select_test),
    .X  (rst_out_n)
  );

endmodule
