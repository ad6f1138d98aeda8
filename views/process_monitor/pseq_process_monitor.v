module pseq_process_monitor (
  input  wire        clk,
  input  wire        enable,
  output wire [15:0] count,
  output wire        valid
);
endmodule
