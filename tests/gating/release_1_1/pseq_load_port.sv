module pseq_load_port (
  input  logic        ld_clk_g,
  input  logic        ld_rst_n,
  input  logic        ld_valid,
  input  logic [15:0] ld_data,
  output logic        ld_credit,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_clear,
  input  logic [7:0]  credit,
  output logic        bus_valid,
  output logic [3:0]  bus_buffer,
  output logic [63:0] bus_data,
  output logic        load_error
);

  logic        valid_q;
  logic [15:0] data_q;
  logic        valid_prev;
  logic        pushed_prev;
  logic        after_idle;
  logic        window_open;
  logic        fifo_full;
  logic        push;
  logic        beat_valid;
  logic [16:0] beat;
  logic        credit_request;
  logic [2:0]  credit_buffer;
  logic        credit_ack;

  // input flops at the pads
  always_ff @(posedge ld_clk_g or negedge ld_rst_n) begin
    if (!ld_rst_n) begin
      valid_q <= 1'b0;
      data_q <= '0;
    end else begin
      valid_q <= ld_valid;
      data_q <= ld_data;
    end
  end

  // a beat is pushed only if its burst was pushed from its first beat, so a burst that
  // began in the quiet window, or lost a beat to a full FIFO, is dropped up to the next
  // idle cycle. Leaving reset counts as mid-burst.
  assign after_idle = ~valid_prev;
  assign push = valid_q & window_open & ~fifo_full & (after_idle | pushed_prev);

  always_ff @(posedge ld_clk_g or negedge ld_rst_n) begin
    if (!ld_rst_n) begin
      valid_prev <= 1'b1;
      pushed_prev <= 1'b0;
    end else begin
      valid_prev <= valid_q;
      pushed_prev <= push;
    end
  end

  // beat FIFO
  pseq_async_fifo #(
    .WIDTH     (17),
    .ADDR_BITS (4)
  ) u_fifo (
    .wr_clk   (ld_clk_g),
    .wr_rst_n (ld_rst_n),
    .push     (push),
    .wr_data  ({after_idle, data_q}),
    .full     (fifo_full),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_clear (load_clear),
    .pop      (beat_valid),
    .rd_data  (beat),
    .rd_valid (beat_valid)
  );

  // burst decoder and load distribution bus
  pseq_load_decoder u_decoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_clear      (load_clear),
    .beat_valid      (beat_valid),
    .beat_after_idle (beat[16]),
    .beat_data       (beat[15:0]),
    .bus_valid       (bus_valid),
    .bus_buffer      (bus_buffer),
    .bus_data        (bus_data),
    .load_error      (load_error)
  );

  // credit return
  pseq_credit_return u_credit_return (
    .clk            (clk),
    .rst_n          (rst_n),
    .load_clear     (load_clear),
    .credit         (credit),
    .ack            (credit_ack),
    .request        (credit_request),
    .request_buffer (credit_buffer)
  );

  pseq_credit_frame u_credit_frame (
    .ld_clk         (ld_clk_g),
    .ld_rst_n       (ld_rst_n),
    .request        (credit_request),
    .request_buffer (credit_buffer),
    .ack            (credit_ack),
    .ld_credit      (ld_credit),
    .window_open    (window_open)
  );

endmodule
