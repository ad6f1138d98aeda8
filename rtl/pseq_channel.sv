module pseq_channel
  import pseq_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load_clear,
  input  logic        enable,
  input  logic        pad_value,
  input  logic [15:0] length,
  input  logic [15:0] pad,
  input  logic [15:0] repeat_count,
  input  logic        start,
  input  logic        bus_valid,
  input  logic [3:0]  bus_buffer,
  input  logic [63:0] bus_data,
  output logic        credit,
  input  logic        vec_phase,
  input  logic        stream_advance,
  input  logic        stream_shift,
  input  logic        stream_first,
  output logic        ready,
  output logic        ready_first,
  output logic        eoc,
  output logic        in_pattern,
  output logic        drive,
  output logic        expect_bit,
  output logic        mask_bit,
  output logic        parity_error,
  output logic        load_overflow,
  output logic [15:0] remaining,
  output word_ptr_t   words,
  input  bist_bus_t   bist_bus,
  input  logic        bist_busy,
  output logic        bist_fail
);

  // ring write side
  word_ptr_t   write_ptr;
  word_ptr_t   drive_ptr;
  logic        bus_hit;
  logic        ring_full;
  logic        write_go;
  logic        write_drop;
  logic        write_ptr_clk;

  // memory port registers
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  word_addr_t  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic        port_go;
  logic        mem_addr_clk;
  logic        mem_wdata_clk;

  // read arbitration and return
  logic        read_ok;
  logic        drive_want;
  logic        compare_want;
  logic        drive_issue;
  logic        compare_issue;
  logic        compare_turn;
  logic [2:0]  drive_tag;
  logic [2:0]  compare_tag;
  logic [20:0] drive_field;
  logic [41:0] compare_field;

  // prefetch queues
  word_ptr_t   drive_fetch;
  word_ptr_t   compare_fetch;
  logic        drive_room;
  logic        compare_room;
  logic [20:0] drive_head;
  logic [41:0] compare_head;
  logic        drive_available;
  logic        compare_available;
  logic        drive_available_next;
  logic        compare_available_next;

  // read pointers within the head words
  logic [4:0]  drive_position;
  logic [4:0]  compare_position;
  logic        drive_take;
  logic        compare_take;
  logic        drive_retire;
  logic        compare_retire;
  logic        drive_step;
  logic        drive_moved;
  logic        drive_ptr_clk;
  logic        words_clk;
  logic [31:0] drive_row;
  logic [63:0] compare_row;
  logic        drive_entry;
  logic [1:0]  compare_entry;

  // pattern engine
  logic [16:0] chain_total;
  logic [16:0] upcoming;
  logic [16:0] upcoming_plus;
  logic        more;
  logic        drive_on;
  logic        compare_on;
  logic        at_end;
  logic        at_pad;
  logic        at_length;
  logic        pad_zero;
  logic        pad_small;
  logic        length_long;
  logic        load;
  logic        begin_pattern;
  logic        continue_pattern;
  logic        leave_pattern;
  logic        drive_select;
  logic        compare_select;
  logic        in_pattern_next;
  logic        drive_on_next;
  logic        compare_on_next;
  logic        more_next;
  logic        ready_next;
  logic        ready_first_next;
  logic        stage_expect;
  logic        stage_mask;
  logic        descriptor_clk;
  logic        remaining_clk;

  // load bus write
  // only released blocks are written, so a write is refused while the write pointer is one
  // lap ahead inside the drive pointer's own block
  assign bus_hit = bus_valid & (bus_buffer == 4'(INDEX));
  assign ring_full = (write_ptr[BUFFER_ADDR_BITS] != drive_ptr[BUFFER_ADDR_BITS])
    & (write_ptr[BUFFER_ADDR_BITS-1:3] == drive_ptr[BUFFER_ADDR_BITS-1:3]);
  assign write_go = bus_hit & ~ring_full & ~bist_busy;
  assign write_drop = bus_hit & ring_full & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_overflow <= 1'b0;
    end else if (load_clear) begin
      load_overflow <= 1'b0;
    end else begin
      load_overflow <= write_drop;
    end
  end

  pseq_clock_gate u_write_ptr_gate (
    .clk         (clk),
    .enable      (load_clear | write_go),
    .test_enable (test_mode),
    .gated_clk   (write_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= load_clear ? word_ptr_t'(0) : write_ptr + word_ptr_t'(1);
    end
  end

  // port arbitration: the write wins, reads alternate and retry
  // a queue's fetch address and count step from its request flop, a cycle after the grant,
  // so a queue sits out the cycle after its own grant
  assign read_ok = ~write_go & ~bist_busy;
  assign drive_want = drive_room & (drive_fetch != write_ptr) & ~drive_tag[0];
  assign compare_want = compare_room & (compare_fetch != write_ptr) & ~compare_tag[0];
  assign drive_issue = read_ok & drive_want & (~compare_want | ~compare_turn);
  assign compare_issue = read_ok & compare_want & (~drive_want | compare_turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_turn <= 1'b0;
    end else if (load_clear) begin
      compare_turn <= 1'b0;
    end else if (drive_issue) begin
      compare_turn <= 1'b1;
    end else if (compare_issue) begin
      compare_turn <= 1'b0;
    end
  end

  // the macro sees these flops directly
  assign port_go = write_go | drive_issue | compare_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end else begin
      mem_enable <= port_go;
      mem_write <= write_go;
      mem_read <= drive_issue | compare_issue;
    end
  end

  pseq_clock_gate u_mem_addr_gate (
    .clk         (clk),
    .enable      (port_go),
    .test_enable (test_mode),
    .gated_clk   (mem_addr_clk)
  );

  // the grants are one-hot, so an and-or serves. A priority chain would let the RTL hide an
  // unknown grant behind equal fetch addresses, where the netlist gives x.
  always_ff @(posedge mem_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else begin
      mem_addr <= ({BUFFER_ADDR_BITS{write_go}} & write_ptr[BUFFER_ADDR_BITS-1:0])
        | ({BUFFER_ADDR_BITS{drive_issue}} & drive_fetch[BUFFER_ADDR_BITS-1:0])
        | ({BUFFER_ADDR_BITS{compare_issue}} & compare_fetch[BUFFER_ADDR_BITS-1:0]);
    end
  end

  // the data flops take every word for this channel, the write enable decides
  pseq_clock_gate u_mem_wdata_gate (
    .clk         (clk),
    .enable      (bus_hit),
    .test_enable (test_mode),
    .gated_clk   (mem_wdata_clk)
  );

  always_ff @(posedge mem_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= bus_data;
    end
  end

  pseq_bist_collar #(
    .ADDR_BITS (BUFFER_ADDR_BITS),
    .DATA_BITS (64),
    .INDEX     (INDEX)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .men       (mem_enable),
    .wen       (mem_write),
    .ren       (mem_read),
    .addr      (mem_addr),
    .din       (mem_wdata),
    .rdata     (mem_rdata),
    .bist_bus  (bist_bus),
    .bist_busy (bist_busy),
    .bist_fail (bist_fail)
  );

  // read tags: request flop, macro edge, capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_tag <= '0;
      compare_tag <= '0;
    end else if (load_clear) begin
      drive_tag <= '0;
      compare_tag <= '0;
    end else begin
      drive_tag <= {drive_tag[1:0], drive_issue};
      compare_tag <= {compare_tag[1:0], compare_issue};
    end
  end

  // odd parity over the captured word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= (drive_tag[2] | compare_tag[2]) & ~(^mem_rdata);
    end
  end

  // entry fields of the captured word
  always_comb begin
    for (int k = 0; k < 21; k++) begin
      drive_field[k] = mem_rdata[3*k];
      compare_field[2*k] = mem_rdata[3*k+1];
      compare_field[2*k+1] = mem_rdata[3*k+2];
    end
  end

  pseq_prefetch_queue #(
    .DEPTH (PREFETCH_DEPTH),
    .WIDTH (1)
  ) u_drive_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clear          (load_clear),
    .issue          (drive_tag[0]),
    .fetch          (drive_fetch),
    .room           (drive_room),
    .push           (drive_tag[2]),
    .push_data      (drive_field),
    .retire         (drive_retire),
    .head           (drive_head),
    .available      (drive_available),
    .available_next (drive_available_next)
  );

  pseq_prefetch_queue #(
    .DEPTH (PREFETCH_DEPTH),
    .WIDTH (2)
  ) u_compare_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .clear          (load_clear),
    .issue          (compare_tag[0]),
    .fetch          (compare_fetch),
    .room           (compare_room),
    .push           (compare_tag[2]),
    .push_data      (compare_field),
    .retire         (compare_retire),
    .head           (compare_head),
    .available      (compare_available),
    .available_next (compare_available_next)
  );

  // entry pointers: one entry per pop, the head word leaves after entry 20
  assign drive_take = drive_select & drive_available;
  assign compare_take = compare_select & compare_available;
  assign drive_retire = drive_take & (drive_position == 5'd20);
  assign compare_retire = compare_take & (compare_position == 5'd20);

  // positions 21 to 31 never occur, the zero fill keeps the select defined
  assign drive_row = {11'd0, drive_head};
  assign compare_row = {22'd0, compare_head};
  assign drive_entry = drive_row[drive_position];
  assign compare_entry = compare_row[2*compare_position +: 2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_position <= '0;
      compare_position <= '0;
    end else if (load_clear) begin
      drive_position <= '0;
      compare_position <= '0;
    end else begin
      if (drive_take) begin
        drive_position <= drive_retire ? 5'd0 : drive_position + 5'd1;
      end
      if (compare_take) begin
        compare_position <= compare_retire ? 5'd0 : compare_position + 5'd1;
      end
    end
  end

  // drive pointer word, credits and fill level
  // the word count steps a cycle after the retire to keep the stream decode off the
  // incrementer, and a late step only holds a block back one cycle longer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_step <= 1'b0;
      credit <= 1'b0;
    end else if (load_clear) begin
      drive_step <= 1'b0;
      credit <= 1'b0;
    end else begin
      drive_step <= drive_retire;
      credit <= drive_step & (drive_ptr[2:0] == 3'd7);
    end
  end

  pseq_clock_gate u_drive_ptr_gate (
    .clk         (clk),
    .enable      (load_clear | drive_step),
    .test_enable (test_mode),
    .gated_clk   (drive_ptr_clk)
  );

  always_ff @(posedge drive_ptr_clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_ptr <= '0;
    end else begin
      drive_ptr <= load_clear ? word_ptr_t'(0) : drive_ptr + word_ptr_t'(1);
    end
  end

  // the count follows the pointers one edge late, so its clock runs at a clear and at the
  // edge after either pointer moved (mem_write marks a write, drive_moved a step)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_moved <= 1'b0;
    end else begin
      drive_moved <= drive_step;
    end
  end

  pseq_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (load_clear | mem_write | drive_moved),
    .test_enable (test_mode),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
    end else begin
      words <= load_clear ? word_ptr_t'(0) : write_ptr - drive_ptr;
    end
  end

  // descriptor figures held for the run
  pseq_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_total <= '0;
      pad_zero <= 1'b0;
      pad_small <= 1'b0;
      length_long <= 1'b0;
    end else begin
      chain_total <= {1'b0, length} + {1'b0, pad};
      pad_zero <= pad == 16'd0;
      pad_small <= pad[15:1] == 15'd0;
      length_long <= length[15:1] != 15'd0;
    end
  end

  // next vector compares, settled during the cycle before each load
  assign upcoming_plus = upcoming + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_end <= 1'b0;
      at_pad <= 1'b0;
      at_length <= 1'b0;
    end else begin
      at_end <= upcoming_plus == chain_total;
      at_pad <= upcoming_plus == {1'b0, pad};
      at_length <= upcoming_plus == {1'b0, length};
    end
  end

  // advance decode at the mid edge
  assign load = stream_advance & ~vec_phase;
  assign begin_pattern = load & stream_shift & stream_first & enable & more;
  assign continue_pattern = load & stream_shift & ~stream_first & in_pattern;
  assign leave_pattern = load & stream_shift & stream_first & ~(enable & more);
  assign drive_select = begin_pattern ? pad_zero : continue_pattern & drive_on;
  assign compare_select = begin_pattern | (continue_pattern & compare_on);

  always_comb begin
    in_pattern_next = in_pattern;
    drive_on_next = drive_on;
    compare_on_next = compare_on;
    more_next = more;
    if (begin_pattern) begin
      in_pattern_next = ~pad_zero | length_long;
      drive_on_next = pad_small;
      compare_on_next = length_long;
      more_next = remaining != 16'd1;
    end else if (continue_pattern) begin
      in_pattern_next = ~at_end;
      drive_on_next = drive_on | at_pad;
      compare_on_next = compare_on & ~at_length;
    end else if (leave_pattern) begin
      in_pattern_next = 1'b0;
    end
  end

  // ready for the vector after the one being loaded, if it continues or if it starts a pattern
  // Outside its pattern a channel pads every vector but the one that starts its next pattern, so
  // only that vector waits for the first entries of the pattern.
  assign ready_next = ~in_pattern_next
    | ((~drive_on_next | drive_available_next) & (~compare_on_next | compare_available_next));
  assign ready_first_next = ~(enable & more_next)
    | ((~pad_zero | drive_available_next) & compare_available_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upcoming <= '0;
      in_pattern <= 1'b0;
      drive_on <= 1'b0;
      compare_on <= 1'b0;
      more <= 1'b0;
      ready <= 1'b1;
      ready_first <= 1'b1;
    end else if (load_clear) begin
      upcoming <= '0;
      in_pattern <= 1'b0;
      drive_on <= 1'b0;
      compare_on <= 1'b0;
      more <= 1'b0;
      ready <= 1'b1;
      ready_first <= 1'b1;
    end else if (start) begin
      upcoming <= '0;
      in_pattern <= 1'b0;
      drive_on <= 1'b0;
      compare_on <= 1'b0;
      more <= repeat_count != 16'd0;
      // held low for the one cycle in which the descriptor flags settle
      ready <= 1'b0;
      ready_first <= 1'b0;
    end else begin
      in_pattern <= in_pattern_next;
      drive_on <= drive_on_next;
      compare_on <= compare_on_next;
      more <= more_next;
      ready <= ready_next;
      ready_first <= ready_first_next;
      if (begin_pattern) begin
        upcoming <= 17'd1;
      end else if (continue_pattern) begin
        upcoming <= upcoming_plus;
      end
    end
  end

  // patterns left in the run
  pseq_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (load_clear | start | begin_pattern),
    .test_enable (test_mode),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (load_clear) begin
      remaining <= '0;
    end else if (start) begin
      remaining <= repeat_count;
    end else begin
      remaining <= remaining - 16'd1;
    end
  end

  // end of chain, changes at start edges only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eoc <= 1'b1;
    end else if (load_clear | start) begin
      eoc <= 1'b1;
    end else if (vec_phase) begin
      eoc <= ~in_pattern;
    end
  end

  // drive register at the mid edge, expect and mask staged for the start edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive <= 1'b0;
      stage_expect <= 1'b0;
      stage_mask <= 1'b1;
    end else if (load_clear | start) begin
      drive <= pad_value;
      stage_expect <= 1'b0;
      stage_mask <= 1'b1;
    end else if (load) begin
      drive <= drive_select ? drive_entry : pad_value;
      stage_expect <= compare_select & compare_entry[0];
      stage_mask <= ~compare_select | compare_entry[1];
    end
  end

  // the stage changes only when a vector is loaded, so a vector that is not played holds here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_bit <= 1'b0;
      mask_bit <= 1'b1;
    end else if (load_clear | start) begin
      expect_bit <= 1'b0;
      mask_bit <= 1'b1;
    end else if (vec_phase) begin
      expect_bit <= stage_expect;
      mask_bit <= stage_mask;
    end
  end

endmodule
