module pseq_load_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load_clear,
  input  logic        beat_valid,
  input  logic        beat_after_idle,
  input  logic [15:0] beat_data,
  output logic        bus_valid,
  output logic [3:0]  bus_buffer,
  output logic [63:0] bus_data,
  output logic        load_error
);

  localparam logic [7:0] MARKER = 8'hA5;
  localparam logic [3:0] LAST_BUFFER = 4'd8;

  typedef enum logic [1:0] {
    WAIT_HEADER,
    TAKE_DATA,
    DROP
  } state_t;

  state_t      state;
  logic [2:0]  words_left;
  logic [1:0]  beat_index;
  logic [3:0]  buffer;
  logic [47:0] partial;
  logic        header_ok;
  logic        cut;
  logic        stray;
  logic        word_done;
  logic [2:0]  beat_take;
  logic [2:0]  partial_clk;
  logic        word_take;
  logic        word_clk;

  // header and framing checks
  assign header_ok = (beat_data[15:8] == MARKER) & ~beat_data[7] & (beat_data[3:0] <= LAST_BUFFER);
  assign cut = beat_after_idle & (state == TAKE_DATA);
  assign stray = ~beat_after_idle & (state == WAIT_HEADER);
  assign word_done = (state == TAKE_DATA) & ~beat_after_idle & (beat_index == 2'd3);

  // only a beat that follows an idle cycle can open a burst, so the tail of a cut or
  // refused burst is never taken for a header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_HEADER;
      words_left <= '0;
      beat_index <= '0;
      buffer <= '0;
      load_error <= 1'b0;
    end else if (load_clear) begin
      state <= WAIT_HEADER;
      words_left <= '0;
      beat_index <= '0;
      buffer <= '0;
      load_error <= 1'b0;
    end else begin
      load_error <= beat_valid & (cut | stray | (beat_after_idle & ~header_ok));
      if (beat_valid) begin
        if (beat_after_idle) begin
          state <= header_ok ? TAKE_DATA : DROP;
          words_left <= beat_data[6:4];
          beat_index <= '0;
          buffer <= beat_data[3:0];
        end else if (stray) begin
          state <= DROP;
        end else if (state == TAKE_DATA) begin
          beat_index <= beat_index + 2'd1;
          if (word_done) begin
            words_left <= words_left - 3'd1;
            if (words_left == 3'd0) begin
              state <= WAIT_HEADER;
            end
          end
        end
      end
    end
  end

  // word assembly, low beat first
  for (genvar b = 0; b < 3; b++) begin : g_partial
    logic [15:0] partial_q;

    assign beat_take[b] = beat_valid & (state == TAKE_DATA) & (beat_index == 2'(b));

    pseq_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (beat_take[b]),
      .test_enable (test_mode),
      .gated_clk   (partial_clk[b])
    );

    always_ff @(posedge partial_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        partial_q <= '0;
      end else begin
        partial_q <= beat_data;
      end
    end

    assign partial[16*b +: 16] = partial_q;
  end

  // load distribution bus, which keeps its word through a load_clear
  assign word_take = ~load_clear & beat_valid & word_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else if (load_clear) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= beat_valid & word_done;
    end
  end

  pseq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_take),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_buffer <= '0;
      bus_data <= '0;
    end else begin
      bus_buffer <= buffer;
      bus_data <= {beat_data, partial};
    end
  end

endmodule
