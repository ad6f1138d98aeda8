module pseq_prefetch_queue
  import pseq_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  clear,
  input  logic                  issue,
  output word_ptr_t             fetch,
  output logic                  room,
  input  logic                  push,
  input  logic [21*WIDTH-1:0]   push_data,
  input  logic                  retire,
  output logic [21*WIDTH-1:0]   head,
  output logic                  available,
  output logic                  available_next
);

  localparam int SLOT_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS-1:0] ONE = COUNT_BITS'(1);

  logic [21*WIDTH-1:0]   slot [DEPTH];
  logic [SLOT_BITS-1:0]  write_slot;
  logic [SLOT_BITS-1:0]  head_slot;
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] reserved;
  logic [DEPTH-1:0]      slot_clk;
  logic                  fetch_clk;

  assign head = slot[head_slot];
  assign available = held != '0;
  assign room = reserved != FULL_COUNT;

  // words left after this edge, for the ready flag
  assign available_next = push | (held > ONE) | (available & ~retire);

  // word storage, one gate per slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [21*WIDTH-1:0] slot_q;

    pseq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & (write_slot == SLOT_BITS'(i))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= push_data;
      end
    end

    assign slot[i] = slot_q;
  end

  // slot pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      head_slot <= '0;
    end else if (clear) begin
      write_slot <= '0;
      head_slot <= '0;
    end else begin
      if (push) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (retire) begin
        head_slot <= (head_slot == LAST_SLOT) ? '0 : head_slot + 1'b1;
      end
    end
  end

  // words held, and words held or in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      reserved <= '0;
    end else if (clear) begin
      held <= '0;
      reserved <= '0;
    end else begin
      held <= held + COUNT_BITS'(push) - COUNT_BITS'(retire);
      reserved <= reserved + COUNT_BITS'(issue) - COUNT_BITS'(retire);
    end
  end

  // ring address of the next word to read
  pseq_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (clear | issue),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
    end else begin
      fetch <= clear ? word_ptr_t'(0) : fetch + word_ptr_t'(1);
    end
  end

endmodule
