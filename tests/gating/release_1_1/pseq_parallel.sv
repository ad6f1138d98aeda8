module pseq_parallel
  import pseq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_clear,
  input  logic        start,
  input  logic        stop,
  input  logic        prog_load,
  input  logic        vec_phase,
  input  logic        bus_valid,
  input  logic [3:0]  bus_buffer,
  input  logic [63:0] bus_data,
  output logic        load_error,
  input  logic [7:0]  ch_enable,
  input  logic [7:0]  ch_ready,
  input  logic [7:0]  ch_ready_first,
  input  logic [7:0]  ch_eoc,
  input  logic [7:0]  ch_pattern,
  input  logic [7:0][15:0] ch_repeat,
  output logic        stream_advance,
  output logic        stream_shift,
  output logic        stream_first,
  output logic        vec_play,
  output logic [7:0]  drive,
  output logic [7:0]  expect_bits,
  output logic [7:0]  mask_bits,
  output logic        running,
  output logic        busy,
  output logic        prog_open,
  output logic        cur_played,
  output logic [31:0] cur_vector,
  output logic [31:0] underrun_count,
  output logic [31:0] vector_count,
  input  bist_bus_t   bist_bus,
  input  logic        bist_busy,
  output logic        bist_fail
);

  localparam logic [1:0] OP_VECTOR = 2'd0;
  localparam logic [1:0] OP_SHIFT = 2'd1;
  localparam logic [1:0] OP_LOOP = 2'd2;
  localparam logic [1:0] OP_HALT = 2'd3;
  localparam logic [3:0] PROGRAM_BUFFER = 4'd8;
  localparam int QUEUE_DEPTH = 3;
  localparam int LOOP_SLOTS = 8;

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] mask;
    logic [7:0] expected;
    logic [7:0] drive;
  } program_word_t;

  typedef struct packed {
    logic [9:0]    target;
    program_word_t word;
  } loop_word_t;

  // vector memory port
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [9:0]  mem_addr;
  logic [63:0] mem_wdata;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] mem_rdata;
  // verilator lint_on UNUSEDSIGNAL

  // program load
  logic [10:0] prog_addr;
  logic        bus_hit;
  logic        prog_write;
  logic        prog_loop;
  logic        loop_overflow;

  // loop table
  logic [3:0]  loop_count;
  logic [9:0]  slot_target [LOOP_SLOTS];
  loop_word_t  slot_word [LOOP_SLOTS];
  logic        preloading;
  logic [2:0]  preload_slot;
  logic        slot_hit;
  loop_word_t  hit_word;

  // patterns left after the SHIFT words fetched so far
  logic [2:0]       repeat_index;
  logic [15:0]      repeat_candidate;
  logic [15:0]      repeat_sweep;
  logic [15:0]      repeat_max;
  logic [15:0]      patterns_left;

  // fetch
  logic          fetch_on;
  logic [9:0]    walk_pc;
  logic          issue_preload;
  logic          issue_word;
  logic          req_valid;
  logic          req_preload;
  logic          dout_valid;
  logic          dout_preload;
  logic          data_valid;
  logic          data_preload;
  logic [2:0]    fill_slot;
  logic [2:0]    occupancy;
  logic          table_pending;
  loop_word_t    table_word;

  // arrival into the word queue
  logic          sram_arrival;
  logic          table_arrival;
  logic          arrival;
  program_word_t arrival_word;
  logic [9:0]    arrival_target;
  logic          arrival_shift;
  logic          arrival_halt;
  logic          jump;
  logic          redirect;

  // word queue
  program_word_t queue [QUEUE_DEPTH];
  logic [1:0]    queue_wr;
  logic [1:0]    queue_rd;
  logic [2:0]    queue_count;
  program_word_t head;
  logic          head_valid;
  logic          push;
  logic          pop;

  // sequencing
  logic [1:0] cur_op;
  logic       cur_shift;
  logic       all_ready;
  logic       all_ready_first;
  logic       all_eoc;
  logic       all_ended;
  logic       stop_request;
  logic       ending;
  logic       first_loaded;
  logic       lost;
  logic [7:0] stage_expected;
  logic [7:0] stage_mask;

  // start edge decisions
  program_word_t next_word;
  logic          next_avail;
  logic          next_shift;
  logic          halt_next;
  logic          end_now;
  logic          advance_next;
  logic          first_next;

  // mid edge decisions
  logic take_head;
  logic head_missing;
  logic halt_hit;
  logic load;
  logic play;

  // vector memory
  pseq_bist_collar #(
    .ADDR_BITS (10),
    .DATA_BITS (64),
    .INDEX     (8)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (mem_enable),
    .wen       (mem_write),
    .ren       (mem_read),
    .addr      (mem_addr),
    .din       (mem_wdata),
    .rdata     (mem_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // program load through the distribution bus
  assign bus_hit = bus_valid & (bus_buffer == PROGRAM_BUFFER);
  // a word that reaches the core in the START cycle is dropped, since the loop table is read
  // from the count as START sees it
  assign prog_write = bus_hit & prog_open & ~start & ~running & ~bist_busy & ~prog_addr[10];
  assign prog_loop = prog_write & (bus_data[25:24] == OP_LOOP);
  assign loop_overflow = prog_loop & (loop_count == 4'(LOOP_SLOTS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_open <= 1'b0;
      prog_addr <= '0;
      load_error <= 1'b0;
    end else begin
      load_error <= (bus_hit & ~prog_write) | loop_overflow;
      if (start | load_clear) begin
        prog_open <= 1'b0;
      end else if (prog_load & ~running) begin
        prog_open <= 1'b1;
        prog_addr <= '0;
      end else if (prog_write) begin
        prog_addr <= prog_addr + 11'd1;
      end
    end
  end

  // loop table
  // every LOOP target of the program is noted while it loads, and the words at those targets
  // are read after START, so that a taken LOOP never waits three cycles for its target word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_count <= '0;
      for (int i = 0; i < LOOP_SLOTS; i++) begin
        slot_target[i] <= '0;
      end
    end else if (prog_load & ~running) begin
      loop_count <= '0;
    end else if (prog_loop & ~loop_overflow) begin
      slot_target[loop_count[2:0]] <= bus_data[41:32];
      loop_count <= loop_count + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LOOP_SLOTS; i++) begin
        slot_word[i] <= '0;
      end
    end else if (data_valid & data_preload) begin
      slot_word[fill_slot] <= {mem_rdata[41:32], mem_rdata[25:0]};
    end
  end

  always_comb begin
    slot_hit = 1'b0;
    hit_word = '0;
    for (int i = LOOP_SLOTS - 1; i >= 0; i--) begin
      if ((4'(i) < loop_count) && (slot_target[i] == arrival_target)) begin
        slot_hit = 1'b1;
        hit_word = slot_word[i];
      end
    end
  end

  // largest repeat count of the enabled channels
  // one channel is compared in each cycle, and the result of each full sweep is kept, so the
  // figure is at most 16 cycles old at START, far less than one SPI frame after a descriptor write
  assign repeat_candidate = ch_enable[repeat_index] ? ch_repeat[repeat_index] : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_index <= '0;
      repeat_sweep <= '0;
      repeat_max <= '0;
    end else begin
      repeat_index <= repeat_index + 3'd1;
      if (repeat_index == 3'd0) begin
        repeat_sweep <= repeat_candidate;
      end else if (repeat_candidate > repeat_sweep) begin
        repeat_sweep <= repeat_candidate;
      end
      if (repeat_index == 3'd7) begin
        repeat_max <= (repeat_candidate > repeat_sweep) ? repeat_candidate : repeat_sweep;
      end
    end
  end

  // fetch engine
  // the fetch follows the played order: a LOOP is decided when its word arrives, from the
  // patterns left after the SHIFT words ahead of it, which the channels will have started by
  // the time the LOOP plays
  assign sram_arrival = data_valid & ~data_preload;
  assign table_arrival = table_pending & (queue_count != 3'(QUEUE_DEPTH));
  assign arrival = sram_arrival | table_arrival;
  assign arrival_word = table_pending ? table_word.word : mem_rdata[25:0];
  assign arrival_target = table_pending ? table_word.target : mem_rdata[41:32];
  assign arrival_shift = arrival & (arrival_word.op == OP_SHIFT);
  assign arrival_halt = arrival & (arrival_word.op == OP_HALT);
  assign jump = arrival & (arrival_word.op == OP_LOOP) & (patterns_left != 16'd0);
  assign redirect = jump | arrival_halt;

  assign occupancy = queue_count + 3'(req_valid) + 3'(dout_valid) + 3'(data_valid) + 3'(table_pending);
  assign issue_preload = running & preloading & ~bist_busy;
  assign issue_word = running & fetch_on & ~preloading & ~redirect & ~bist_busy
                    & (occupancy < 3'(QUEUE_DEPTH));

  // one request per cycle, program writes only while stopped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
    end else if (prog_write) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b1;
      mem_read <= 1'b0;
      mem_addr <= prog_addr[9:0];
      mem_wdata <= bus_data;
    end else if (issue_preload | issue_word) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b0;
      mem_read <= 1'b1;
      mem_addr <= issue_preload ? slot_target[preload_slot] : walk_pc;
    end else begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end
  end

  // a taken LOOP or a HALT drops the reads behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_preload <= 1'b0;
      dout_valid <= 1'b0;
      dout_preload <= 1'b0;
      data_valid <= 1'b0;
      data_preload <= 1'b0;
    end else if (start & ~running) begin
      req_valid <= 1'b0;
      dout_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      req_valid <= issue_preload | issue_word;
      req_preload <= issue_preload;
      dout_valid <= req_valid & ~redirect;
      dout_preload <= req_preload;
      data_valid <= dout_valid & ~redirect;
      data_preload <= dout_preload;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      walk_pc <= '0;
      preloading <= 1'b0;
      preload_slot <= '0;
      fill_slot <= '0;
      patterns_left <= '0;
      table_pending <= 1'b0;
      table_word <= '0;
    end else if (start & ~running) begin
      fetch_on <= 1'b1;
      walk_pc <= '0;
      preloading <= loop_count != 4'd0;
      preload_slot <= '0;
      fill_slot <= '0;
      patterns_left <= repeat_max;
      table_pending <= 1'b0;
    end else begin
      if (issue_preload) begin
        preload_slot <= preload_slot + 3'd1;
        if (4'(preload_slot) + 4'd1 == loop_count) begin
          preloading <= 1'b0;
        end
      end

      if (data_valid & data_preload) begin
        fill_slot <= fill_slot + 3'd1;
      end

      if (arrival_shift & (patterns_left != 16'd0)) begin
        patterns_left <= patterns_left - 16'd1;
      end

      if (jump & slot_hit) begin
        table_pending <= 1'b1;
        table_word <= hit_word;
        walk_pc <= arrival_target + 10'd1;
      end else if (jump) begin
        table_pending <= 1'b0;
        walk_pc <= arrival_target;
      end else begin
        if (table_arrival) begin
          table_pending <= 1'b0;
        end
        if (issue_word) begin
          walk_pc <= walk_pc + 10'd1;
        end
      end

      if (arrival_halt | (ending & vec_phase)) begin
        fetch_on <= 1'b0;
      end
    end
  end

  // word queue
  assign push = arrival;
  assign head = queue[queue_rd];
  assign head_valid = queue_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else if (start & ~running) begin
      queue_wr <= '0;
      queue_rd <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue[queue_wr] <= arrival_word;
        queue_wr <= (queue_wr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_wr + 2'd1;
      end
      if (pop) begin
        queue_rd <= (queue_rd == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_rd + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // channel flags
  // a channel leaves its pattern at the mid edge that loads its last shift vector, so all_ended
  // in cycle B is the all_eoc of the next cycle A, one cycle early for stream_first
  assign all_ready = &(ch_ready | ~ch_enable);
  assign all_ready_first = &(ch_ready_first | ~ch_enable);
  assign all_eoc = &(ch_eoc | ~ch_enable);
  assign all_ended = ~|(ch_pattern & ch_enable);

  // start edge: decide whether the next mid edge loads a vector
  assign cur_shift = cur_op == OP_SHIFT;
  assign next_word = head_valid ? head : arrival_word;
  // the first vector waits for its word in the queue
  assign next_avail = head_valid | (arrival & first_loaded);
  assign next_shift = next_avail & (next_word.op == OP_SHIFT);
  assign halt_next = ~cur_shift & next_avail & (next_word.op == OP_HALT);
  assign end_now = running & ~ending & (stop_request | halt_next);
  assign advance_next = running & ~ending & ~stop_request & ~halt_next & (cur_shift | next_avail)
                      & all_ready & (~first_next | all_ready_first);
  assign first_next = (~cur_shift | all_ended) & next_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_advance <= 1'b0;
      stream_shift <= 1'b0;
      stream_first <= 1'b0;
    end else if (vec_phase) begin
      stream_advance <= advance_next;
      stream_shift <= advance_next & (cur_shift | first_next);
      stream_first <= advance_next & first_next;
    end else begin
      stream_advance <= 1'b0;
      stream_shift <= 1'b0;
      stream_first <= 1'b0;
    end
  end

  // mid edge: the end-of-chain AND selects the prefetched word into the drive register
  assign take_head = stream_advance & (~cur_shift | all_eoc);
  assign head_missing = take_head & ~head_valid;
  assign halt_hit = take_head & head_valid & (head.op == OP_HALT);
  assign load = take_head & head_valid & (head.op != OP_HALT);
  assign play = stream_advance & ~head_missing & ~halt_hit;
  assign pop = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive <= '0;
      stage_expected <= '0;
      stage_mask <= '1;
      cur_op <= OP_VECTOR;
    end else if (start & ~running) begin
      cur_op <= OP_VECTOR;
    end else if (load) begin
      drive <= head.drive;
      stage_expected <= head.expected;
      stage_mask <= head.mask;
      cur_op <= head.op;
    end
  end

  // run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_request <= 1'b0;
    end else if (~running | (ending & vec_phase)) begin
      stop_request <= 1'b0;
    end else if (stop) begin
      stop_request <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ending <= 1'b0;
      first_loaded <= 1'b0;
      vec_play <= 1'b0;
      lost <= 1'b0;
    end else if (start & ~running) begin
      running <= 1'b1;
      ending <= 1'b0;
      first_loaded <= 1'b0;
      lost <= 1'b0;
    end else if (vec_phase) begin
      lost <= 1'b0;
      if (ending) begin
        running <= 1'b0;
        ending <= 1'b0;
      end else if (end_now) begin
        ending <= 1'b1;
      end
    end else begin
      vec_play <= play;
      lost <= running & ~ending & ~halt_hit & first_loaded & ~play;
      if (halt_hit) begin
        ending <= 1'b1;
      end
      if (load) begin
        first_loaded <= 1'b1;
      end
    end
  end

  // played vector, its expect and mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_played <= 1'b0;
      vector_count <= '0;
      expect_bits <= '0;
      mask_bits <= '1;
    end else if (start & ~running) begin
      vector_count <= '0;
    end else if (vec_phase) begin
      cur_played <= vec_play;
      if (cur_played) begin
        vector_count <= vector_count + 32'd1;
      end
      if (vec_play) begin
        expect_bits <= stage_expected;
        mask_bits <= stage_mask;
      end
    end
  end

  assign cur_vector = vector_count;

  // busy pin: window of played vectors, moved only at start edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (vec_phase) begin
      if (vec_play) begin
        busy <= 1'b1;
      end else if (ending | ~running) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count <= '0;
    end else if (start & ~running) begin
      underrun_count <= '0;
    end else if (lost & (underrun_count != '1)) begin
      underrun_count <= underrun_count + 32'd1;
    end
  end

endmodule
