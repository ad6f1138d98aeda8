module proof
  import pseq_pkg::*;
(
  input  logic        clk,
  input  logic        reset_pin,
  input  logic        load_clear,
  input  logic        start,
  input  logic        stop,
  input  logic        prog_load,
  input  logic        bus_valid,
  input  logic [3:0]  bus_buffer,
  input  logic [63:0] bus_data,
  input  logic [7:0]  ch_enable,
  input  logic [7:0]  ch_ready,
  input  logic [7:0]  ch_ready_first,
  input  logic [7:0]  ch_eoc,
  input  logic [7:0]  ch_pattern,
  input  logic [7:0][15:0] ch_repeat,
  input  bist_bus_t   bist_bus,
  input  logic        bist_busy,
  input  logic [63:0] memory_rdata,
  input  logic        memory_fail
);
  logic [1:0] boot = 2'd0;
  logic       rst_n;
  logic       vec_phase;
  logic       swept;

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

  // set by the first edge after the core reset, at which repeat_index is 0 and both copies
  // load repeat_sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swept <= 1'b0;
    end else begin
      swept <= 1'b1;
    end
  end

  pseq_parallel golden (
    .clk, .status_clk (clk), .rst_n, .test_mode (1'b0), .load_clear, .start, .stop, .prog_load,
    .vec_phase, .bus_valid, .bus_buffer, .bus_data, .load_error (), .ch_enable, .ch_ready, .ch_ready_first,
    .ch_eoc, .ch_pattern, .ch_repeat, .stream_advance (), .stream_shift (), .stream_first (),
    .vec_play (), .drive (), .expect_bits (), .mask_bits (), .running (), .busy (),
    .prog_open (), .cur_played (), .cur_vector (), .underrun_count (), .vector_count (),
    .bist_bus, .bist_busy, .bist_fail ()
  );

  pseq_parallel_mutant mutant (
    .clk, .status_clk (clk), .rst_n, .test_mode (1'b0), .load_clear, .start, .stop, .prog_load,
    .vec_phase, .bus_valid, .bus_buffer, .bus_data, .load_error (), .ch_enable, .ch_ready, .ch_ready_first,
    .ch_eoc, .ch_pattern, .ch_repeat, .stream_advance (), .stream_shift (), .stream_first (),
    .vec_play (), .drive (), .expect_bits (), .mask_bits (), .running (), .busy (),
    .prog_open (), .cur_played (), .cur_vector (), .underrun_count (), .vector_count (),
    .bist_bus, .bist_busy, .bist_fail ()
  );

  assign golden.u_collar.box_rdata = memory_rdata;
  assign golden.u_collar.box_fail = memory_fail;
  assign mutant.u_collar.box_rdata = memory_rdata;
  assign mutant.u_collar.box_fail = memory_fail;

  // outputs and the macro's pins
  always_comb begin
    if (boot == 2'd2) begin
      assert (golden.load_error == mutant.load_error);
      assert (golden.stream_advance == mutant.stream_advance);
      assert (golden.stream_shift == mutant.stream_shift);
      assert (golden.stream_first == mutant.stream_first);
      assert (golden.vec_play == mutant.vec_play);
      assert (golden.drive == mutant.drive);
      assert (golden.expect_bits == mutant.expect_bits);
      assert (golden.mask_bits == mutant.mask_bits);
      assert (golden.running == mutant.running);
      assert (golden.busy == mutant.busy);
      assert (golden.prog_open == mutant.prog_open);
      assert (golden.cur_played == mutant.cur_played);
      assert (golden.cur_vector == mutant.cur_vector);
      assert (golden.underrun_count == mutant.underrun_count);
      assert (golden.vector_count == mutant.vector_count);
      assert (golden.bist_fail == mutant.bist_fail);
      assert (golden.u_collar.men == mutant.u_collar.men);
      assert (golden.u_collar.wen == mutant.u_collar.wen);
      assert (golden.u_collar.ren == mutant.u_collar.ren);
      assert (golden.u_collar.addr == mutant.u_collar.addr);
      assert (golden.u_collar.din == mutant.u_collar.din);
    end
  end

  // repeat_sweep, the one register that the model builder leaves unpaired
`ifndef PINS_ONLY
  always_comb begin
    if (boot == 2'd2) begin
      assert (swept | (golden.repeat_index == 3'd0));
      if (swept) begin
        assert (golden.repeat_sweep == mutant.repeat_sweep);
      end
      cover (golden.repeat_sweep != mutant.repeat_sweep);

      // reading past the word queue's third entry gives an undefined word, so the induction
      // must know that its pointers never get there
      assert (golden.queue_rd != 2'd3);
      assert (golden.queue_wr != 2'd3);
    end
  end
`endif
endmodule
