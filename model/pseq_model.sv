package pseq_model;

  // die settings from the design file's defines, the standard die's where one is not given
`ifdef PSEQ_BUFFER_ADDR_BITS
  localparam int BUFFER_ADDR_BITS = `PSEQ_BUFFER_ADDR_BITS;
`else
  localparam int BUFFER_ADDR_BITS = 10;
`endif
`ifdef PSEQ_ID_VALUE
  localparam logic [31:0] CHIP_ID = 32'(`PSEQ_ID_VALUE);
`else
  localparam logic [31:0] CHIP_ID = 32'h5053_4551;
`endif
`ifdef PSEQ_REVISION_MAJOR
  localparam int REVISION_MAJOR = `PSEQ_REVISION_MAJOR;
`else
  localparam int REVISION_MAJOR = 3;
`endif
`ifdef PSEQ_REVISION_MINOR
  localparam int REVISION_MINOR = `PSEQ_REVISION_MINOR;
`else
  localparam int REVISION_MINOR = 1;
`endif

  localparam int CHANNELS = 8;
  localparam int PINS = 16;
  localparam int PROGRAM_BUFFER = 8;
  localparam int BUFFERS = 9;
  localparam int INIT_FRAME_BUFFER = 15;
  localparam int RING_WORDS = 2 ** BUFFER_ADDR_BITS;
  localparam int BLOCK_WORDS = 8;
  localparam int RING_BLOCKS = RING_WORDS / BLOCK_WORDS;
  localparam int ENTRIES_PER_WORD = 21;
  localparam int BLOCK_ENTRIES = BLOCK_WORDS * ENTRIES_PER_WORD;
  localparam int PROGRAM_WORDS = RING_WORDS;
  localparam int FAIL_LOG_ENTRIES = 512;
  localparam int MAX_PROGRAM_LOOPS = 8;
  localparam int MACROS = 10;

  // Pad limit: the blocks ahead of the drive pointer's own block, less 1,336 entries for the
  // pointers' places in their words and for the prefetch queues (20,000, and 41,504 at 2K).
  localparam int MAX_PAD_COUNT = (RING_BLOCKS - 1) * BLOCK_ENTRIES - 1336;

  // cases that only deeper buffers reach, left out of the standard die's runs to keep their time
  localparam bit DEEP_BUFFERS = RING_WORDS > 1024;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_CHANNEL_ENABLE = 8'h03;
  localparam logic [7:0] REG_PAD_VALUE = 8'h04;
  localparam logic [7:0] REG_DRIVE_FORMAT_CH = 8'h05;
  localparam logic [7:0] REG_DRIVE_FORMAT_PAR = 8'h06;
  localparam logic [7:0] REG_STROBE_CH = 8'h07;
  localparam logic [7:0] REG_STROBE_PAR = 8'h08;
  localparam logic [7:0] REG_UNDERRUN_COUNT = 8'h09;
  localparam logic [7:0] REG_VECTOR_COUNT = 8'h0A;
  localparam logic [7:0] REG_FAIL_COUNT = 8'h0B;
  localparam logic [7:0] REG_FAIL_LOG_COUNT = 8'h0C;
  localparam logic [7:0] REG_FAIL_LOG_ADDR = 8'h0D;
  localparam logic [7:0] REG_FAIL_LOG_DATA = 8'h0E;
  localparam logic [7:0] REG_PARITY_ERROR = 8'h0F;
  localparam logic [7:0] REG_BIST_RESULT = 8'h10;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h11;
  localparam logic [7:0] REG_RUN_OPTIONS = 8'h12;
  localparam logic [7:0] REG_REVISION = 8'h13;
  localparam logic [7:0] REG_CHANNEL_BASE = 8'h20;

  // CH_STATUS words held as the 2K die has them, [27:16], where the standard die reads 0 in bit 27
  localparam logic [31:0] WORDS_HELD_FIELD = 32'h0FFF_0000;

  // major in [15:8] and minor in [7:0]
  localparam logic [31:0] CHIP_REVISION = {16'h0000, 8'(REVISION_MAJOR), 8'(REVISION_MINOR)};

  // CONTROL bits, write one to act
  localparam int CONTROL_START = 0;
  localparam int CONTROL_STOP = 1;
  localparam int CONTROL_LOAD_RESET = 2;
  localparam int CONTROL_PROG_LOAD = 3;
  localparam int CONTROL_BIST_START = 4;
  localparam int CONTROL_CLEAR_STATUS = 5;

  // STATUS bits
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_LOAD_RESET_ACTIVE = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_DESC_ERROR = 4;
  localparam int STATUS_ACCESS_ERROR = 5;
  localparam int STATUS_PARITY_ERROR = 6;
  localparam int STATUS_LOAD_ERROR = 7;
  localparam int STATUS_FAIL_SEEN = 8;
  localparam int STATUS_FAIL_LOG_FULL = 9;
  localparam int STATUS_PROG_LOAD_OPEN = 10;

  // RUN_OPTIONS bits
  localparam int RUN_OPTIONS_STOP_ON_FAIL = 0;
  localparam int RUN_OPTIONS_HOLD_FAIL = 1;

  // slots from a failing vector to the last slot of a run that stop on fail ends
  localparam int STOP_ON_FAIL_START_SLOTS = 2;
  localparam int STOP_ON_FAIL_MID_SLOTS = 3;

  // core cycles from the cycle that applies START or HOLD_FAIL = 0 to the first with pass_fail low
  localparam int HOLD_RELEASE_CYCLES = 3;

  // program opcodes
  localparam logic [1:0] OP_VECTOR = 2'd0;
  localparam logic [1:0] OP_SHIFT = 2'd1;
  localparam logic [1:0] OP_LOOP = 2'd2;
  localparam logic [1:0] OP_HALT = 2'd3;

  // drive formats
  localparam logic [1:0] FORMAT_NRZ_START = 2'd0;
  localparam logic [1:0] FORMAT_NRZ_MID = 2'd1;
  localparam logic [1:0] FORMAT_RZ = 2'd2;
  localparam logic [1:0] FORMAT_RO = 2'd3;

  // one played vector, pins 0 to 7 being ch_drive and ch_compare, 8 to 15 par_drive and par_compare
  typedef struct {
    int unsigned index;
    logic [BUFFER_ADDR_BITS-1:0] address;
    logic [1:0] opcode;
    logic [15:0] drive;
    logic [15:0] expected;
    logic [15:0] mask;
    logic [15:0] first_half;
    logic [15:0] second_half;
    bit shift;
    bit last_shift;
  } vector_t;

  // an expected register value, compared only in the bits set in care
  typedef struct {
    logic [31:0] value;
    logic [31:0] care;
  } read_t;

  function automatic logic [63:0] program_word(logic [1:0] opcode, logic [7:0] drive,
                                               logic [7:0] expected, logic [7:0] mask,
                                               logic [BUFFER_ADDR_BITS-1:0] target = '0);
    logic [63:0] word;
    word = '0;
    word[7:0] = drive;
    word[15:8] = expected;
    word[23:16] = mask;
    word[25:24] = opcode;
    word[32 +: BUFFER_ADDR_BITS] = target;
    return word;
  endfunction

  // entry k in bits 3k (drive), 3k+1 (expect) and 3k+2 (mask), and odd parity in bit 63
  function automatic logic [63:0] channel_word(logic [2:0] entries [ENTRIES_PER_WORD],
                                               bit bad_parity = 0);
    logic [63:0] word;
    word = '0;
    for (int k = 0; k < ENTRIES_PER_WORD; k++) begin
      word[3*k +: 3] = entries[k];
    end
    word[63] = ~(^word[62:0]) ^ bad_parity;
    return word;
  endfunction

  function automatic bit parity_good(logic [63:0] word);
    return ^word;
  endfunction

  function automatic logic [2:0] make_entry(bit drive, bit expected, bit mask);
    return {mask, expected, drive};
  endfunction

  // Words of one buffer as the board streams them. A segment starts at base, and a load-port
  // reset, a BIST run or a chip reset throws the rest of the old segment away.
  class pseq_buffer;
    logic [63:0] words [$];
    logic [2:0] staged [$];
    int unsigned base;
  endclass

  // Every buffer is reached through a handle held in a local variable, because Verilator 5.046
  // loses a queue method called on an array element picked by a variable index in a class.
  class pseq_stream;
    pseq_buffer buffers [BUFFERS];

    function new();
      for (int b = 0; b < BUFFERS; b++) begin
        buffers[b] = new();
      end
    endfunction

    function int unsigned size(int buffer);
      pseq_buffer data;
      data = buffers[buffer];
      return data.words.size();
    endfunction

    function int unsigned base(int buffer);
      pseq_buffer data;
      data = buffers[buffer];
      return data.base;
    endfunction

    function logic [63:0] word(int buffer, int unsigned index);
      pseq_buffer data;
      data = buffers[buffer];
      return data.words[index];
    endfunction

    function void set_word(int buffer, int unsigned index, logic [63:0] value);
      pseq_buffer data;
      data = buffers[buffer];
      data.words[index] = value;
    endfunction

    function void restart(int buffer);
      pseq_buffer data;
      data = buffers[buffer];
      data.base = data.words.size();
      data.staged.delete();
    endfunction

    function void restart_all();
      for (int b = 0; b < BUFFERS; b++) begin
        restart(b);
      end
    endfunction

    function void add_word(int buffer, logic [63:0] value);
      pseq_buffer data;
      data = buffers[buffer];
      data.words.push_back(value);
    endfunction

    function int unsigned available(int buffer);
      pseq_buffer data;
      data = buffers[buffer];
      return data.words.size() - data.base;
    endfunction

    // entries are packed into words 21 at a time
    function void add_entry(int channel, logic [2:0] value);
      pseq_buffer data;
      logic [2:0] group [ENTRIES_PER_WORD];
      data = buffers[channel];
      data.staged.push_back(value);
      if (data.staged.size() == ENTRIES_PER_WORD) begin
        for (int k = 0; k < ENTRIES_PER_WORD; k++) begin
          group[k] = data.staged.pop_front();
        end
        data.words.push_back(channel_word(group));
      end
    endfunction

    // Fill the last word with masked filler entries so that it can be sent. They stay part of
    // the stream, and a later run of the same segment starts on them.
    function void flush(int channel);
      pseq_buffer data;
      data = buffers[channel];
      while (data.staged.size() != 0) begin
        add_entry(channel, {1'b1, 1'($urandom), 1'($urandom)});
      end
    endfunction
  endclass

  class pseq_chip_model;
    pseq_stream stream;
    int errors;

    // registers
    logic [7:0] channel_enable;
    logic [7:0] pad_value;
    logic [15:0] drive_format_ch;
    logic [15:0] drive_format_par;
    logic [7:0] strobe_ch;
    logic [7:0] strobe_par;
    logic [15:0] chain_length [CHANNELS];
    logic [15:0] pad_count [CHANNELS];
    logic [15:0] repeat_count [CHANNELS];
    logic [8:0] fail_log_address;
    logic [4:0] bist_control;
    bit stop_on_fail;
    bit hold_fail;
    // HOLD_FAIL before the last write of RUN_OPTIONS, which a compare strobed before that write's
    // cycle still takes
    bit hold_fail_before;

    // status and counters
    bit running;
    bit prog_load_open;
    bit desc_error;
    bit access_error;
    bit load_error;
    bit fail_seen;
    bit fail_log_full;
    bit bist_running;
    bit bist_done;
    logic [9:0] bist_pass;
    // BIST runs since time 0, and a stuck bit that the SRAM stand-in holds in one of them
    int unsigned bist_runs;
    int unsigned stuck_run;
    int stuck_macro;
    logic [7:0] parity_error;
    logic [31:0] status_unknown;
    int unsigned underrun_count;
    int unsigned vector_count;
    int unsigned fail_count;
    int unsigned fail_log_count;
    logic [31:0] fail_log [FAIL_LOG_ENTRIES];
    bit fail_log_lost;

    // end of the run set by its first failing strobe under stop on fail
    bit stop_armed;
    int unsigned stop_slot;

    // pass_fail held high since a failing strobe under HOLD_FAIL, and a write that drops it
    bit fail_held;
    bit hold_dropped;

    // vector SRAM
    logic [63:0] program_memory [PROGRAM_WORDS];
    bit program_known [PROGRAM_WORDS];
    int unsigned program_address;
    int unsigned program_loops;

    // channel streams, counted in entries of the stream words
    int unsigned consumed [CHANNELS];
    int unsigned pattern_base [CHANNELS];
    int unsigned patterns_remaining [CHANNELS];
    bit in_pattern [CHANNELS];
    int unsigned blocks_released [CHANNELS];

    // sequencer
    int unsigned pc;
    bit in_shift;
    int unsigned shift_index;
    int unsigned shift_length;

    // vector pad flops
    logic [15:0] start_flops;
    logic [15:0] mid_flops;

    function new(pseq_stream stream);
      this.stream = stream;
      bist_runs = 0;
      stuck_run = 0;
      stuck_macro = -1;
      chip_reset();
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH FAIL model: %s", text);
    endfunction

    function void chip_reset();
      channel_enable = '0;
      pad_value = '0;
      drive_format_ch = '0;
      drive_format_par = '0;
      strobe_ch = '0;
      strobe_par = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        chain_length[c] = '0;
        pad_count[c] = '0;
        repeat_count[c] = '0;
      end
      fail_log_address = '0;
      bist_control = '0;
      stop_on_fail = 0;
      stop_armed = 0;
      hold_fail = 0;
      hold_fail_before = 0;
      fail_held = 0;
      hold_dropped = 0;
      running = 0;
      prog_load_open = 0;
      desc_error = 0;
      access_error = 0;
      load_error = 0;
      fail_seen = 0;
      fail_log_full = 0;
      bist_running = 0;
      bist_done = 0;
      bist_pass = '0;
      parity_error = '0;
      status_unknown = '0;
      underrun_count = 0;
      vector_count = 0;
      fail_count = 0;
      fail_log_count = 0;
      fail_log_lost = 0;
      program_address = 0;
      program_loops = 0;
      pc = 0;
      in_shift = 0;
      start_flops = '0;
      mid_flops = '0;
      load_clear();
    endfunction

    // every channel's pointers, queues and pattern state, and a new segment of the stream
    function void load_clear();
      stream.restart_all();
      for (int c = 0; c < CHANNELS; c++) begin
        consumed[c] = stream.base(c) * ENTRIES_PER_WORD;
        pattern_base[c] = consumed[c];
        patterns_remaining[c] = 0;
        in_pattern[c] = 0;
        blocks_released[c] = 0;
      end
      prog_load_open = 0;
    endfunction

    function logic [2:0] entry(int channel, int unsigned index);
      int unsigned word_index;
      logic [63:0] word;
      word_index = index / ENTRIES_PER_WORD;
      if (word_index >= stream.size(channel)) begin
        error($sformatf("channel %0d needs entry %0d beyond the words generated", channel, index));
        return 3'b100;
      end
      word = stream.word(channel, word_index);
      if (!parity_good(word)) begin
        parity_error[channel] = 1'b1;
      end
      return word[3*(index % ENTRIES_PER_WORD) +: 3];
    endfunction

    function logic [1:0] drive_format(int pin);
      if (pin < 8) begin
        return drive_format_ch[2*pin +: 2];
      end
      return drive_format_par[2*(pin-8) +: 2];
    endfunction

    function logic [15:0] strobe();
      return {strobe_par, strobe_ch};
    endfunction

    function bit descriptor_error();
      for (int c = 0; c < CHANNELS; c++) begin
        if (channel_enable[c] &&
            (chain_length[c] == 0 || repeat_count[c] == 0 || pad_count[c] > MAX_PAD_COUNT)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit restricted(logic [7:0] address);
      return (address >= REG_CHANNEL_ENABLE && address <= REG_STROBE_PAR) || address == REG_RUN_OPTIONS ||
             (address >= 8'h20 && address <= 8'h3F);
    endfunction

    // Register write as the core applies it. START returns through started.
    function void write(logic [7:0] address, logic [31:0] data, output bit started);
      int c;
      started = 0;
      if (address == REG_RUN_OPTIONS) begin
        hold_fail_before = hold_fail;
      end
      if (restricted(address) && running) begin
        access_error = 1;
        return;
      end
      if (address == REG_BIST_CONTROL && bist_running) begin
        access_error = 1;
        return;
      end
      case (address)
        // several commands act in this order, each on the state the ones before left
        REG_CONTROL: begin
          bit load_reset_running;
          load_reset_running = 0;
          if (data[CONTROL_CLEAR_STATUS]) begin
            clear_status();
          end
          if (data[CONTROL_LOAD_RESET]) begin
            if (running) begin
              access_error = 1;
            end else begin
              load_clear();
              load_reset_running = 1;
            end
          end
          if (data[CONTROL_PROG_LOAD]) begin
            if (running || bist_running || load_reset_running) begin
              access_error = 1;
            end else begin
              // a run may reach only the words of this load, whose LOOP targets the sequencer notes
              prog_load_open = 1;
              program_address = 0;
              program_loops = 0;
              for (int a = 0; a < PROGRAM_WORDS; a++) begin
                program_known[a] = 0;
              end
            end
          end
          if (data[CONTROL_START]) begin
            if (data[CONTROL_STOP] || load_reset_running) begin
              access_error = 1;
            end else begin
              started = start();
            end
          end
          if (data[CONTROL_BIST_START]) begin
            if (running || bist_running) begin
              access_error = 1;
            end else begin
              bist_start();
            end
          end
        end
        REG_CHANNEL_ENABLE: channel_enable = data[7:0];
        REG_PAD_VALUE: pad_value = data[7:0];
        REG_DRIVE_FORMAT_CH: drive_format_ch = data[15:0];
        REG_DRIVE_FORMAT_PAR: drive_format_par = data[15:0];
        REG_STROBE_CH: strobe_ch = data[7:0];
        REG_STROBE_PAR: strobe_par = data[7:0];
        REG_FAIL_LOG_ADDR: fail_log_address = data[8:0];
        REG_BIST_CONTROL: bist_control = data[4:0];
        REG_RUN_OPTIONS: begin
          stop_on_fail = data[RUN_OPTIONS_STOP_ON_FAIL];
          hold_fail = data[RUN_OPTIONS_HOLD_FAIL];
          hold_dropped |= !hold_fail;
        end
        default: begin
          if (address >= 8'h20 && address <= 8'h3F) begin
            c = (address - 8'h20) / 4;
            case (address[1:0])
              2'd0: chain_length[c] = data[15:0];
              2'd1: pad_count[c] = data[15:0];
              2'd2: repeat_count[c] = data[15:0];
              default: ;
            endcase
          end
        end
      endcase
    endfunction

    function void clear_status();
      fail_count = 0;
      fail_log_count = 0;
      fail_log_lost = 0;
      fail_log_full = 0;
      desc_error = 0;
      access_error = 0;
      load_error = 0;
      fail_seen = 0;
      parity_error = '0;
      status_unknown = '0;
    endfunction

    function bit start();
      if (running || bist_running) begin
        access_error = 1;
        return 0;
      end
      if (descriptor_error()) begin
        desc_error = 1;
        return 0;
      end
      running = 1;
      prog_load_open = 0;
      pc = 0;
      in_shift = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        patterns_remaining[c] = repeat_count[c];
        in_pattern[c] = 0;
      end
      vector_count = 0;
      fail_count = 0;
      fail_log_count = 0;
      fail_log_lost = 0;
      underrun_count = 0;
      stop_armed = 0;
      hold_dropped = 1;
      return 1;
    endfunction

    // a STOP or HALT has completed, and a run cut by STOP leaves the channels' stream undefined
    function void run_ended(bit stopped);
      running = 0;
      if (stopped) begin
        in_shift = 0;
      end
    endfunction

    // last slot of a run whose first failing strobe is in slot failing_slot
    function int unsigned stop_on_fail_last_slot(int unsigned failing_slot, bit mid_strobe);
      return failing_slot + (mid_strobe ? STOP_ON_FAIL_MID_SLOTS : STOP_ON_FAIL_START_SLOTS);
    endfunction

    // A failing strobe of a played vector. Under stop on fail the first one of the run sets its
    // last slot, and later ones change nothing. A HALT before that slot still ends the run first.
    function void strobe_failed(int unsigned slot, bit mid_strobe);
      if (stop_on_fail && !stop_armed) begin
        stop_armed = 1;
        stop_slot = stop_on_fail_last_slot(slot, mid_strobe);
      end
    endfunction

    // The pass_fail cycle of a failing strobe. Under HOLD_FAIL the pin stays high from it until
    // the bench applies the drop that START or a write of HOLD_FAIL = 0 schedules. A strobe before
    // the cycle that applies the last RUN_OPTIONS write sees HOLD_FAIL as it was before that write.
    function void pass_fail_pulse(bit after_options_write = 1);
      if (after_options_write ? hold_fail : hold_fail_before) begin
        fail_held = 1;
      end
    endfunction

    // BIST leaves its own data in every macro
    function void bist_start();
      bist_runs++;
      bist_running = 1;
      bist_done = 0;
      bist_pass = '0;
      fail_log_lost = 1;
      for (int a = 0; a < PROGRAM_WORDS; a++) begin
        program_known[a] = 0;
      end
      load_clear();
    endfunction

    function void bist_finished();
      bist_running = 0;
      bist_done = 1;
      bist_pass = '1;
      if (bist_control[4] && bist_control[3:0] < MACROS) begin
        bist_pass[bist_control[3:0]] = 1'b0;
      end
      if (bist_runs == stuck_run && stuck_macro >= 0 && stuck_macro < MACROS) begin
        bist_pass[stuck_macro] = 1'b0;
      end
    endfunction

    // One program word arriving on buffer 8. A LOOP word beyond the eighth of a load is still
    // written, but sets LOAD_ERROR, because the sequencer holds the targets of eight LOOPs only.
    function void program_write(logic [63:0] word);
      if (running || !prog_load_open || program_address >= PROGRAM_WORDS) begin
        load_error = 1;
        return;
      end
      if (word[25:24] == OP_LOOP) begin
        program_loops++;
        if (program_loops > MAX_PROGRAM_LOOPS) begin
          load_error = 1;
        end
      end
      program_memory[program_address] = word;
      program_known[program_address] = 1;
      program_address++;
    endfunction

    // The next vector of the run, or 0 when the run halts. The bench asks for it one vector
    // ahead, to put its compare values on the pins in time.
    function bit next_vector(output vector_t vector);
      logic [63:0] word;
      logic [1:0] opcode;
      logic [15:0] drive;
      logic [15:0] expected;
      logic [15:0] mask;
      bit more;
      vector = '{default: '0};
      if (!running) begin
        error("next vector asked while the sequencer is stopped");
        return 0;
      end
      if (!program_known[pc]) begin
        error($sformatf("program word %0d was never loaded", pc));
        return 0;
      end
      word = program_memory[pc];
      opcode = word[25:24];
      if (opcode == OP_HALT) begin
        running = 0;
        return 0;
      end

      // parallel pins
      drive = {word[7:0], pad_value};
      expected = {word[15:8], 8'h00};
      mask = {word[23:16], 8'hFF};
      vector.address = pc[BUFFER_ADDR_BITS-1:0];
      vector.opcode = opcode;

      if (opcode == OP_SHIFT) begin
        if (!in_shift) begin
          in_shift = 1;
          shift_index = 0;
          shift_length = 1;
          for (int c = 0; c < CHANNELS; c++) begin
            in_pattern[c] = channel_enable[c] && patterns_remaining[c] > 0;
            if (in_pattern[c]) begin
              patterns_remaining[c]--;
              pattern_base[c] = consumed[c];
              if (chain_length[c] + pad_count[c] > shift_length) begin
                shift_length = chain_length[c] + pad_count[c];
              end
            end
          end
        end

        // channel pins
        for (int c = 0; c < CHANNELS; c++) begin
          logic [2:0] value;
          if (in_pattern[c]) begin
            if (shift_index >= pad_count[c] && shift_index < pad_count[c] + chain_length[c]) begin
              value = entry(c, pattern_base[c] + shift_index - pad_count[c]);
              drive[c] = value[0];
            end
            if (shift_index < chain_length[c]) begin
              value = entry(c, pattern_base[c] + shift_index);
              expected[c] = value[1];
              mask[c] = value[2];
            end
          end
        end

        vector.shift = 1;
        shift_index++;
        if (shift_index == shift_length) begin
          vector.last_shift = 1;
          in_shift = 0;
          for (int c = 0; c < CHANNELS; c++) begin
            if (in_pattern[c]) begin
              consumed[c] += chain_length[c];
              blocks_released[c] = (consumed[c] - stream.base(c) * ENTRIES_PER_WORD) / BLOCK_ENTRIES;
              in_pattern[c] = 0;
            end
          end
          pc = (pc + 1) % PROGRAM_WORDS;
        end
      end else if (opcode == OP_LOOP) begin
        more = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (channel_enable[c] && patterns_remaining[c] > 0) begin
            more = 1;
          end
        end
        pc = more ? int'(word[32 +: BUFFER_ADDR_BITS]) : (pc + 1) % PROGRAM_WORDS;
      end else begin
        pc = (pc + 1) % PROGRAM_WORDS;
      end

      vector.drive = drive;
      vector.expected = expected;
      vector.mask = mask;
      vector.index = vector_count;
      vector_count++;
      return 1;
    endfunction

    // The pins of a vector as it is played. The start flop loads at the start edge, the mid flop
    // at the mid edge, and the pin is their exclusive OR. A vector taken by next_vector but cut
    // off by STOP is never played and leaves the flops as they are.
    function void play(ref vector_t vector);
      for (int p = 0; p < PINS; p++) begin
        case (drive_format(p))
          FORMAT_NRZ_START: start_flops[p] = vector.drive[p] ^ mid_flops[p];
          FORMAT_NRZ_MID: ;
          FORMAT_RZ: start_flops[p] = mid_flops[p];
          FORMAT_RO: start_flops[p] = ~mid_flops[p];
        endcase
      end
      vector.first_half = start_flops ^ mid_flops;
      for (int p = 0; p < PINS; p++) begin
        if (drive_format(p) != FORMAT_NRZ_START) begin
          mid_flops[p] = vector.drive[p] ^ start_flops[p];
        end
      end
      vector.second_half = start_flops ^ mid_flops;
    endfunction

    function logic [15:0] pins();
      return start_flops ^ mid_flops;
    endfunction

    // failing pins of a played vector from the samples of its start and mid strobes
    function logic [15:0] failing_pins(vector_t vector, logic [15:0] at_start, logic [15:0] at_mid);
      logic [15:0] sample;
      sample = (at_start & ~strobe()) | (at_mid & strobe());
      return ~vector.mask & (sample ^ vector.expected);
    endfunction

    function logic [15:0] compare(vector_t vector, logic [15:0] at_start, logic [15:0] at_mid);
      logic [15:0] fails;
      fails = failing_pins(vector, at_start, at_mid);
      if (fails != 0) begin
        fail_seen = 1;
        if (fail_count != 32'hFFFF_FFFF) begin
          fail_count++;
        end
        if (fail_log_count < FAIL_LOG_ENTRIES) begin
          fail_log[fail_log_count] = {vector.index[15:0], fails[15:8], fails[7:0]};
          fail_log_count++;
        end else begin
          fail_log_full = 1;
        end
      end
      return fails;
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = '0;
      value[STATUS_RUNNING] = running;
      value[STATUS_LOAD_RESET_ACTIVE] = bist_running;
      value[STATUS_BIST_RUNNING] = bist_running;
      value[STATUS_BIST_DONE] = bist_done;
      value[STATUS_DESC_ERROR] = desc_error;
      value[STATUS_ACCESS_ERROR] = access_error;
      value[STATUS_PARITY_ERROR] = |parity_error;
      value[STATUS_LOAD_ERROR] = load_error;
      value[STATUS_FAIL_SEEN] = fail_seen;
      value[STATUS_FAIL_LOG_FULL] = fail_log_full;
      value[STATUS_PROG_LOAD_OPEN] = prog_load_open;
      return value;
    endfunction

    // words written to a channel's ring and not yet passed by its drive pointer
    function int unsigned words_held(int channel);
      return stream.available(channel) - (consumed[channel] / ENTRIES_PER_WORD - stream.base(channel));
    endfunction

    // Expected value of a register read with the sequencer stopped. A read of FAIL_LOG_DATA
    // moves the log address on.
    function read_t read(logic [7:0] address);
      read_t result;
      int c;
      result.value = '0;
      result.care = '1;
      case (address)
        REG_ID: result.value = CHIP_ID;
        REG_CONTROL: result.value = '0;
        REG_STATUS: begin
          result.value = status();
          result.care = ~status_unknown;
        end
        REG_CHANNEL_ENABLE: result.value = channel_enable;
        REG_PAD_VALUE: result.value = pad_value;
        REG_DRIVE_FORMAT_CH: result.value = drive_format_ch;
        REG_DRIVE_FORMAT_PAR: result.value = drive_format_par;
        REG_STROBE_CH: result.value = strobe_ch;
        REG_STROBE_PAR: result.value = strobe_par;
        REG_UNDERRUN_COUNT: result.value = underrun_count;
        REG_VECTOR_COUNT: result.value = vector_count;
        REG_FAIL_COUNT: result.value = fail_count;
        REG_FAIL_LOG_COUNT: result.value = fail_log_count;
        REG_FAIL_LOG_ADDR: result.value = fail_log_address;
        REG_FAIL_LOG_DATA: begin
          if (bist_running) begin
            result.value = '0;
            access_error = 1;
          end else begin
            if (fail_log_address < fail_log_count && !fail_log_lost) begin
              result.value = fail_log[fail_log_address];
            end else begin
              result.care = '0;
            end
            fail_log_address++;
          end
        end
        REG_PARITY_ERROR: result.value = parity_error;
        REG_BIST_RESULT: begin
          result.value = {14'd0, bist_running, bist_done, 6'd0, bist_pass};
        end
        REG_BIST_CONTROL: result.value = bist_control;
        REG_RUN_OPTIONS: begin
          result.value[RUN_OPTIONS_STOP_ON_FAIL] = stop_on_fail;
          result.value[RUN_OPTIONS_HOLD_FAIL] = hold_fail;
        end
        REG_REVISION: result.value = CHIP_REVISION;
        default: begin
          if (address >= 8'h20 && address <= 8'h3F) begin
            c = (address - 8'h20) / 4;
            case (address[1:0])
              2'd0: result.value = chain_length[c];
              2'd1: result.value = pad_count[c];
              2'd2: result.value = repeat_count[c];
              default: begin
                result.value[15:0] = patterns_remaining[c];
                result.value[16 +: BUFFER_ADDR_BITS + 1] = words_held(c);
              end
            endcase
          end
        end
      endcase
      return result;
    endfunction
  endclass

endpackage
