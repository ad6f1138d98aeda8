module pseq_parallel
  import pseq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_clear,
  input  logic        start,
  input  logic        stop,
  input  logic        prog_load,
  input  logic        clear_status,
  input  logic        vec_phase,
  input  logic        bus_valid,
  input  logic [3:0]  bus_buffer,
  input  logic [63:0] bus_data,
  output logic        load_error,
  input  logic [7:0]  ch_enable,
  input  logic [7:0]  ch_ready,
  input  logic [7:0]  ch_eoc,
  input  logic [7:0]  ch_more,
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

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] mask;
    logic [7:0] expected;
    logic [7:0] drive;
  } program_word_t;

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

  // fetch
  logic [9:0]    fetch_pc;
  logic [9:0]    return_pc;
  logic          fetch_on;
  logic          req_valid;
  logic          dout_valid;
  logic          data_valid;
  logic [1:0]    in_flight;
  program_word_t fetched;
  logic          fetched_loop;
  logic          fetched_halt;
  logic          loop_wait;
  logic [9:0]    loop_target;
  logic [9:0]    loop_next;
  logic          loop_known;
  logic          loop_pass;
  logic          loop_hold;
  logic          loop_decide;
  logic          jump_room;
  logic          jump_now;
  logic          room;
  logic          issue_next;
  logic          issue;
  logic [9:0]    issue_addr;

  // word queue
  program_word_t queue [QUEUE_DEPTH];
  logic [1:0]    queue_wr;
  logic [1:0]    queue_rd;
  logic [1:0]    queue_count;
  program_word_t head;
  logic          head_valid;
  logic          push;
  logic          pop;

  // sequencing
  logic [1:0] cur_op;
  logic       cur_shift;
  logic       cur_entered;
  logic [2:0] shift_pending;
  logic       settle;
  logic       any_more;
  logic       all_ready;
  logic       all_eoc;
  logic       stop_request;
  logic       ending;
  logic       first_loaded;
  logic       lost;
  logic [7:0] stage_expected;
  logic [7:0] stage_mask;

  // start edge decisions
  logic [1:0] next_op;
  logic       next_avail;
  logic       halt_next;
  logic       end_now;
  logic       advance_next;
  logic       first_next;

  // mid edge decisions
  logic take_head;
  logic head_missing;
  logic halt_hit;
  logic load;
  logic play;
  logic entering;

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
  assign prog_write = bus_hit & prog_open & ~running & ~bist_busy & ~prog_addr[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prog_open <= 1'b0;
      prog_addr <= '0;
      load_error <= 1'b0;
    end else begin
      load_error <= bus_hit & ~prog_write;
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

  // fetch engine
  assign fetched = mem_rdata[25:0];
  assign fetched_loop = data_valid & (fetched.op == OP_LOOP);
  assign fetched_halt = data_valid & (fetched.op == OP_HALT);
  assign in_flight = 2'(req_valid) + 2'(dout_valid) + 2'(data_valid);
  assign room = (3'(queue_count) + 3'(in_flight)) < 3'(QUEUE_DEPTH);
  // with no channel enabled no pattern can remain, so the LOOP need not wait for the flags
  assign loop_known = ((shift_pending == 3'd0) & ~settle) | (ch_enable == '0);
  assign loop_pass = fetched_loop & loop_known & ~any_more;
  assign loop_hold = fetched_loop & ~loop_pass;
  assign loop_decide = loop_wait & loop_known;
  assign issue_next = fetch_on & ~loop_wait & ~loop_hold & ~fetched_halt;

  // a settled LOOP issues its target in the cycle it arrives, because a LOOP may reach the queue
  // only two cycles before it is loaded and one cycle more would cost the vector after it
  assign jump_room = (3'(queue_count) + 3'd1) < 3'(QUEUE_DEPTH);
  assign jump_now = running & ~bist_busy & fetched_loop & loop_known & any_more & jump_room;
  assign issue = jump_now | (running & (issue_next | loop_decide) & room & ~bist_busy);

  always_comb begin
    if (jump_now) begin
      issue_addr = mem_rdata[41:32];
    end else if (!loop_decide) begin
      issue_addr = fetch_pc;
    end else if (any_more) begin
      issue_addr = loop_target;
    end else begin
      issue_addr = loop_next;
    end
  end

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
    end else if (issue) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b0;
      mem_read <= 1'b1;
      mem_addr <= issue_addr;
    end else begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end
  end

  // a HALT, or a LOOP that may jump, drops the sequential reads behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      fetch_pc <= '0;
      return_pc <= '0;
      req_valid <= 1'b0;
      dout_valid <= 1'b0;
      data_valid <= 1'b0;
      loop_wait <= 1'b0;
      loop_target <= '0;
      loop_next <= '0;
    end else if (start & ~running) begin
      fetch_on <= 1'b1;
      fetch_pc <= '0;
      return_pc <= '0;
      req_valid <= 1'b0;
      dout_valid <= 1'b0;
      data_valid <= 1'b0;
      loop_wait <= 1'b0;
    end else begin
      req_valid <= issue;
      if (loop_hold | fetched_halt) begin
        dout_valid <= 1'b0;
        data_valid <= 1'b0;
      end else begin
        dout_valid <= req_valid;
        data_valid <= dout_valid;
      end

      if (issue) begin
        fetch_pc <= issue_addr + 10'd1;
      end

      if (jump_now | (issue & loop_decide)) begin
        return_pc <= issue_addr;
      end else if (data_valid) begin
        return_pc <= return_pc + 10'd1;
      end

      if (loop_hold & ~jump_now) begin
        loop_wait <= 1'b1;
        loop_target <= mem_rdata[41:32];
        loop_next <= return_pc + 10'd1;
      end else if (issue & loop_decide) begin
        loop_wait <= 1'b0;
      end

      if (fetched_halt | (ending & vec_phase)) begin
        fetch_on <= 1'b0;
      end
    end
  end

  // word queue
  assign push = data_valid;
  assign head = queue[queue_rd];
  assign head_valid = queue_count != 2'd0;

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
        queue[queue_wr] <= fetched;
        queue_wr <= (queue_wr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_wr + 2'd1;
      end
      if (pop) begin
        queue_rd <= (queue_rd == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_rd + 2'd1;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  // channel flags
  assign all_ready = &(ch_ready | ~ch_enable);
  assign all_eoc = &(ch_eoc | ~ch_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_more <= 1'b0;
    end else begin
      any_more <= |(ch_more & ch_enable);
    end
  end

  // start edge: decide whether the next mid edge loads a vector
  assign cur_shift = cur_op == OP_SHIFT;
  assign next_op = head_valid ? head.op : fetched.op;
  // the first vector waits for its word in the queue, so that a LOOP there has a cycle in hand
  assign next_avail = head_valid | (data_valid & first_loaded);
  assign halt_next = ~cur_shift & next_avail & (next_op == OP_HALT);
  assign end_now = running & ~ending & (stop_request | halt_next);
  assign advance_next = running & ~ending & ~stop_request & ~halt_next & all_ready & (cur_shift | next_avail);
  assign first_next = cur_shift ? ~cur_entered : (next_op == OP_SHIFT);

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
  assign take_head = stream_advance & (~cur_shift | (cur_entered & all_eoc));
  assign head_missing = take_head & ~head_valid;
  assign halt_hit = take_head & head_valid & (head.op == OP_HALT);
  assign load = take_head & head_valid & (head.op != OP_HALT);
  assign play = stream_advance & ~head_missing & ~halt_hit;
  assign entering = stream_advance & stream_first;
  assign pop = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive <= '0;
      stage_expected <= '0;
      stage_mask <= '1;
      cur_op <= OP_VECTOR;
      cur_entered <= 1'b1;
    end else if (start & ~running) begin
      cur_op <= OP_VECTOR;
      cur_entered <= 1'b1;
    end else if (load) begin
      drive <= head.drive;
      stage_expected <= head.expected;
      stage_mask <= head.mask;
      cur_op <= head.op;
      cur_entered <= ~cur_shift;
    end else if (entering) begin
      cur_entered <= 1'b1;
    end
  end

  // more is read for a LOOP only after every SHIFT ahead of it has started its patterns
  // the channels' flags move at the edge that starts the patterns (or at START) and reach any_more
  // one edge later, so only the cycle in between is not trusted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_pending <= '0;
      settle <= 1'b0;
    end else if (start & ~running) begin
      shift_pending <= '0;
      settle <= 1'b1;
    end else begin
      shift_pending <= shift_pending + 3'(push & (fetched.op == OP_SHIFT)) - 3'(entering);
      settle <= entering;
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
    end else if ((start & ~running) | clear_status) begin
      underrun_count <= '0;
    end else if (lost & (underrun_count != '1)) begin
      underrun_count <= underrun_count + 32'd1;
    end
  end

endmodule
