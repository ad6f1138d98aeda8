module pseq_clkrst (
  input  logic clk,
  input  logic ld_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic load_reset_cmd,
  input  logic bist_hold,
  input  logic vec_play,
  output logic core_rst_n,
  output logic load_clear,
  output logic ld_clk_g,
  output logic status_clk,
  output logic ld_rst_n,
  output logic spi_clk_g,
  output logic spi_rst_n,
  output logic vec_clk,
  output logic vec_clk_mid,
  output logic vec_phase
);

  logic       core_rst_sync_n;
  logic       ld_rst_src_n;
  logic       ld_rst_src_muxed_n;
  logic       ld_rst_sync_n;
  logic [4:0] clear_count;
  logic       clear_next;
  logic       vec_play_current;
  logic       vec_clk_enable;
  logic       vec_clk_mid_enable;
  logic       spi_frame_rst_n;
  logic       spi_clk_muxed;

  // test clock muxes
  pseq_clock_mux u_ld_clk_mux (
    .clk_func    (ld_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (ld_clk_g)
  );

  // The status flops' clock, clk in both modes: the layout feeds the functional input from the
  // clock pad ahead of the tree, for the status pins' budget, and the test input from the tree,
  // so that in scan test the status pins keep the tester's hold window.
  pseq_clock_mux u_status_clk_mux (
    .clk_func    (clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (status_clk)
  );

  pseq_clock_mux u_spi_clk_mux (
    .clk_func    (spi_sclk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (spi_clk_muxed)
  );

  // spi frame clock gate
  // spi_sclk may run while spi_cs_n is high, and an edge then would change the frame's write flag
  // before the core takes the write, so the gate stops the clock between frames.
  pseq_clock_gate u_spi_clk_gate (
    .clk         (spi_clk_muxed),
    .enable      (~spi_cs_n),
    .test_enable (test_mode),
    .gated_clk   (spi_clk_g)
  );

  // core reset
  pseq_reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_sync_n)
  );

  pseq_reset_mux u_core_rst_mux (
    .rst_func_n  (core_rst_sync_n),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (core_rst_n)
  );

  // load-port reset pulse
  assign clear_next = load_reset_cmd | bist_hold | (clear_count != 5'd0);

  // the load clock domain reset comes from a flop of its own rather than from gates on
  // core_rst_n and load_clear, so that it cannot glitch
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_count <= '0;
      load_clear <= 1'b0;
      ld_rst_src_n <= 1'b0;
    end else begin
      if (load_reset_cmd) begin
        clear_count <= 5'd31;
      end else if (clear_count != 5'd0) begin
        clear_count <= clear_count - 5'd1;
      end
      load_clear <= clear_next;
      ld_rst_src_n <= ~clear_next;
    end
  end

  // load clock domain reset
  // in test mode ld_rst_src_n is a chain flop carrying shift data, so the synchronizer
  // takes rst_n instead, or every shifted zero would clear it
  pseq_reset_mux u_ld_rst_src_mux (
    .rst_func_n  (ld_rst_src_n),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (ld_rst_src_muxed_n)
  );

  pseq_reset_sync u_ld_rst_sync (
    .clk        (ld_clk_g),
    .rst_n      (ld_rst_src_muxed_n),
    .rst_n_sync (ld_rst_sync_n)
  );

  pseq_reset_mux u_ld_rst_mux (
    .rst_func_n  (ld_rst_sync_n),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (ld_rst_n)
  );

  // spi frame reset
  assign spi_frame_rst_n = ~spi_cs_n;

  pseq_reset_mux u_spi_rst_mux (
    .rst_func_n  (spi_frame_rst_n),
    .rst_test_n  (rst_n),
    .select_test (test_mode),
    .rst_out_n   (spi_rst_n)
  );

  // vec_phase resets to 1 and first falls at edge 2, the first edge after the synchronizer
  // releases core_rst_n. Counting from the first edge that samples rst_n high, every vector
  // then starts on an even edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      vec_phase <= 1'b1;
      vec_play_current <= 1'b0;
    end else begin
      vec_phase <= ~vec_phase;
      if (vec_phase) begin
        vec_play_current <= vec_play;
      end
    end
  end

  // vector clock gates
  // both gates also pass the clock while the core is in reset, so that the pad flops behind
  // them take their reset on a clock edge as well; a reset that is low from power-up has no
  // falling edge, and their clocks would otherwise not run before the first vector
  assign vec_clk_enable = (vec_phase & vec_play) | ~core_rst_n;
  assign vec_clk_mid_enable = (~vec_phase & vec_play_current) | ~core_rst_n;

  pseq_clock_gate u_vec_clk_gate (
    .clk         (clk),
    .enable      (vec_clk_enable),
    .test_enable (test_mode),
    .gated_clk   (vec_clk)
  );

  pseq_clock_gate u_vec_clk_mid_gate (
    .clk         (clk),
    .enable      (vec_clk_mid_enable),
    .test_enable (test_mode),
    .gated_clk   (vec_clk_mid)
  );

endmodule
