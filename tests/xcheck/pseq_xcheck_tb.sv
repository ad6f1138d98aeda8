`timescale 1ns/1ps
module pseq_xcheck_tb;

  localparam realtime CLK_PERIOD = 10.0;
  localparam realtime LD_CLK_PERIOD = 10.0;
  localparam realtime SPI_PERIOD = 40.0;
  localparam realtime SPI_DATA_DELAY = 6.0;
  localparam realtime RESET_LOW = 100.0;
  localparam realtime RESET_HELD = 45.0;
  localparam realtime TIME_LIMIT = 5000.0;
  localparam int INIT_FRAME_CYCLES = 18;
  localparam int INIT_FRAME_LATEST = 16;
  localparam int MESSAGE_LIMIT = 10;
  // the die's ID from its defines, the standard die's unless given
`ifdef PSEQ_ID_VALUE
  localparam logic [31:0] ID_VALUE = 32'(`PSEQ_ID_VALUE);
`else
  localparam logic [31:0] ID_VALUE = 32'h5053_4551;
`endif
  localparam logic [7:0] COMMAND_READ = 8'h03;
  localparam logic [7:0] ADDRESS_ID = 8'h00;

  // chip pins
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic ld_clk;
  logic ld_valid;
  logic [15:0] ld_data;
  wire ld_credit;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire [7:0] ch_drive;
  logic [7:0] ch_compare;
  wire [7:0] par_drive;
  logic [7:0] par_compare;
  wire pass_fail;
  wire busy;

  pseq_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .ld_clk      (ld_clk),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_credit   (ld_credit),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .ch_drive    (ch_drive),
    .ch_compare  (ch_compare),
    .par_drive   (par_drive),
    .par_compare (par_compare),
    .pass_fail   (pass_fail),
    .busy        (busy)
  );

  // pins that control something outside the chip
  wire [19:0] control_pins = {ch_drive, par_drive, ld_credit, spi_miso, pass_fail, busy};

  int errors;
  int messages;
  bit in_reset;
  bit known_window;
  bit frame_active;
  realtime last_ld_edge;

  function automatic void fail(string text);
    errors++;
    if (messages < MESSAGE_LIMIT) begin
      $error("[%0t] %s", $realtime, text);
    end else if (messages == MESSAGE_LIMIT) begin
      $display("[%0t] further failures are counted but not printed", $realtime);
    end
    messages++;
  endfunction

  function automatic string pin_name(int i);
    case (i)
      0: return "busy";
      1: return "pass_fail";
      2: return "spi_miso";
      3: return "ld_credit";
      default: begin
        if (i < 12) begin
          return $sformatf("par_drive[%0d]", i - 4);
        end
        return $sformatf("ch_drive[%0d]", i - 12);
      end
    endcase
  endfunction

  // names and levels of the selected control pins
  function automatic string pin_list(logic [19:0] selected);
    string text;
    text = "";
    for (int i = 19; i >= 0; i--) begin
      if (selected[i]) begin
        text = {text, $sformatf(" %s=%b", pin_name(i), control_pins[i])};
      end
    end
    return text;
  endfunction

  function automatic logic [19:0] unknown_pins();
    logic [19:0] pins;
    for (int i = 0; i < 20; i++) begin
      pins[i] = $isunknown(control_pins[i]);
    end
    return pins;
  endfunction

  function automatic logic [19:0] pins_not_low();
    logic [19:0] pins;
    for (int i = 0; i < 20; i++) begin
      pins[i] = control_pins[i] !== 1'b0;
    end
    return pins;
  endfunction

  // board clocks
  realtime ld_phase;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ld_clk = 1'b0;
    ld_phase = $urandom_range(0, 9999) / 1000.0;
    #(ld_phase);
    forever #(LD_CLK_PERIOD / 2) ld_clk = ~ld_clk;
  end

  // quiet inputs
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    ld_valid = 1'b0;
    ld_data = '0;
    ch_compare = '0;
    par_compare = '0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
  end

  // every control pin known once the reset has been held for four cycles of both clocks, and
  // to the end of the run. A pin is reported when it turns unknown, not again while it stays so.
  logic [19:0] unknown_now;
  logic [19:0] unknown_reported;

  always @(control_pins or known_window) begin
    unknown_now = unknown_pins();
    if (known_window && (unknown_now & ~unknown_reported) != '0) begin
      fail($sformatf("unknown control output:%s%s", pin_list(unknown_now),
                     frame_active ? " (during the SPI read)" : ""));
    end
    unknown_reported = known_window ? unknown_now : '0;
  end

  // every control pin low while the chip reset is held
  always @(control_pins or in_reset or known_window) begin
    if (in_reset && known_window && control_pins !== '0) begin
      fail($sformatf("control pins not low in reset:%s", pin_list(pins_not_low())));
    end
  end

  // no run is started, so no vector is played and nothing is compared
  always @(ch_drive or par_drive or pass_fail or busy or known_window) begin
    if (known_window && !$isunknown({ch_drive, par_drive, pass_fail, busy})) begin
      if (ch_drive != '0 || par_drive != '0) begin
        fail($sformatf("drive pins not low: ch_drive=%b par_drive=%b", ch_drive, par_drive));
      end
      if (pass_fail !== 1'b0) begin
        fail("pass_fail high without a compare");
      end
      if (busy !== 1'b0) begin
        fail("busy high without a played vector");
      end
    end
  end

  // spi_miso is low while spi_cs_n is high
  always @(spi_miso or spi_cs_n or known_window) begin
    if (known_window && spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso=%b with spi_cs_n high", spi_miso));
    end
  end

  // ld_credit: one initialization frame (six ones, 18 ld_clk cycles) after the load side
  // leaves reset, launched only at ld_clk edges, low otherwise
  int frame_count;
  int high_cycles;
  int wait_cycles;

  always @(posedge ld_clk) begin
    last_ld_edge = $realtime;
    if (known_window && !in_reset) begin
      if (ld_credit === 1'b1) begin
        high_cycles++;
      end else if (frame_count == 0) begin
        wait_cycles++;
        if (wait_cycles == INIT_FRAME_LATEST + 1) begin
          fail($sformatf("no initialization frame within %0d ld_clk cycles of the reset release",
                         INIT_FRAME_LATEST));
        end
      end
    end
  end

  always @(ld_credit) begin
    if (known_window && !$isunknown(ld_credit)) begin
      if ($realtime != last_ld_edge) begin
        fail("ld_credit changed between ld_clk edges");
      end
      if (ld_credit === 1'b1) begin
        frame_count++;
        high_cycles = 0;
        if (frame_count > 1) begin
          fail("a second frame on ld_credit without credits to return");
        end
      end else if (frame_count > 0 && high_cycles != INIT_FRAME_CYCLES) begin
        fail($sformatf("initialization frame high for %0d ld_clk cycles, not %0d", high_cycles,
                       INIT_FRAME_CYCLES));
      end
    end
  end

  // spi read, mode 0: the master changes spi_mosi after a rising edge and samples spi_miso at
  // the next rising edge, which is the bit launched at the edge before
  task automatic spi_read(input logic [7:0] address, output logic [55:0] bits_in);
    logic [55:0] bits_out;
    bits_out = {COMMAND_READ, address, 8'h00, 32'h0};
    bits_in = '0;
    frame_active = 1'b1;
    spi_mosi = bits_out[55];
    spi_cs_n = 1'b0;
    #(SPI_PERIOD);

    for (int k = 0; k < 56; k++) begin
      bits_in[55 - k] = spi_miso;
      spi_sclk = 1'b1;
      #(SPI_DATA_DELAY);
      if (k < 55) begin
        spi_mosi = bits_out[54 - k];
      end else begin
        spi_mosi = 1'b0;
      end
      #(SPI_PERIOD / 2 - SPI_DATA_DELAY);
      spi_sclk = 1'b0;
      #(SPI_PERIOD / 2);
    end

    #(SPI_DATA_DELAY);
    spi_cs_n = 1'b1;
    frame_active = 1'b0;
  endtask

  // reset and read
  logic [55:0] read_bits;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    rst_n = 1'bx;
    spi_cs_n = 1'bx;
    $display("[%0t] ld_clk phase %0.3f ns", $realtime, ld_phase);

    // the board holds rst_n low from power-up and a pull-up takes spi_cs_n high
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    in_reset = 1'b1;
    #(RESET_HELD);
    known_window = 1'b1;
    #(RESET_LOW - RESET_HELD);

    // release 2 ns to 6 ns after a clk edge
    @(posedge clk);
    #(2.0 + $urandom_range(0, 4000) / 1000.0);
    rst_n = 1'b1;
    in_reset = 1'b0;
    $display("[%0t] rst_n released", $realtime);

    // read ID after the init frame and its quiet window, at a random phase to clk
    #(400.0 + $urandom_range(0, 9999) / 1000.0);
    $display("[%0t] SPI read of ID", $realtime);
    spi_read(ADDRESS_ID, read_bits);
    if ($isunknown(read_bits)) begin
      fail($sformatf("unknown bits in the read frame: %b", read_bits));
    end
    if (read_bits[55:32] !== '0) begin
      fail($sformatf("spi_miso not low in command, address and dummy byte: %b", read_bits[55:32]));
    end
    if (read_bits[31:0] !== ID_VALUE) begin
      fail($sformatf("ID read as %h, expected %h", read_bits[31:0], ID_VALUE));
    end else begin
      $display("[%0t] ID read as %h", $realtime, read_bits[31:0]);
    end

    #(300.0);
    if ($isunknown(control_pins)) begin
      fail($sformatf("control outputs still unknown at the end:%s", pin_list(unknown_pins())));
    end
    if (frame_count != 1) begin
      fail($sformatf("%0d frames on ld_credit, expected one initialization frame", frame_count));
    end

    if (errors == 0) begin
      $display("XCHECK PASS: control outputs known and at their reset values, ID %h", ID_VALUE);
      $finish;
    end else begin
      $display("XCHECK FAIL: %0d failures", errors);
      $fatal(1, "reset check failed");
    end
  end

  initial begin
    #(TIME_LIMIT);
    $display("XCHECK FAIL: time limit of %0.0f ns reached", TIME_LIMIT);
    $fatal(1, "reset check did not finish");
  end

endmodule
