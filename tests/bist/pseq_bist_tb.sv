`timescale 1ns/1ps

// Outputs are read only at SPI edges, so the netlist's extracted delays do not upset the bench.
module pseq_bist_tb;

  // ld_clk runs 0.2% slower than clk, so that its edges drift through every phase of clk
  localparam real LOAD_RATIO = 1.002;
  localparam realtime LOAD_OFFSET = 3.1;
  localparam realtime SPI_HALF = 20.0;

  // buffer depth from the die's defines, the standard die's unless given
`ifdef PSEQ_BUFFER_ADDR_BITS
  localparam int BUFFER_WORDS = 2 ** `PSEQ_BUFFER_ADDR_BITS;
`else
  localparam int BUFFER_WORDS = 1024;
`endif

  // March C- takes ten operations a word
  localparam int BIST_CYCLES = 10 * BUFFER_WORDS + 60;
  localparam int BIST_TIMEOUT_CYCLES = 4 * BIST_CYCLES;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] BIST_RESULT = 8'h10;
  localparam logic [7:0] BIST_CONTROL = 8'h11;
  localparam int BIST_START = 4;
  localparam int MACROS = 10;
  localparam logic [9:0] ALL_PASS = '1;

  // a stuck-at-0 cell in the vector SRAM's upper quarter, above word 1,023 on a 2048-word macro
  localparam int ARRAY_MACRO = 8;
  localparam int ARRAY_WORD = BUFFER_WORDS * 3 / 4 + 5;
  localparam int ARRAY_BIT = 37;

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

  realtime period = 10.0;
  realtime load_period;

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

  pseq_bist_plant plant ();

  // clk period from +period_ns, 10 ns unless given, read before either clock starts
  initial begin
    clk = 1'b0;
    ld_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period) && !(period >= 4.0 && period <= 50.0)) begin
      $fatal(1, "+period_ns=%0.3f is outside 4 to 50 ns", period);
    end
    load_period = period * LOAD_RATIO;
    fork
      forever #(period / 2) clk = ~clk;
      begin
        #(LOAD_OFFSET);
        forever #(load_period / 2) ld_clk = ~ld_clk;
      end
    join_none
  end

  // spi mode 0, MSB first: MOSI changes 5 ns after a rising edge, MISO is read just before one
  task automatic spi_frame(input logic [55:0] bits, input int length, output logic [55:0] bits_in);
    bits_in = '0;
    #200.0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[55];
    #25.0;
    for (int k = 0; k < length; k++) begin
      bits_in[55 - k] = spi_miso;
      spi_sclk = 1'b1;
      if (k == length - 1) begin
        break;
      end
      #5.0;
      spi_mosi = bits[54 - k];
      #(SPI_HALF - 5.0);
      spi_sclk = 1'b0;
      #(SPI_HALF);
    end
    #15.0;
    spi_cs_n = 1'b1;
    #(SPI_HALF - 15.0);
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [55:0] bits_in;
    spi_frame({8'h02, address, data, 8'h00}, 48, bits_in);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] bits_in;
    spi_frame({8'h03, address, 8'h00, 32'h0}, 56, bits_in);
    data = bits_in[31:0];
  endtask

  function automatic string macro_name(int index);
    if (index < 8) begin
      return $sformatf("channel %0d SRAM", index);
    end
    return index == 8 ? "vector SRAM" : "fail-log SRAM";
  endfunction

  // one BIST run, with a fault planted in one macro or in none (index -1), by the controller's
  // inject or in the macro's cell array
  task automatic run_bist(input int run, input int planted, input bit in_array, output bit passed);
    logic [31:0] result;
    logic [9:0] expected;
    realtime started;
    string where;
    int index;

    // +plant_index plants in another macro than the one expected to fail, for the bench's own test
    index = planted;
    if (planted >= 0 && $value$plusargs("plant_index=%d", index)) begin
      $display("bist run %0d: fault planted in macro %0d in place of %0d", run, index, planted);
    end
    write_register(BIST_CONTROL, planted < 0 || in_array ? 32'h0 : 32'h10 | index);
    where = planted < 0 ? "no macro" : macro_name(planted);
    if (in_array) begin
      plant.address = ARRAY_WORD;
      plant.bit_index = ARRAY_BIT;
      plant.value = 1'b0;
      plant.index = index;
      where = $sformatf("%s, word %0d bit %0d stuck at 0", where, ARRAY_WORD, ARRAY_BIT);
    end
    write_register(CONTROL, 32'(1) << BIST_START);
    started = $realtime;
    $display("bist run %0d: started at %0.3f ns", run, started);
    read_register(BIST_RESULT, result);
    if (result[17] !== 1'b1) begin
      $display("bist run %0d: BIST_RESULT %h just after BIST_START, not running", run, result);
    end
    #(BIST_CYCLES * period);
    do begin
      read_register(BIST_RESULT, result);
      if (result[16] === 1'b1 && result[17] === 1'b0) begin
        break;
      end
      #2000.0;
    end while ($realtime - started < BIST_TIMEOUT_CYCLES * period);

    plant.index = -1;

    expected = planted < 0 ? ALL_PASS : ALL_PASS & ~(10'b1 << planted);
    passed = !$isunknown(result) && result[16] && !result[17] && result[9:0] == expected;
    $display("bist run %0d: fault planted in %s, BIST_RESULT %h after %0.1f us, pass flags %03h, expected %03h: %s",
             run, where, result, ($realtime - started) / 1000.0, result[9:0], expected, passed ? "pass" : "FAIL");
    for (int m = 0; m < MACROS; m++) begin
      if (planted == m && result[m] === 1'b0) begin
        $display("bist run %0d: %s reports the planted fault", run, macro_name(m));
      end
    end
  endtask

  initial begin
    int failures;
    int plants [4];
    bit in_array [4];
    bit passed;

    test_mode = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    ch_compare = '0;
    par_compare = '0;

    // a rising edge of spi_cs_n clears the SPI frame logic from any start state
    spi_cs_n = 1'b0;
    #0.5;
    spi_cs_n = 1'b1;

    // reset with both clocks running, released 3 ns after a clk edge
    #200.0;
    @(posedge clk);
    #3.0;
    rst_n = 1'b1;
    $display("clocks: clk %0.3f ns, ld_clk %0.3f ns, second rising edges at %0.3f and %0.3f ns, reset released at %0.3f ns",
             period, load_period, 1.5 * period, LOAD_OFFSET + 1.5 * load_period, $realtime);
    repeat (100) @(posedge clk);

    // the planted cell must lie in the macro as the netlist has it
    if (plant.words(ARRAY_MACRO) != BUFFER_WORDS || ARRAY_BIT >= plant.bits(ARRAY_MACRO)) begin
      $fatal(1, "the netlist's %s has %0d words of %0d bits, the bench plants word %0d bit %0d of %0d words",
             macro_name(ARRAY_MACRO), plant.words(ARRAY_MACRO), plant.bits(ARRAY_MACRO), ARRAY_WORD,
             ARRAY_BIT, BUFFER_WORDS);
    end

    // none, a buffer macro and the 512x32 macro by inject, then a cell of the vector SRAM
    plants = '{-1, 3, 9, ARRAY_MACRO};
    in_array = '{0, 0, 0, 1};
    failures = 0;
    foreach (plants[run]) begin
      run_bist(run, plants[run], in_array[run], passed);
      failures += !passed;
    end

    $display("%0d passed, %0d failed", $size(plants) - failures, failures);
    if (failures == 0) begin
      $display("BIST PASS");
      $finish;
    end else begin
      $display("BIST FAIL");
      $fatal(1, "%0d BIST runs fail", failures);
    end
  end

endmodule
