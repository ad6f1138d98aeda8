module pseq_revision #(
  parameter logic [7:0] MAJOR = 8'd2,
  parameter logic [7:0] MINOR = 8'd1
) (
  output logic [15:0] revision
);

  localparam logic [15:0] CODE = {MAJOR, MINOR};

  // Each bit has a tie-high and a tie-low cell side by side and takes one of them, so that a
  // change of metal and vias alone can move it to the other.
  for (genvar b = 0; b < 16; b++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi revision_high (
      .L_HI (high)
    );

    sg13g2_tielo revision_low (
      .L_LO (low)
    );

    if (CODE[b]) begin : g_one
      assign revision[b] = high;
    end else begin : g_zero
      assign revision[b] = low;
    end
  end

endmodule
