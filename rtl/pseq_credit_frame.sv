module pseq_credit_frame (
  input  logic       ld_clk,
  input  logic       ld_rst_n,
  input  logic       request,
  input  logic [2:0] request_buffer,
  output logic       ack,
  output logic       ld_credit,
  output logic       window_open
);

  localparam logic [3:0] INIT_BUFFER = 4'd15;

  // the init frame starts at the first edge out of reset and lasts 18 cycles. The window
  // opens 51 edges later, in time for a beat that the FPGA launches 32 cycles after its end.
  localparam logic [5:0] QUIET_CYCLES = 6'd51;

  logic       request_sync;
  logic       init_pending;
  logic       frame_idle;
  logic       send_init;
  logic       send_credit;
  logic [3:0] frame_buffer;
  logic [4:0] frame_bits;
  logic [2:0] bits_left;
  logic [1:0] hold;
  logic [5:0] quiet;

  pseq_sync u_sync_credit_req (
    .clk   (ld_clk),
    .rst_n (ld_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // start, buffer MSB first, parity, then one idle bit time
  assign frame_idle = (bits_left == 3'd0) & (hold == 2'd0);
  assign send_init = frame_idle & init_pending;
  assign send_credit = frame_idle & ~init_pending & (request_sync != ack);
  assign frame_buffer = send_init ? INIT_BUFFER : {1'b0, request_buffer};

  always_ff @(posedge ld_clk or negedge ld_rst_n) begin
    if (!ld_rst_n) begin
      init_pending <= 1'b1;
      ack <= 1'b0;
      ld_credit <= 1'b0;
      frame_bits <= '0;
      bits_left <= '0;
      hold <= '0;
    end else begin
      if (send_init) begin
        init_pending <= 1'b0;
      end
      if (send_credit) begin
        ack <= ~ack;
      end
      if (send_init || send_credit) begin
        ld_credit <= 1'b1;
        frame_bits <= {frame_buffer, ~^frame_buffer};
        bits_left <= 3'd6;
        hold <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end else if (bits_left != 3'd0) begin
        ld_credit <= frame_bits[4];
        frame_bits <= {frame_bits[3:0], 1'b0};
        bits_left <= bits_left - 3'd1;
        hold <= 2'd2;
      end
    end
  end

  // quiet window after the init frame
  always_ff @(posedge ld_clk or negedge ld_rst_n) begin
    if (!ld_rst_n) begin
      quiet <= '0;
      window_open <= 1'b0;
    end else begin
      if (send_init) begin
        quiet <= QUIET_CYCLES;
      end else if (quiet != 6'd0) begin
        quiet <= quiet - 6'd1;
      end
      if (quiet == 6'd1) begin
        window_open <= 1'b1;
      end
    end
  end

endmodule
