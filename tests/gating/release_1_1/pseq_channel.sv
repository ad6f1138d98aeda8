module pseq_channel
  import pseq_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [10:0] words,
  input  bist_bus_t   bist_bus,
  input  logic        bist_busy,
  output logic        bist_fail
);

  // ring write side
  logic [10:0] write_ptr;
  logic [10:0] drive_ptr;
  logic        bus_hit;
  logic        ring_full;
  logic        write_go;
  logic        write_drop;

  // memory port registers
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [9:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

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
  logic [10:0] drive_fetch;
  logic [10:0] compare_fetch;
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

  // load bus write
  // only released blocks are written, so a write is refused while the write pointer is one
  // lap ahead inside the drive pointer's own block
  assign bus_hit = bus_valid & (bus_buffer == 4'(INDEX));
  assign ring_full = (write_ptr[10] != drive_ptr[10]) & (write_ptr[9:3] == drive_ptr[9:3]);
  assign write_go = bus_hit & ~ring_full & ~bist_busy;
  assign write_drop = bus_hit & ring_full & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      load_overflow <= 1'b0;
    end else if (load_clear) begin
      write_ptr <= '0;
      load_overflow <= 1'b0;
    end else begin
      load_overflow <= write_drop;
      if (write_go) begin
        write_ptr <= write_ptr + 11'd1;
      end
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
      mem_addr <= '0;
    end else begin
      mem_enable <= write_go | drive_issue | compare_issue;
      mem_write <= write_go;
      mem_read <= drive_issue | compare_issue;
      if (write_go) begin
        mem_addr <= write_ptr[9:0];
      end else if (drive_issue) begin
        mem_addr <= drive_fetch[9:0];
      end else if (compare_issue) begin
        mem_addr <= compare_fetch[9:0];
      end
    end
  end

  // the data flops take every word for this channel, the write enable decides
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else if (bus_hit) begin
      mem_wdata <= bus_data;
    end
  end

  pseq_bist_collar #(
    .ADDR_BITS (10),
    .DATA_BITS (64),
    .INDEX     (INDEX)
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
      drive_ptr <= '0;
      credit <= 1'b0;
      words <= '0;
    end else if (load_clear) begin
      drive_step <= 1'b0;
      drive_ptr <= '0;
      credit <= 1'b0;
      words <= '0;
    end else begin
      drive_step <= drive_retire;
      credit <= drive_step & (drive_ptr[2:0] == 3'd7);
      words <= write_ptr - drive_ptr;
      if (drive_step) begin
        drive_ptr <= drive_ptr + 11'd1;
      end
    end
  end

  // descriptor figures held for the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_total <= '0;
      pad_zero <= 1'b0;
      pad_small <= 1'b0;
      length_long <= 1'b0;
    end else if (start) begin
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
      remaining <= '0;
      more <= 1'b0;
      ready <= 1'b1;
      ready_first <= 1'b1;
    end else if (load_clear) begin
      upcoming <= '0;
      in_pattern <= 1'b0;
      drive_on <= 1'b0;
      compare_on <= 1'b0;
      remaining <= '0;
      more <= 1'b0;
      ready <= 1'b1;
      ready_first <= 1'b1;
    end else if (start) begin
      upcoming <= '0;
      in_pattern <= 1'b0;
      drive_on <= 1'b0;
      compare_on <= 1'b0;
      remaining <= repeat_count;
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
        remaining <= remaining - 16'd1;
      end else if (continue_pattern) begin
        upcoming <= upcoming_plus;
      end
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
