`timescale 1ns/1ps

module pseq_scan_tb;

  localparam int CHAIN_COUNT = 16;
  localparam int MARGIN = 64;
  localparam realtime PERIOD = 50.0;
  localparam realtime SETTLE = 8.0;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic ld_clk;
  logic ld_valid;
  logic [15:0] ld_data;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic [7:0] ch_compare;
  logic [7:0] par_compare;
  wire [7:0] ch_drive;
  wire [7:0] par_drive;
  wire ld_credit;
  wire spi_miso;
  wire pass_fail;
  wire busy;

  pseq_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ld_clk(ld_clk),
    .ld_valid(ld_valid),
    .ld_data(ld_data),
    .ld_credit(ld_credit),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .ch_compare(ch_compare),
    .ch_drive(ch_drive),
    .par_compare(par_compare),
    .par_drive(par_drive),
    .pass_fail(pass_fail),
    .busy(busy)
  );

  pseq_scan_chains chains ();

  // stimulus and response per chain, one bit per shift cycle
  bit sent [CHAIN_COUNT][$];
  logic seen [CHAIN_COUNT][$];

  function automatic logic [31:0] next_random(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    int shift_cycles;
    int failures;
    int longest;
    logic [31:0] random [CHAIN_COUNT];
    logic [15:0] scan_in;
    logic [15:0] scan_out;

    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    ld_clk = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    ch_compare = '0;
    par_compare = '0;

    longest = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      if (chains.length(c) > longest) begin
        longest = chains.length(c);
      end
      random[c] = 32'h9e3779b9 ^ (32'h01000193 * (c + 1));
    end
    shift_cycles = longest + MARGIN;

    // reset with the clock running, then release between edges
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // shift: new bits at each falling edge, and outputs read where the shift mode's output
    // budget has them settled, 8 ns before the next rising edge, after the next bits are set
    fork
      for (int t = 0; t < shift_cycles; t++) begin
        for (int c = 0; c < CHAIN_COUNT; c++) begin
          random[c] = next_random(random[c]);
          scan_in[c] = random[c][16];
          sent[c].push_back(random[c][16]);
        end
        ch_compare = scan_in[7:0];
        par_compare = scan_in[15:8];
        @(posedge clk);
        @(negedge clk);
      end
      for (int t = 0; t < shift_cycles; t++) begin
        @(posedge clk);
        #(PERIOD - SETTLE);
        scan_out = {par_drive, ch_drive};
        for (int c = 0; c < CHAIN_COUNT; c++) begin
          seen[c].push_back(scan_out[c]);
        end
      end
    join

    failures = 0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      int length;
      int measured;
      int errors;
      int state_errors;
      int unknown;
      int first_wrong;

      // the output must repeat the input exactly a chain length later
      length = chains.length(c);
      errors = 0;
      unknown = 0;
      for (int t = length - 1; t < shift_cycles; t++) begin
        if ($isunknown(seen[c][t])) begin
          unknown++;
        end else if (seen[c][t] !== sent[c][t - length + 1]) begin
          errors++;
        end
      end

      // the delay actually seen, for the report
      measured = 0;
      for (int delay = 1; delay <= shift_cycles - MARGIN / 2; delay++) begin
        bit match;
        match = 1'b1;
        for (int t = delay - 1; t < shift_cycles; t++) begin
          if (seen[c][t] !== sent[c][t - delay + 1]) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          measured = delay;
          break;
        end
      end

      // every flop holds the bit that its position in the description gives
      state_errors = 0;
      first_wrong = -1;
      for (int position = 0; position < length; position++) begin
        if (chains.state[c][position] !== sent[c][shift_cycles - 1 - position]) begin
          state_errors++;
          if (first_wrong < 0) begin
            first_wrong = position;
          end
        end
      end

      if (errors == 0 && unknown == 0 && state_errors == 0 && measured == length) begin
        $display("chain %2d: length %0d, measured %0d, %0d lock-up latches, %0d bits and %0d flop states match: pass",
                 c, length, measured, chains.latches(c), shift_cycles - length + 1, length);
      end else begin
        $display("chain %2d: length %0d, measured %0d, %0d output mismatches, %0d unknown outputs, %0d flop states wrong (first at position %0d): FAIL",
                 c, length, measured, errors, unknown, state_errors, first_wrong);
        failures++;
      end
    end

    $display("%0d passed, %0d failed", CHAIN_COUNT - failures, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(1, "%0d scan chains fail", failures);
    end
  end

endmodule
