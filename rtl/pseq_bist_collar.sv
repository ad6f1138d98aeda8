module pseq_bist_collar
  import pseq_pkg::*;
#(
  parameter int ADDR_BITS = 10,
  parameter int DATA_BITS = 64,
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] din,
  output logic [DATA_BITS-1:0] rdata,
  input  bist_bus_t            bist_bus,
  input  logic                 bist_busy,
  output logic                 bist_fail
);

  bist_bus_t            bus_q;
  logic                 in_range;
  logic                 bist_men;
  logic [DATA_BITS-1:0] dout;
  logic [1:0]           cmp_pipe;
  logic [1:0]           exp_pipe;
  logic [1:0]           inject_pipe;
  logic [DATA_BITS-1:0] expected;
  logic                 bist_clk;
  logic                 read_done;
  logic                 rdata_clk;

  // The BIST registers take the clock only while the controller is busy. The broadcast changes
  // at the edge that starts a run and at edges inside it, and its last change comes four
  // cycles before busy falls, so the copy and the compare pipes settle before their clock stops.
  pseq_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_busy),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  // local copy of the broadcast, one stage next to the macro
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q <= '0;
    end else begin
      bus_q <= bist_bus;
    end
  end

  // a smaller macro sits out the addresses above its own
  assign in_range = (32'(bus_q.addr) >> ADDR_BITS) == 0;
  assign bist_men = bus_q.men & in_range;

  if (ADDR_BITS == 10) begin : g_1024x64
    pseq_sram_1024x64 u_sram (
      .clk       (clk),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .dout      (dout),
      .bist_en   (bus_q.en),
      .bist_men  (bist_men),
      .bist_wen  (bus_q.wen),
      .bist_ren  (bus_q.ren),
      .bist_addr (bus_q.addr[ADDR_BITS-1:0]),
      .bist_din  ({DATA_BITS{bus_q.wdata}})
    );
  end else if (ADDR_BITS == 11) begin : g_2048x64
    pseq_sram_2048x64 u_sram (
      .clk       (clk),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .dout      (dout),
      .bist_en   (bus_q.en),
      .bist_men  (bist_men),
      .bist_wen  (bus_q.wen),
      .bist_ren  (bus_q.ren),
      .bist_addr (bus_q.addr[ADDR_BITS-1:0]),
      .bist_din  ({DATA_BITS{bus_q.wdata}})
    );
  end else begin : g_512x32
    pseq_sram_512x32 u_sram (
      .clk       (clk),
      .men       (men),
      .wen       (wen),
      .ren       (ren),
      .addr      (addr),
      .din       (din),
      .dout      (dout),
      .bist_en   (bus_q.en),
      .bist_men  (bist_men),
      .bist_wen  (bus_q.wen),
      .bist_ren  (bus_q.ren),
      .bist_addr (bus_q.addr[ADDR_BITS-1:0]),
      .bist_din  ({DATA_BITS{bus_q.wdata}})
    );
  end

  // The macro's output changes only at an edge where it reads, functionally or for BIST, so
  // the capture register takes the clock only at the edge after such a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else if (bus_q.en) begin
      read_done <= bist_men & bus_q.ren;
    end else begin
      read_done <= men & ren;
    end
  end

  pseq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  // read data straight into the capture register at the pin edge
  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // compare flags follow the read by the macro and capture stages
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_pipe <= '0;
      exp_pipe <= '0;
      inject_pipe <= '0;
    end else begin
      cmp_pipe <= {cmp_pipe[0], bus_q.cmp & bist_men};
      exp_pipe <= {exp_pipe[0], bus_q.exp};
      inject_pipe <= {inject_pipe[0], bus_q.inject & (bus_q.inject_sel == 4'(INDEX))};
    end
  end

  assign expected = {DATA_BITS{exp_pipe[1] ^ inject_pipe[1]}};

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bus_q.clear) begin
      bist_fail <= 1'b0;
    end else if (cmp_pipe[1] && rdata != expected) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
