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
  logic       run_start;
  logic       early_stop;
  logic       played;
  logic [4:0] since_start;
  logic [4:0] since_early_stop;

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

  pseq_parallel_mutant mutant (
    .clk, .status_clk (clk), .rst_n, .test_mode (1'b0), .load_clear, .start, .stop, .prog_load,
    .vec_phase, .bus_valid, .bus_buffer, .bus_data, .load_error (), .ch_enable, .ch_ready, .ch_ready_first,
    .ch_eoc, .ch_pattern, .ch_repeat, .stream_advance (), .stream_shift (), .stream_first (),
    .vec_play (), .drive (), .expect_bits (), .mask_bits (), .running (), .busy (),
    .prog_open (), .cur_played (), .cur_vector (), .underrun_count (), .vector_count (),
    .bist_bus, .bist_busy, .bist_fail ()
  );

  assign mutant.u_collar.box_rdata = memory_rdata;
  assign mutant.u_collar.box_fail = memory_fail;

  // START spacing
  // A stop in a run that has played no vector can only be a host STOP, whose SPI frame comes
  // about 200 core cycles or more after the START frame and before the next one. Stop on fail
  // needs a played vector. The proof takes 16 cycles on either side.
  assign run_start = start & ~mutant.running;
  assign early_stop = stop & mutant.running & ~played;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 5'd31;
      since_early_stop <= 5'd31;
      played <= 1'b0;
    end else begin
      if (run_start) begin
        since_start <= 5'd0;
        played <= 1'b0;
      end else begin
        if (since_start != 5'd31) begin
          since_start <= since_start + 5'd1;
        end
        if (mutant.vec_play) begin
          played <= 1'b1;
        end
      end
      if (early_stop) begin
        since_early_stop <= 5'd0;
      end else if (since_early_stop != 5'd31) begin
        since_early_stop <= since_early_stop + 5'd1;
      end
    end
  end

  always_comb begin
    if (boot != 2'd2) begin
      assume (!reset_pin);
    end
    assume (~(bist_busy & mutant.running) & ~(start & bist_busy));
`ifndef FREE_START
    assume (~(early_stop & (since_start < 5'd16)));
    assume (~(run_start & (since_early_stop < 5'd16)));
`endif
  end

  // the mutated enable equals the original expression in every state that the mutant reaches
  always_comb begin
    if (rst_n) begin
      assert (mutant.slot_fill == (mutant.data_valid & mutant.data_preload));
      cover (mutant.data_valid & mutant.data_preload);
      cover (run_start & played & (since_start < 5'd31));
      cover (run_start & (since_early_stop < 5'd31));
    end
  end
endmodule
