module pseq_credit_return (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load_clear,
  input  logic [7:0] credit,
  input  logic       ack,
  output logic       request,
  output logic [2:0] request_buffer
);

  logic [7:0][7:0] pending;
  logic [2:0]      scan;
  logic            ack_sync;
  logic            idle;
  logic            scan_pending;
  logic            grant;

  pseq_sync u_sync_credit_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // round robin over the buffers, one at a time across the crossing
  assign idle = request == ack_sync;
  assign scan_pending = pending[scan] != 8'd0;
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

  // blocks waiting per buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (load_clear) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (credit[c] && !(grant && scan == 3'(c))) begin
          pending[c] <= pending[c] + 8'd1;
        end else if (!credit[c] && grant && scan == 3'(c)) begin
          pending[c] <= pending[c] - 8'd1;
        end
      end
    end
  end

endmodule
