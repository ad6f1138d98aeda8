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
  input  logic [7:0]  other_ready,
  input  logic [7:0]  other_ready_first,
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
  logic       started;
  logic       sampled;
  logic [7:0] blind_ready;
  logic [7:0] blind_ready_first;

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
      started <= 1'b0;
    end else begin
      vec_phase <= ~vec_phase;
      if (start) begin
        started <= 1'b1;
      end
    end
  end

  always_comb begin
    if (boot != 2'd2) begin
      assume (!reset_pin);
    end
  end

  // The second copy sees the channels' ready flags, both kinds, only in the second cycle of a
  // vector phase after the first START, and other values elsewhere.
`ifdef PHASE_TURNED
  assign sampled = ~vec_phase & started;
`else
  assign sampled = vec_phase & started;
`endif
  assign blind_ready = sampled ? ch_ready : other_ready;
  assign blind_ready_first = sampled ? ch_ready_first : other_ready_first;

  pseq_parallel golden (
    .clk, .status_clk (clk), .rst_n, .test_mode (1'b0), .load_clear, .start, .stop, .prog_load,
    .vec_phase, .bus_valid, .bus_buffer, .bus_data, .load_error (), .ch_enable, .ch_ready, .ch_ready_first,
    .ch_eoc, .ch_pattern, .ch_repeat, .stream_advance (), .stream_shift (), .stream_first (),
    .vec_play (), .drive (), .expect_bits (), .mask_bits (), .running (), .busy (),
    .prog_open (), .cur_played (), .cur_vector (), .underrun_count (), .vector_count (),
    .bist_bus, .bist_busy, .bist_fail ()
  );

  pseq_parallel blind (
    .clk, .status_clk (clk), .rst_n, .test_mode (1'b0), .load_clear, .start, .stop, .prog_load,
    .vec_phase, .bus_valid, .bus_buffer, .bus_data, .load_error (), .ch_enable,
    .ch_ready (blind_ready), .ch_ready_first (blind_ready_first), .ch_eoc, .ch_pattern,
    .ch_repeat, .stream_advance (), .stream_shift (), .stream_first (), .vec_play (), .drive (),
    .expect_bits (), .mask_bits (), .running (), .busy (), .prog_open (), .cur_played (),
    .cur_vector (), .underrun_count (), .vector_count (), .bist_bus, .bist_busy, .bist_fail ()
  );

  assign golden.u_collar.box_rdata = memory_rdata;
  assign golden.u_collar.box_fail = memory_fail;
  assign blind.u_collar.box_rdata = memory_rdata;
  assign blind.u_collar.box_fail = memory_fail;

  // outputs and the macro's pins
  always_comb begin
    if (boot == 2'd2) begin
      assert (golden.load_error == blind.load_error);
      assert (golden.stream_advance == blind.stream_advance);
      assert (golden.stream_shift == blind.stream_shift);
      assert (golden.stream_first == blind.stream_first);
      assert (golden.vec_play == blind.vec_play);
      assert (golden.drive == blind.drive);
      assert (golden.expect_bits == blind.expect_bits);
      assert (golden.mask_bits == blind.mask_bits);
      assert (golden.running == blind.running);
      assert (golden.busy == blind.busy);
      assert (golden.prog_open == blind.prog_open);
      assert (golden.cur_played == blind.cur_played);
      assert (golden.cur_vector == blind.cur_vector);
      assert (golden.underrun_count == blind.underrun_count);
      assert (golden.vector_count == blind.vector_count);
      assert (golden.bist_fail == blind.bist_fail);
      assert (golden.u_collar.men == blind.u_collar.men);
      assert (golden.u_collar.wen == blind.u_collar.wen);
      assert (golden.u_collar.ren == blind.u_collar.ren);
      assert (golden.u_collar.addr == blind.u_collar.addr);
      assert (golden.u_collar.din == blind.u_collar.din);
    end
  end

`ifndef PINS_ONLY
  always_comb begin
    if (boot == 2'd2) begin
      // no vector is advanced before the first START (proof more)
      if (!started) begin
        assert (!golden.running);
        assert (!golden.stream_advance & !golden.stream_shift & !golden.stream_first);
      end

      // reading past the word queue's third entry is undefined, so the induction must know
      // that its pointers never get there
      assert (golden.queue_rd != 2'd3);
      assert (golden.queue_wr != 2'd3);
      cover (golden.running & (blind_ready != ch_ready));
      cover (golden.running & (blind_ready_first != ch_ready_first));
    end
  end
`endif
endmodule
