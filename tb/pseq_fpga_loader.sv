`timescale 1ns/1ps
module pseq_fpga_loader
  import pseq_model::*;
(
  input  logic        ld_clk,
  input  logic        board_rst_n,
  output logic        ld_valid,
  output logic [15:0] ld_data,
  input  logic        ld_credit
);

  localparam logic [7:0] HEADER_MARKER = 8'hA5;
  localparam int FRAME_CYCLES = 18;
  localparam int MIN_IDLE_CYCLES = 3;

  pseq_stream stream;
  pseq_chip_model model;

  bit enable = 0;
  bit trace = 0;
  bit awaiting_init = 1;
  bit armed = 0;
  int unsigned window_blocks = RING_BLOCKS;
  // the first edge at which a header may be launched after an init frame, counting the edge
  // at which ld_credit falls as edge 0
  int unsigned resume_cycles = 32;
  int space [CHANNELS] = '{default: 0};
  int unsigned sent [BUFFERS] = '{default: 0};
  int unsigned written [CHANNELS] = '{default: 0};
  int unsigned credits_returned [CHANNELS] = '{default: 0};
  int unsigned init_frames = 0;
  int unsigned frames = 0;
  int unsigned quiet_cycles = 0;
  int unsigned bursts = 0;
  int unsigned cycles = 0;
  int errors = 0;
  bit sending = 0;
  int unsigned send_limit [CHANNELS] = '{default: 32'hFFFF_FFFF};
  int next_channel = 0;
  event burst_started;
  event init_frame_seen;
  int position = -1;
  int idle_run = 0;
  logic [5:0] frame_bits = '0;
  realtime frame_start = 0.0;
  realtime init_frame_start = 0.0;

  function void error(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns: load port: %s", $realtime, text);
  endfunction

  // a reset is on its way, so send nothing and check no frame until its init frame
  function void expect_init();
    awaiting_init = 1;
    armed = 0;
    position = -1;
  endfunction

  // credit decoder

  always @(posedge ld_clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
      position = -1;
      idle_run = 0;
    end else begin
      cycles++;
      quiet_cycles++;
      if (position < 0) begin
        if (ld_credit === 1'b1) begin
          if (armed && idle_run < MIN_IDLE_CYCLES) begin
            error($sformatf("credit frame after %0d idle cycles", idle_run));
          end
          position = 0;
          frame_start = $realtime;
          frame_bits[5] = 1'b1;
        end else begin
          idle_run++;
        end
      end else begin
        position++;
        if (position % 3 == 0) begin
          frame_bits[5 - position / 3] = ld_credit;
        end else if (armed && ld_credit !== frame_bits[5 - position / 3]) begin
          error($sformatf("ld_credit changed inside a bit, %0d cycles into a frame", position));
        end
        if (position == FRAME_CYCLES - 1) begin
          decode_frame(frame_bits);
          position = -1;
          idle_run = 0;
        end
      end
    end
  end

  // start bit, buffer number MSB first, parity bit making buffer and parity odd
  function void decode_frame(logic [5:0] bits);
    logic [3:0] buffer;
    buffer = bits[4:1];
    if (bits[5] !== 1'b1 || (^bits[4:0]) !== 1'b1) begin
      if (armed) begin
        error($sformatf("credit frame %b has a bad start or parity bit", bits));
      end
      return;
    end
    frames++;
    if (trace) begin
      $display("[%0.1f ns] credit frame for buffer %0d", $realtime, buffer);
    end
    if (buffer == INIT_FRAME_BUFFER) begin
      init_frames++;
      init_frame_start = frame_start;
      for (int c = 0; c < CHANNELS; c++) begin
        space[c] = window_blocks * BLOCK_WORDS;
        sent[c] = stream.base(c);
        written[c] = 0;
        credits_returned[c] = 0;
      end
      awaiting_init = 0;
      armed = 1;
      quiet_cycles = 0;
      ->init_frame_seen;
    end else if (buffer < CHANNELS) begin
      if (awaiting_init) begin
        return;
      end
      credits_returned[buffer]++;
      space[buffer] += BLOCK_WORDS;
      if (armed && credits_returned[buffer] * BLOCK_WORDS > written[buffer]) begin
        error($sformatf("credit %0d for buffer %0d, which holds only %0d words sent",
                        credits_returned[buffer], buffer, written[buffer]));
      end
    end else if (armed) begin
      error($sformatf("credit frame for buffer %0d", buffer));
    end
  endfunction

  initial begin
    ld_valid = 1'b0;
    ld_data = '0;
  end

  // one beat per ld_clk cycle, launched 1 ns after the edge
  task automatic drive_beat(logic valid, logic [15:0] data);
    @(posedge ld_clk);
    #1;
    ld_valid = valid;
    ld_data = data;
  endtask

  // The header goes out 1 ns after the next edge, or after the current one when the caller
  // decided half a nanosecond after it.
  task automatic send_burst(int buffer, logic [63:0] words [$], bit at_this_edge = 0);
    bursts++;
    sending = 1;
    ->burst_started;
    if (trace) begin
      $display("[%0.1f ns] burst of %0d words to buffer %0d", $realtime, words.size(), buffer);
    end
    if (at_this_edge) begin
      #0.5;
      ld_valid = 1'b1;
      ld_data = {HEADER_MARKER, 4'(words.size() - 1), 4'(buffer)};
    end else begin
      drive_beat(1'b1, {HEADER_MARKER, 4'(words.size() - 1), 4'(buffer)});
    end
    foreach (words[w]) begin
      for (int part = 0; part < 4; part++) begin
        drive_beat(1'b1, words[w][16*part +: 16]);
      end
    end
    drive_beat(1'b0, 16'(cycles));
    sending = 0;
  endtask

  // raw beats {valid, data} for malformed traffic
  task automatic send_beats(logic [16:0] beats [$]);
    sending = 1;
    foreach (beats[b]) begin
      drive_beat(beats[b][16], beats[b][15:0]);
    end
    drive_beat(1'b0, '0);
    sending = 0;
  endtask

  // words of a buffer the board has to give, up to a limit that can withhold them
  function int unsigned limit(int buffer);
    if (buffer < CHANNELS && send_limit[buffer] < stream.size(buffer)) begin
      return send_limit[buffer];
    end
    return stream.size(buffer);
  endfunction

  function bit may_send();
    return enable && !awaiting_init && quiet_cycles >= resume_cycles && board_rst_n;
  endfunction

  // program words first, then channels in turn, each burst within the credits held
  always begin
    logic [63:0] words [$];
    int buffer;
    @(posedge ld_clk);
    #0.5;
    buffer = -1;
    if (may_send() && stream != null) begin
      if (stream.size(PROGRAM_BUFFER) > sent[PROGRAM_BUFFER]) begin
        buffer = PROGRAM_BUFFER;
      end else begin
        for (int k = 0; k < CHANNELS && buffer < 0; k++) begin
          int c;
          int pending;
          c = (next_channel + k) % CHANNELS;
          pending = limit(c) - sent[c];
          if (pending > 0 &&
              (space[c] >= BLOCK_WORDS || (pending < BLOCK_WORDS && space[c] >= pending))) begin
            buffer = c;
            next_channel = (c + 1) % CHANNELS;
          end
        end
      end
    end
    if (buffer >= 0) begin
      words.delete();
      while (words.size() < BLOCK_WORDS && sent[buffer] < limit(buffer)) begin
        words.push_back(stream.word(buffer, sent[buffer]));
        sent[buffer]++;
      end
      if (buffer == PROGRAM_BUFFER) begin
        foreach (words[w]) begin
          model.program_write(words[w]);
        end
      end else begin
        space[buffer] -= words.size();
        written[buffer] += words.size();
      end
      send_burst(buffer, words, 1);
    end
  end

  function bit idle();
    if (sending) begin
      return 0;
    end
    for (int b = 0; b < BUFFERS; b++) begin
      if (sent[b] < limit(b)) begin
        return 0;
      end
    end
    return 1;
  endfunction

endmodule
