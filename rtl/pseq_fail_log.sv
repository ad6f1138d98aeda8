module pseq_fail_log
  import pseq_pkg::*;
(
  input  logic        clk,
  input  logic        status_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        vec_phase,
  input  logic [15:0] cmp_start,
  input  logic [15:0] cmp_mid,
  input  logic [15:0] expect_bits,
  input  logic [15:0] mask_bits,
  input  logic [15:0] strobe_mid,
  input  logic        cur_played,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cur_vector,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        start,
  input  logic        clear_status,
  input  logic        hold_fail,
  output logic        pass_fail,
  output logic        strobe_fail,
  output logic [31:0] fail_count,
  output logic [9:0]  log_count,
  output logic        log_full,
  output logic        fail_seen,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic        rd_ack,
  output logic [31:0] rd_data,
  input  bist_bus_t   bist_bus,
  input  logic        bist_busy,
  output logic        bist_fail
);

  localparam logic [9:0] ENTRIES = 10'd512;

  // compare and merge
  logic [15:0] fail_now;
  logic [15:0] fail_half;
  logic        fail_any;
  logic        held_fail;
  logic [15:0] vector_low;
  logic [15:0] first_half;
  logic [15:0] entry_fails;
  logic        vector_failed;
  logic        half_clk;
  logic        first_take;
  logic        first_clk;

  // counters
  logic        clear_counts;
  logic [9:0]  count_base;
  logic [15:0] fail_low;
  logic [15:0] fail_high;
  logic        low_ones;
  logic        high_ones;
  logic        fail_counted;
  logic        log_write;
  logic        log_drop;
  logic        count_clk;

  // log memory port
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;
  logic        mem_addr_clk;
  logic        mem_wdata_clk;

  // register file reads
  logic       req_seen;
  logic       read_pending;
  logic [8:0] read_addr;
  logic       read_issue;
  logic       read_blocked;
  logic [2:0] read_stage;
  logic       read_request;
  logic       read_addr_clk;
  logic       read_answer;
  logic       rd_data_clk;

  pseq_bist_collar #(
    .ADDR_BITS (9),
    .DATA_BITS (32),
    .INDEX     (9)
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

  // start strobe pins in cycle A, mid strobe pins in cycle B
  always_comb begin
    if (vec_phase) begin
      fail_now = {16{cur_played}} & ~mask_bits & strobe_mid & (cmp_mid ^ expect_bits);
    end else begin
      fail_now = {16{cur_played}} & ~mask_bits & ~strobe_mid & (cmp_start ^ expect_bits);
    end
  end

  // under HOLD_FAIL a failing strobe holds pass_fail until START or until the option is cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_any <= 1'b0;
      vector_low <= '0;
      held_fail <= 1'b0;
    end else begin
      fail_any <= |fail_now;
      vector_low <= cur_vector[15:0];
      held_fail <= hold_fail & ~start & (held_fail | fail_any);
    end
  end

  // pass_fail pin
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_fail <= 1'b0;
    end else begin
      pass_fail <= fail_any | held_fail;
    end
  end

  // fail_any always equals the OR of fail_half, so this clock stops only while
  // fail_half and its next value are both zero
  pseq_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (fail_any | (|fail_now)),
    .test_enable (test_mode),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_half <= '0;
    end else begin
      fail_half <= fail_now;
    end
  end

  // both halves of a vector meet in cycle A of the next vector slot
  // the clock also runs while first_half is nonzero, so that a passing vector clears it
  assign first_take = vec_phase & (fail_any | (|first_half));

  pseq_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_take),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half <= '0;
    end else begin
      first_half <= fail_half;
    end
  end

  assign strobe_fail = fail_any;

  assign entry_fails = first_half | fail_half;
  assign vector_failed = ~vec_phase & (|entry_fails);

  // counts and sticky flags
  assign clear_counts = start | clear_status;
  assign count_base = clear_counts ? 10'd0 : log_count;
  assign log_write = vector_failed & (count_base != ENTRIES) & ~bist_busy;
  assign log_drop = vector_failed & (count_base == ENTRIES);

  pseq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear_counts | vector_failed),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count <= '0;
      log_full <= 1'b0;
      fail_seen <= 1'b0;
    end else begin
      log_count <= count_base + 10'(log_write);
      log_full <= (log_full & ~clear_status) | log_drop;
      fail_seen <= (fail_seen & ~clear_status) | vector_failed;
    end
  end

  // The fail count saturates at all ones. Its halves count apart, and low_ones and high_ones
  // say a count ahead that a half is all ones, so the carry and the saturation come from flops.
  assign fail_counted = vector_failed & ~(low_ones & high_ones);

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_low <= '0;
      fail_high <= '0;
      low_ones <= 1'b0;
      high_ones <= 1'b0;
    end else if (clear_counts) begin
      fail_low <= 16'(vector_failed);
      fail_high <= '0;
      low_ones <= 1'b0;
      high_ones <= 1'b0;
    end else if (fail_counted) begin
      fail_low <= fail_low + 16'd1;
      low_ones <= fail_low == 16'hFFFE;
      if (low_ones) begin
        fail_high <= fail_high + 16'd1;
        high_ones <= fail_high == 16'hFFFE;
      end
    end
  end

  assign fail_count = {fail_high, fail_low};

  // register file reads wait for a free cycle, the log write goes first
  assign read_blocked = read_pending & bist_busy;
  assign read_issue = read_pending & ~bist_busy & ~log_write;

  assign read_request = rd_req & ~req_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      req_seen <= rd_req;
      if (read_request) begin
        read_pending <= 1'b1;
      end else if (read_issue | read_blocked) begin
        read_pending <= 1'b0;
      end
    end
  end

  pseq_clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      (read_request),
    .test_enable (test_mode),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge read_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else begin
      read_addr <= rd_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end else if (log_write) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b1;
      mem_read <= 1'b0;
    end else if (read_issue) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b0;
      mem_read <= 1'b1;
    end else begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end
  end

  pseq_clock_gate u_mem_addr_gate (
    .clk         (clk),
    .enable      (log_write | read_issue),
    .test_enable (test_mode),
    .gated_clk   (mem_addr_clk)
  );

  always_ff @(posedge mem_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else if (log_write) begin
      mem_addr <= count_base[8:0];
    end else begin
      mem_addr <= read_addr;
    end
  end

  pseq_clock_gate u_mem_wdata_gate (
    .clk         (clk),
    .enable      (log_write),
    .test_enable (test_mode),
    .gated_clk   (mem_wdata_clk)
  );

  always_ff @(posedge mem_wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= {vector_low, entry_fails};
    end
  end

  // request flop, macro, capture register, then the answer
  assign read_answer = read_stage[2] | read_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      rd_ack <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
      rd_ack <= read_answer;
    end
  end

  pseq_clock_gate u_rd_data_gate (
    .clk         (clk),
    .enable      (read_answer),
    .test_enable (test_mode),
    .gated_clk   (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_blocked) begin
      rd_data <= '0;
    end else begin
      rd_data <= mem_rdata;
    end
  end

endmodule
