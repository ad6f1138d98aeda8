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

  localparam logic [1:0] NRZ_START = 2'd0;
  localparam logic [1:0] NRZ_MID = 2'd1;
  localparam logic [1:0] RETURN_ZERO = 2'd2;

  logic [15:0] start_flop;
  logic [15:0] mid_flop;
  logic [15:0] start_next;
  logic [15:0] mid_next;

  // the pin is the XOR of both phase flops, so each flop is loaded
  // with the wanted pin level XOR the other flop
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      case (drive_format[2*p +: 2])
        NRZ_START: begin
          start_next[p] = drive[p] ^ mid_flop[p];
          mid_next[p] = mid_flop[p];
        end
        NRZ_MID: begin
          start_next[p] = start_flop[p];
          mid_next[p] = drive[p] ^ start_flop[p];
        end
        RETURN_ZERO: begin
          start_next[p] = mid_flop[p];
          mid_next[p] = drive[p] ^ start_flop[p];
        end
        default: begin
          start_next[p] = ~mid_flop[p];
          mid_next[p] = drive[p] ^ start_flop[p];
        end
      endcase
    end
  end

  // drive phase flops at the pads
  always_ff @(posedge vec_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_flop <= '0;
    end else begin
      start_flop <= start_next;
    end
  end

  always_ff @(posedge vec_clk_mid or negedge rst_n) begin
    if (!rst_n) begin
      mid_flop <= '0;
    end else begin
      mid_flop <= mid_next;
    end
  end

  // scan chain ends reach the drive pins in test mode
  for (genvar p = 0; p < 16; p++) begin : g_scan_mux
    pseq_scan_mux u_scan_mux (
      .functional  (start_flop[p] ^ mid_flop[p]),
      .scan        (scan_out[p]),
      .select_scan (test_mode),
      .pin         (drive_pin[p])
    );
  end

  // strobe flops at the pads
  always_ff @(posedge vec_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_start <= '0;
    end else begin
      cmp_start <= compare_pin;
    end
  end

  always_ff @(posedge vec_clk_mid or negedge rst_n) begin
    if (!rst_n) begin
      cmp_mid <= '0;
    end else begin
      cmp_mid <= compare_pin;
    end
  end

endmodule
