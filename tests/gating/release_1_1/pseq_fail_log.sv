module pseq_fail_log
  import pseq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  logic [15:0] vector_low;
  logic [15:0] first_half;
  logic [15:0] entry_fails;
  logic        vector_failed;

  // counters
  logic        clear_counts;
  logic [9:0]  count_base;
  logic [31:0] fail_base;
  logic        log_write;

  // log memory port
  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  // register file reads
  logic       req_seen;
  logic       read_pending;
  logic [8:0] read_addr;
  logic       read_issue;
  logic       read_blocked;
  logic [2:0] read_stage;

  pseq_bist_collar #(
    .ADDR_BITS (9),
    .DATA_BITS (32),
    .INDEX     (9)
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

  // start strobe pins in cycle A, mid strobe pins in cycle B
  always_comb begin
    if (vec_phase) begin
      fail_now = {16{cur_played}} & ~mask_bits & strobe_mid & (cmp_mid ^ expect_bits);
    end else begin
      fail_now = {16{cur_played}} & ~mask_bits & ~strobe_mid & (cmp_start ^ expect_bits);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_half <= '0;
      fail_any <= 1'b0;
      vector_low <= '0;
      pass_fail <= 1'b0;
    end else begin
      fail_half <= fail_now;
      fail_any <= |fail_now;
      vector_low <= cur_vector[15:0];
      pass_fail <= fail_any;
    end
  end

  // both halves of a vector meet in cycle A of the next vector slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_half <= '0;
    end else if (vec_phase) begin
      first_half <= fail_half;
    end
  end

  assign strobe_fail = fail_any;

  assign entry_fails = first_half | fail_half;
  assign vector_failed = ~vec_phase & (|entry_fails);

  // counts and sticky flags
  assign clear_counts = start | clear_status;
  assign count_base = clear_counts ? 10'd0 : log_count;
  assign fail_base = clear_counts ? 32'd0 : fail_count;
  assign log_write = vector_failed & (count_base != ENTRIES) & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count <= '0;
      fail_count <= '0;
      log_full <= 1'b0;
      fail_seen <= 1'b0;
    end else begin
      log_count <= count_base + 10'(log_write);
      fail_count <= fail_base + 32'(vector_failed & (fail_base != '1));
      log_full <= (log_full & ~clear_status) | (vector_failed & (count_base == ENTRIES));
      fail_seen <= (fail_seen & ~clear_status) | vector_failed;
    end
  end

  // register file reads wait for a free cycle, the log write goes first
  assign read_blocked = read_pending & bist_busy;
  assign read_issue = read_pending & ~bist_busy & ~log_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      read_pending <= 1'b0;
      read_addr <= '0;
    end else begin
      req_seen <= rd_req;
      if (rd_req & ~req_seen) begin
        read_pending <= 1'b1;
        read_addr <= rd_addr;
      end else if (read_issue | read_blocked) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
    end else if (log_write) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b1;
      mem_read <= 1'b0;
      mem_addr <= count_base[8:0];
      mem_wdata <= {vector_low, entry_fails};
    end else if (read_issue) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b0;
      mem_read <= 1'b1;
      mem_addr <= read_addr;
    end else begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end
  end

  // request flop, macro, capture register, then the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
      rd_ack <= 1'b0;
      rd_data <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
      rd_ack <= read_stage[2] | read_blocked;
      if (read_blocked) begin
        rd_data <= '0;
      end else if (read_stage[2]) begin
        rd_data <= mem_rdata;
      end
    end
  end

endmodule
