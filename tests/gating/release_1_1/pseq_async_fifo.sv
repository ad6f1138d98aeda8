module pseq_async_fifo #(
  parameter int WIDTH = 17,
  parameter int ADDR_BITS = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_valid
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [ADDR_BITS:0] wr_bin;
  logic [ADDR_BITS:0] wr_bin_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_sync;
  logic [ADDR_BITS:0] rd_bin;
  logic [ADDR_BITS:0] rd_bin_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_sync;

  // write side
  assign full = wr_gray == {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]};
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage has no reset, because an entry is read only after the write pointer has passed it
  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_rd_ptr_sync
    pseq_sync u_sync_rd_ptr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // read side
  assign rd_valid = rd_gray != wr_gray_sync;
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop && rd_valid) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_wr_ptr_sync
    pseq_sync u_sync_wr_ptr (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

endmodule
