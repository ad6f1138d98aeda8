`timescale 1ns/1ps
module pseq_spi_master (
  input  logic test_clock,
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;

  realtime half_period = 20.0;
  realtime select_setup = 25.0;
  realtime output_delay = 5.0;
  realtime deselect_delay = 15.0;
  realtime deselect_time = 200.0;
  realtime last_deselect = 0.0;
  realtime last_select = 0.0;
  bit random_phase = 1;
  int unsigned frames = 0;

  // Frames are queued and shifted by one process, so that callers stay small.
  typedef struct {
    logic [55:0] bits;
    int length;
    bit keep_selected;
    bit deselect_only;
  } request_t;

  request_t requests [$];
  logic [55:0] answers [$];
  int unsigned requested = 0;
  int unsigned completed = 0;

  // a rising edge of spi_cs_n just after time 0 resets the frame logic from any start state
  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    #0.5;
    spi_cs_n = 1'b1;
  end

  // Mode 0, MSB first. MOSI and spi_cs_n change a few ns after a rising edge, and MISO is
  // sampled just before each rising edge, which is the value launched at the edge before.
  initial begin
    forever begin
      request_t request;
      logic [55:0] bits_in;
      realtime waited;
      wait (requests.size() != 0);
      request = requests.pop_front();
      bits_in = '0;
      if (!request.deselect_only) begin
        waited = $realtime - last_deselect;
        if (waited < deselect_time) begin
          #(deselect_time - waited);
        end
        if (random_phase) begin
          #($urandom_range(0, 9990) / 1000.0);
        end
        spi_cs_n = 1'b0;
        last_select = $realtime;
        spi_mosi = request.bits[55];
        #(select_setup);
        for (int k = 0; k < request.length; k++) begin
          bits_in[55 - k] = spi_miso;
          spi_sclk = 1'b1;
          if (k == request.length - 1) begin
            break;
          end
          #(output_delay);
          spi_mosi = request.bits[54 - k];
          #(half_period - output_delay);
          spi_sclk = 1'b0;
          #(half_period);
        end
        frames++;
      end
      if (!request.keep_selected) begin
        #(deselect_delay);
        spi_cs_n = 1'b1;
        last_deselect = $realtime;
        #(half_period - deselect_delay);
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
      end
      answers.push_back(bits_in);
      completed++;
    end
  end

  task automatic transfer(input logic [55:0] bits, input int length, input bit keep_selected,
                          input bit deselect_only, output logic [55:0] bits_in);
    int unsigned ticket;
    requests.push_back('{bits, length, keep_selected, deselect_only});
    requested++;
    ticket = requested;
    wait (completed >= ticket);
    bits_in = answers.pop_front();
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data,
                       input bit keep_selected = 0);
    logic [55:0] bits_in;
    transfer({COMMAND_WRITE, address, data, 8'h00}, 48, keep_selected, 0, bits_in);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] bits_in;
    transfer({COMMAND_READ, address, 8'h00, 32'h0}, 56, 0, 0, bits_in);
    data = bits_in[31:0];
  endtask

  // ends a frame left selected
  task automatic deselect();
    logic [55:0] bits_in;
    transfer('0, 0, 0, 1, bits_in);
  endtask

  // In test mode the frame logic runs on the core clock and leaves reset with rst_n, so frame
  // bit 0 is the first test_clock edge after the call. MOSI changes 5 ns after each edge.
  task automatic read_on_test_clock(input logic [7:0] address, output logic [55:0] bits_in);
    logic [55:0] bits;
    bits = {COMMAND_READ, address, 8'h00, 32'h0};
    bits_in = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[55];
    for (int k = 0; k < 56; k++) begin
      bits_in[55 - k] = spi_miso;
      @(posedge test_clock);
      #5;
      if (k < 55) begin
        spi_mosi = bits[54 - k];
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_deselect = $realtime;
  endtask

  // Frames on a spi_sclk that keeps running while spi_cs_n is high. spi_cs_n falls and spi_mosi
  // changes select_lag after rising edges, and spi_cs_n rises the given lag after the last one.
  realtime select_lag = 16.0;
  bit free_clock = 0;
  bit free_clock_running = 0;
  realtime free_stretch = 0.0;

  task automatic start_free_clock();
    free_clock = 1;
    free_clock_running = 1;
    fork
      begin
        while (free_clock) begin
          spi_sclk = 1'b1;
          #(half_period);
          spi_sclk = 1'b0;
          #(half_period + free_stretch);
          free_stretch = 0.0;
        end
        free_clock_running = 0;
      end
    join_none
  endtask

  task automatic stop_free_clock();
    free_clock = 0;
    wait (!free_clock_running);
  endtask

  // lengthens one low phase after the next rising edge, which moves every later edge
  task automatic shift_free_clock(realtime delay);
    @(posedge spi_sclk);
    free_stretch = delay;
  endtask

  task automatic free_frame(input logic [55:0] bits, input int length, input realtime rise_lag,
                            output logic [55:0] bits_in);
    bits_in = '0;
    do begin
      @(posedge spi_sclk);
    end while ($realtime + select_lag - last_deselect < deselect_time);
    #(select_lag);
    spi_cs_n = 1'b0;
    last_select = $realtime;
    spi_mosi = bits[55];
    for (int k = 0; k < length; k++) begin
      @(negedge spi_sclk);
      bits_in[55 - k] = spi_miso;
      @(posedge spi_sclk);
      if (k == length - 1) begin
        #(rise_lag);
      end else begin
        #(select_lag);
        spi_mosi = bits[54 - k];
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_deselect = $realtime;
    frames++;
  endtask

  task automatic free_write(input logic [7:0] address, input logic [31:0] data, input realtime rise_lag);
    logic [55:0] bits_in;
    free_frame({COMMAND_WRITE, address, data, 8'h00}, 48, rise_lag, bits_in);
  endtask

  task automatic free_read(input logic [7:0] address, output logic [31:0] data);
    logic [55:0] bits_in;
    free_frame({COMMAND_READ, address, 8'h00, 32'h0}, 56, select_lag, bits_in);
    data = bits_in[31:0];
  endtask

  // A write frame shifted a few bits at a time, with spi_sclk low and spi_cs_n low between the
  // calls. finish_frame gives one more rising edge and raises spi_cs_n the given lag after it.
  logic [55:0] held_bits = '0;
  int held_count = 0;

  task automatic open_frame(input logic [7:0] address, input logic [31:0] data);
    realtime waited;
    waited = $realtime - last_deselect;
    if (waited < deselect_time) begin
      #(deselect_time - waited);
    end
    held_bits = {COMMAND_WRITE, address, data, 8'h00};
    held_count = 0;
    spi_cs_n = 1'b0;
    last_select = $realtime;
    spi_mosi = held_bits[55];
    #(select_setup);
  endtask

  task automatic clock_bits(input int count);
    repeat (count) begin
      spi_sclk = 1'b1;
      held_count++;
      #(output_delay);
      spi_mosi = held_count < 56 ? held_bits[55 - held_count] : 1'b0;
      #(half_period - output_delay);
      spi_sclk = 1'b0;
      #(half_period);
    end
  endtask

  task automatic finish_frame(input realtime rise_lag);
    spi_sclk = 1'b1;
    held_count++;
    #(rise_lag);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_deselect = $realtime;
    frames++;
    #(half_period - rise_lag);
    spi_sclk = 1'b0;
  endtask

  // a frame that spi_cs_n ends after the given number of bits
  task automatic cut_frame(input logic [7:0] command, input logic [7:0] address,
                           input logic [31:0] data, input int bits);
    logic [55:0] bits_in;
    transfer({command, address, data, 8'h00}, bits, 0, 0, bits_in);
  endtask

endmodule
