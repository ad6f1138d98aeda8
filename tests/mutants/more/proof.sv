module proof
  import pseq_pkg::*;
(
  input  logic        clk,
  input  logic        reset_pin,
  input  logic        load_clear,
  input  logic        enable,
  input  logic        pad_value,
  input  logic [15:0] length,
  input  logic [15:0] pad,
  input  logic [15:0] repeat_count,
  input  logic        start,
  input  logic        bus_valid,
  input  logic [3:0]  bus_buffer,
  input  logic [63:0] bus_data,
  input  logic        stream_advance,
  input  logic        stream_shift,
  input  logic        stream_first,
  input  bist_bus_t   bist_bus,
  input  logic        bist_busy,
  input  logic [63:0] memory_rdata,
  input  logic        memory_fail
);
  logic [1:0] boot = 2'd0;
  logic       rst_n;
  logic       vec_phase;
  logic       started;
  logic       seen;
  logic       advance;

  // reset in the first two cycles, released through the chip's synchronizer
  always_ff @(posedge clk) begin
    if (boot != 2'd2) begin
      boot <= boot + 2'd1;
    end
  end

  pseq_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (reset_pin),
    .rst_n_sync (rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_phase <= 1'b1;
    end else begin
      vec_phase <= ~vec_phase;
    end
  end

  always_comb begin
    if (boot != 2'd2) begin
      assume (!reset_pin);
    end
  end

  // first START, and first START or load-port reset, since the core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      seen <= 1'b0;
    end else begin
      if (start) begin
        started <= 1'b1;
      end
      if (start | load_clear) begin
        seen <= 1'b1;
      end
    end
  end

  // the parallel sequencer advances no vector before the first START (proof ready_sampling)
`ifdef NO_HOLD
  assign advance = stream_advance;
`else
  assign advance = stream_advance & started;
`endif

  pseq_channel #(.PREFETCH_DEPTH (4), .INDEX (7)) golden (
    .clk, .rst_n, .test_mode (1'b0), .load_clear, .enable, .pad_value, .length, .pad,
    .repeat_count, .start, .bus_valid, .bus_buffer, .bus_data, .credit (), .vec_phase,
    .stream_advance (advance), .stream_shift, .stream_first, .ready (), .ready_first (), .eoc (),
    .in_pattern (), .drive (), .expect_bit (), .mask_bit (), .parity_error (), .load_overflow (),
    .remaining (), .words (), .bist_bus, .bist_busy, .bist_fail ()
  );

  pseq_channel_mutant #(.PREFETCH_DEPTH (4), .INDEX (7)) mutant (
    .clk, .rst_n, .test_mode (1'b0), .load_clear, .enable, .pad_value, .length, .pad,
    .repeat_count, .start, .bus_valid, .bus_buffer, .bus_data, .credit (), .vec_phase,
    .stream_advance (advance), .stream_shift, .stream_first, .ready (), .ready_first (), .eoc (),
    .in_pattern (), .drive (), .expect_bit (), .mask_bit (), .parity_error (), .load_overflow (),
    .remaining (), .words (), .bist_bus, .bist_busy, .bist_fail ()
  );

  assign golden.u_collar.box_rdata = memory_rdata;
  assign golden.u_collar.box_fail = memory_fail;
  assign mutant.u_collar.box_rdata = memory_rdata;
  assign mutant.u_collar.box_fail = memory_fail;

  // outputs and the macro's pins
  always_comb begin
    if (boot == 2'd2) begin
      assert (golden.credit == mutant.credit);
      assert (golden.eoc == mutant.eoc);
      assert (golden.in_pattern == mutant.in_pattern);
      assert (golden.drive == mutant.drive);
      assert (golden.expect_bit == mutant.expect_bit);
      assert (golden.mask_bit == mutant.mask_bit);
      assert (golden.parity_error == mutant.parity_error);
      assert (golden.load_overflow == mutant.load_overflow);
      assert (golden.remaining == mutant.remaining);
      assert (golden.words == mutant.words);
      assert (golden.bist_fail == mutant.bist_fail);
      assert (golden.u_collar.men == mutant.u_collar.men);
      assert (golden.u_collar.wen == mutant.u_collar.wen);
      assert (golden.u_collar.ren == mutant.u_collar.ren);
      assert (golden.u_collar.addr == mutant.u_collar.addr);
      assert (golden.u_collar.din == mutant.u_collar.din);
    end
  end

  // more and ready_first, which the model builder leaves unpaired
  // Both are written by every START and load-port reset. Before that, ready_first can differ,
  // and the parallel sequencer ignores it until the first START (proof ready_sampling). The
  // ready flag of a continuing vector reads more only through a load, so it is paired.
  always_comb begin
    if (boot == 2'd2) begin
`ifdef NO_HOLD
      assert (golden.ready == mutant.ready);
      assert (golden.ready_first == mutant.ready_first);
`else
      if (seen) begin
        assert (golden.ready_first == mutant.ready_first);
        assert (golden.more == mutant.more);
      end
      assert (~started | seen);
`endif
      cover (golden.ready_first != mutant.ready_first);
    end
  end
endmodule
