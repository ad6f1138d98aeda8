module proof (
  input  logic clk,
  input  logic reset_pin,
  input  logic test_mode,
  input  logic flop_load,
  input  logic flop_d,
  input  logic scan_enable
);
  logic [1:0] boot = 2'd0;
  logic       rst_n;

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

  always_comb begin
    if (boot != 2'd2) begin
      assume (!reset_pin);
    end
  end

`ifdef OPTION
  pseq_spare_cluster_option golden (
    .clk, .test_mode, .rst_n, .flop_load, .flop_d, .flop_q ()
  );

  pseq_spare_cluster_option_mutant mutant (
    .clk, .test_mode, .rst_n, .flop_load, .flop_d, .flop_q ()
  );
`else
  pseq_spare_cluster_held golden (
    .clk, .test_mode, .rst_n, .flop_load, .flop_d, .flop_q ()
  );

  pseq_spare_cluster_held_mutant mutant (
    .clk, .test_mode, .rst_n, .flop_load, .flop_d, .flop_q ()
  );
`endif

`ifdef SCAN_FREE
  assign golden.scan_enable = scan_enable;
  assign mutant.scan_enable = scan_enable;
`endif

  // output and the flip-flop's next state
  always_comb begin
    if (boot == 2'd2) begin
      assert (golden.flop_q == mutant.flop_q);
      assert (golden.spare_flop_0.next_state == mutant.spare_flop_0.next_state);
    end
  end

  // the mutated pin differs while the flip-flop loads, and a 1 is loaded after the reset
  always_comb begin
    if (boot == 2'd2) begin
      cover (rst_n & flop_load & (golden.spare_flop_0.SCD != mutant.spare_flop_0.SCD));
      cover (golden.flop_q);
    end
  end
endmodule
