module pseq_bist
  import pseq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       start,
  input  logic [3:0] inject_sel,
  input  logic       inject_en,
  output bist_bus_t  bist_bus,
  output logic       bist_busy,
  output logic       bist_hold,
  output logic       running,
  output logic       done,
  input  logic [9:0] fail,
  output logic [9:0] pass
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    OPEN,
    MARCH,
    CLOSE,
    TRAIL
  } state_t;

  localparam word_addr_t FIRST_ADDRESS = '0;
  localparam word_addr_t LAST_ADDRESS = word_addr_t'(BUFFER_WORDS - 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] LEAD_CYCLES = 3'd2;
  localparam logic [2:0] TRAIL_CYCLES = 3'd4;

  state_t     state;
  state_t     state_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       second;
  logic       second_next;
  word_addr_t address_next;
  logic [2:0] wait_count;
  logic [2:0] wait_next;
  logic       busy;
  logic       inject_armed;
  logic [9:0] fail_q;
  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       read_next;
  bist_bus_t  bus_next;
  logic       run_clk;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  function automatic logic element_reads(input logic [2:0] index);
    return index != 3'd0;
  endfunction

  function automatic logic element_writes(input logic [2:0] index);
    return index != LAST_ELEMENT;
  endfunction

  function automatic logic element_down(input logic [2:0] index);
    return index == 3'd3 || index == 3'd4;
  endfunction

  function automatic logic element_read_value(input logic [2:0] index);
    return index == 3'd2 || index == 3'd4;
  endfunction

  function automatic logic element_write_value(input logic [2:0] index);
    return index == 3'd1 || index == 3'd3;
  endfunction

  assign two_ops = element_reads(element) & element_writes(element);
  assign descending = element_down(element);
  assign last_address = descending ? bist_bus.addr == FIRST_ADDRESS : bist_bus.addr == LAST_ADDRESS;

  // Idle without a start, every register of the controller keeps its value (the broadcast
  // holds its address and inject select), so its registers take the clock only at the start
  // edge and while busy, which covers the edge that ends a run.
  pseq_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (test_mode),
    .gated_clk   (run_clk)
  );

  // sequence
  always_comb begin
    state_next = state;
    element_next = element;
    second_next = second;
    address_next = bist_bus.addr;
    wait_next = wait_count;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = LEAD;
          element_next = '0;
          second_next = 1'b0;
          address_next = FIRST_ADDRESS;
          wait_next = '0;
        end
      end
      LEAD: begin
        wait_next = wait_count + 3'd1;
        if (wait_next == LEAD_CYCLES) begin
          state_next = OPEN;
        end
      end
      OPEN: begin
        state_next = MARCH;
      end
      MARCH: begin
        if (two_ops && !second) begin
          second_next = 1'b1;
        end else begin
          second_next = 1'b0;
          if (!last_address) begin
            address_next = descending ? bist_bus.addr - word_addr_t'(1)
                                      : bist_bus.addr + word_addr_t'(1);
          end else if (element == LAST_ELEMENT) begin
            state_next = CLOSE;
          end else begin
            element_next = element + 3'd1;
            address_next = element_down(element_next) ? LAST_ADDRESS : FIRST_ADDRESS;
          end
        end
      end
      CLOSE: begin
        state_next = TRAIL;
        wait_next = '0;
      end
      TRAIL: begin
        wait_next = wait_count + 3'd1;
        if (wait_next == TRAIL_CYCLES) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // broadcast for the cycle after the edge
  // the first read of the first read element carries inject, so the selected
  // collar expects the inverse of what was written at address 0
  always_comb begin
    read_next = element_reads(element_next) & ~second_next;
    bus_next = '0;
    bus_next.addr = address_next;
    bus_next.inject_sel = bist_bus.inject_sel;
    if (state == IDLE && start) begin
      bus_next.inject_sel = inject_sel;
    end
    case (state_next)
      OPEN: begin
        bus_next.en = 1'b1;
        bus_next.clear = 1'b1;
      end
      MARCH: begin
        bus_next.en = 1'b1;
        bus_next.men = 1'b1;
        bus_next.wen = ~read_next;
        bus_next.ren = read_next;
        bus_next.wdata = element_write_value(element_next);
        bus_next.cmp = read_next;
        bus_next.exp = element_read_value(element_next);
        bus_next.inject = inject_armed & read_next & (element_next == 3'd1) & (address_next == FIRST_ADDRESS);
      end
      CLOSE: begin
        bus_next.en = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      second <= 1'b0;
      wait_count <= '0;
      bist_bus <= '0;
    end else begin
      state <= state_next;
      element <= element_next;
      second <= second_next;
      wait_count <= wait_next;
      bist_bus <= bus_next;
    end
  end

  // the collar flags cross the die, so they are registered before use
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else begin
      fail_q <= fail;
    end
  end

  // run state and results
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      inject_armed <= 1'b0;
      done <= 1'b0;
      pass <= '0;
    end else if (state == IDLE && start) begin
      busy <= 1'b1;
      inject_armed <= inject_en;
      done <= 1'b0;
      pass <= '0;
    end else if (state == TRAIL && state_next == IDLE) begin
      busy <= 1'b0;
      done <= 1'b1;
      pass <= ~fail_q;
    end
  end

  // one flop holds the load port in reset, stops functional access and reports the run
  assign bist_busy = busy;
  assign bist_hold = busy;
  assign running = busy;

endmodule
