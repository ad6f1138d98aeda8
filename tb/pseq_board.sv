`timescale 1ns/1ps
module pseq_board (
  output logic clk,
  output logic ld_clk,
  output logic rst_n
);

  realtime clk_period = 10.0;
  realtime ld_clk_period = 10.0;
  // latest change of pass_fail and busy after their clk edge at the grade that the period
  // gives, from *Vostok-PSEQ Interface*, section Timing
  realtime status_pin_delay = 7.4;
  realtime ld_clk_delay = 3.3;
  bit ld_clk_running = 1;

  // free-running count of clk rising edges, the board's 50 MHz reference rising at the even ones
  longint unsigned clk_edges = 0;

  // ld_clk_ns runs the load clock at another period, such as the shortest that the interface allows
  initial begin
    real period;
    real ld_period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
      ld_clk_period = period;
    end
    if (clk_period > 7.92 && clk_period < 8.08) begin
      status_pin_delay = 5.4;
    end else if (clk_period < 9.9 || clk_period > 10.1) begin
      $error("no speed grade runs clk at %0.2f ns", clk_period);
    end
    if ($value$plusargs("ld_clk_ns=%f", ld_period)) begin
      ld_clk_period = ld_period;
      if (ld_period < 0.97 * clk_period || ld_period > 1.03 * clk_period) begin
        $error("ld_clk_ns=%0.2f is not within 3%% of the clk period %0.2f ns", ld_period, clk_period);
      end
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  realtime last_edge = 0.0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    last_edge = $realtime;
  end

  // the forwarded load clock has its own phase and may run a little off the core clock
  initial begin
    ld_clk = 1'b0;
    #(ld_clk_delay);
    forever begin
      #(ld_clk_period / 2.0);
      if (ld_clk_running) begin
        ld_clk = ~ld_clk;
      end
    end
  end

  // the reset falls just after time 0, so that its falling edge is seen from any start state
  initial begin
    rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
  end

  task automatic assert_reset();
    rst_n = 1'b0;
  endtask

  // Release on a clk edge of the given parity of the board reference, offset ns after it,
  // so that the next rising edge is the chip's edge 0.
  task automatic release_reset(int parity, realtime offset);
    do begin
      @(posedge clk);
    end while (clk_edges % 2 != parity);
    #(offset);
    rst_n = 1'b1;
  endtask

  // A reset of the given length asserted 2 ns to 6 ns after a clk edge some cycles on, so that
  // its release falls in the window the pin allows.
  task automatic reset_pulse(int cycles_later, realtime length);
    repeat (cycles_later + 1) begin
      @(posedge clk);
    end
    #(2.0 + $urandom_range(0, 40) / 10.0);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // release 2 ns to 6 ns after a clk edge, now if the phase allows
  task automatic release_in_window();
    realtime phase;
    phase = $realtime - last_edge;
    if (phase < 2.0 || phase > 6.0) begin
      @(posedge clk);
      #(2.0 + $urandom_range(0, 40) / 10.0);
    end
    rst_n = 1'b1;
  endtask

endmodule
