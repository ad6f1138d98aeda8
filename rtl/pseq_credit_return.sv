module pseq_credit_return
  import pseq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       load_clear,
  input  logic [7:0] credit,
  input  logic       ack,
  output logic       request,
  output logic [2:0] request_buffer
);

  // a count holds up to every block of its ring
  localparam int PENDING_BITS = $clog2(BUFFER_BLOCKS) + 1;

  logic [7:0][PENDING_BITS-1:0] pending;
  logic [2:0]                   scan;
  logic                         ack_sync;
  logic                         idle;
  logic                         scan_pending;
  logic                         grant;

  pseq_sync u_sync_credit_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // round robin over the buffers, one at a time across the crossing
  assign idle = request == ack_sync;
  assign scan_pending = pending[scan] != '0;
  assign grant = idle & scan_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan <= '0;
      request <= 1'b0;
    end else if (load_clear) begin
      scan <= '0;
      request <= 1'b0;
    end else begin
      if (grant || !scan_pending) begin
        scan <= scan + 3'd1;
      end
      if (grant) begin
        request <= ~request;
      end
    end
  end

  // held for the ld_clk side, which samples it only while the request differs from the
  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_buffer <= '0;
    end else if (grant) begin
      request_buffer <= scan;
    end
  end

  // blocks waiting per buffer, clocked only when a count moves or clears
  for (genvar c = 0; c < 8; c++) begin : g_pending
    logic take;
    logic count_change;
    logic count_clk;
    logic [PENDING_BITS-1:0] pending_q;

    assign take = grant & (scan == 3'(c));
    assign count_change = load_clear | (credit[c] ^ take);

    pseq_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_change),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q <= '0;
      end else if (load_clear) begin
        pending_q <= '0;
      end else if (credit[c]) begin
        pending_q <= pending_q + PENDING_BITS'(1);
      end else begin
        pending_q <= pending_q - PENDING_BITS'(1);
      end
    end

    assign pending[c] = pending_q;
  end

endmodule
