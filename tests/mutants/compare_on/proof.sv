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
  input  logic        free_phase,
  input  logic [63:0] memory_rdata,
  input  logic        memory_fail
);
  logic [1:0] boot = 2'd0;
  logic       rst_n;
  logic       vec_phase;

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

  // the vector phase alternates from the core reset, as the clock and reset unit gives it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_phase <= 1'b1;
    end else begin
`ifdef FREE_PHASE
      vec_phase <= free_phase;
`else
      vec_phase <= ~vec_phase;
`endif
    end
  end

  always_comb begin
    if (boot != 2'd2) begin
      assume (!reset_pin);
    end
  end

  pseq_channel #(.PREFETCH_DEPTH (4), .INDEX (5)) golden (
    .clk, .rst_n, .test_mode (1'b0), .load_clear, .enable, .pad_value, .length, .pad,
    .repeat_count, .start, .bus_valid, .bus_buffer, .bus_data, .credit (), .vec_phase,
    .stream_advance, .stream_shift, .stream_first, .ready (), .ready_first (), .eoc (),
    .in_pattern (), .drive (), .expect_bit (), .mask_bit (), .parity_error (), .load_overflow (),
    .remaining (), .words (), .bist_bus, .bist_busy, .bist_fail ()
  );

  pseq_channel_mutant #(.PREFETCH_DEPTH (4), .INDEX (5)) mutant (
    .clk, .rst_n, .test_mode (1'b0), .load_clear, .enable, .pad_value, .length, .pad,
    .repeat_count, .start, .bus_valid, .bus_buffer, .bus_data, .credit (), .vec_phase,
    .stream_advance, .stream_shift, .stream_first, .ready (), .ready_first (), .eoc (),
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

  // compare_on and ready, which the model builder leaves unpaired
  // Inside a pattern the mutant's register is right in the second cycle of a vector phase and
  // inverted in the first, in which every load reads it. The ready flag then differs only in
  // the first cycle, and the parallel sequencer samples it in the second (proof ready_sampling).
  // The flag of a vector that starts a pattern does not read compare_on, so it is paired.
  always_comb begin
    if (boot == 2'd2) begin
`ifndef PINS_ONLY
      if (golden.in_pattern) begin
        assert (mutant.compare_on == (golden.compare_on ^ ~vec_phase));
      end
`endif
      if (vec_phase) begin
        assert (golden.ready == mutant.ready);
      end
      cover (golden.in_pattern & golden.compare_on & ~vec_phase & stream_advance & stream_shift);
      cover (golden.ready != mutant.ready);
    end
  end
endmodule
