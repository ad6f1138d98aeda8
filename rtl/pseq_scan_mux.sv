module pseq_scan_mux (
  input  logic functional,
  input  logic scan,
  input  logic select_scan,
  output logic pin
);

  // a kit cell kept through synthesis, so that chain stitching finds a free scan input
  // at every drive pad even though the chain ends are tied low until then
  sg13g2_mux2_2 u_cell (
    .A0 (functional),
    .A1 (scan),
    .S  (select_scan),
    .X  (pin)
  );

endmodule
