`timescale 1ns/1ps
module pseq_sram_standin_tb;

  localparam int WORDS = 2048;
  localparam int MACROS = 9;
  localparam int PARALLEL = 8;
  localparam int FUNCTIONAL_PORT = 0;
  localparam int BIST_PORT = 1;
  localparam int SWEEP_GAP = 8;
  localparam int REPORT_LIMIT = 20;

  typedef enum {ACCESS_RANDOM, ACCESS_IDLE, ACCESS_WRITE, ACCESS_READ} access_t;
  typedef enum {MASK_MIXED, MASK_ONES, MASK_RANDOM} mask_t;

  // both ports, the same at every macro
  logic        a_clk = 1'b0;
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [10:0] a_addr = '0;
  logic [63:0] a_din = '0;
  logic [63:0] a_bm = '1;
  logic        bist_clk = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [10:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '1;

  wire [63:0] kit_dout;
  wire [63:0] standin_dout [MACROS];

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_kit (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (kit_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // the stand-in takes its BIST index from these scope names, as in the core
  for (genvar c = 0; c < PARALLEL; c++) begin : g_channel
    pseq_sram_standin u_macro (
      .A_CLK       (a_clk),
      .A_MEN       (a_men),
      .A_WEN       (a_wen),
      .A_REN       (a_ren),
      .A_ADDR      (a_addr),
      .A_DIN       (a_din),
      .A_DLY       (1'b1),
      .A_DOUT      (standin_dout[c]),
      .A_BM        (a_bm),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end

  if (1) begin : u_parallel
    pseq_sram_standin u_macro (
      .A_CLK       (a_clk),
      .A_MEN       (a_men),
      .A_WEN       (a_wen),
      .A_REN       (a_ren),
      .A_ADDR      (a_addr),
      .A_DIN       (a_din),
      .A_DLY       (1'b1),
      .A_DOUT      (standin_dout[PARALLEL]),
      .A_BM        (a_bm),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end

  // settings
  int    random_cycles = 200000;
  bit    tied_clocks = 1'b0;
  string phase = "start";

  // the planted bit, as +stuck_sram=RUN,MACRO,WORD,BIT
  int stuck_run = 0;
  int stuck_macro = -1;
  int stuck_word = -1;
  int stuck_bit = 0;
  int bist_runs = 0;
  bit stuck_loaded = 1'b0;
  int stuck_reads = 0;

  // counts
  int cycles = 0;
  int edges [2];
  int ignored_edges = 0;
  int port_switches = 0;
  int masked_writes = 0;
  int write_throughs = 0;
  longint compared_bits = 0;
  longint unknown_bits = 0;
  int mismatches = 0;
  int writes [2][WORDS];
  int defined_reads [2][WORDS];

  // the plain read of this cycle, if any
  int read_port;
  int read_word;

  function automatic logic [63:0] draw_mask(mask_t kind);
    int pick = $urandom_range(9, 0);
    if (kind == MASK_ONES || (kind == MASK_MIXED && pick < 5)) begin
      return '1;
    end
    if (kind == MASK_MIXED && pick == 5) begin
      return '0;
    end
    return {$urandom, $urandom};
  endfunction

  // with a bit planted, a quarter of the addresses are the stuck word, its neighbours and its
  // alias across word 1,024, to show that it alone is held
  function automatic logic [10:0] draw_address();
    if (stuck_word >= 0 && $urandom_range(3, 0) == 0) begin
      case ($urandom_range(3, 0))
        0: return 11'(stuck_word);
        1: return 11'(stuck_word ^ 1024);
        2: return 11'(stuck_word + 1);
        default: return 11'(stuck_word - 1);
      endcase
    end
    return 11'($urandom_range(WORDS - 1, 0));
  endfunction

  task automatic draw_inputs();
    a_men = $urandom_range(9, 0) < 8;
    a_wen = $urandom_range(9, 0) < 4;
    a_ren = $urandom_range(9, 0) < 6;
    a_addr = draw_address();
    a_din = {$urandom, $urandom};
    a_bm = draw_mask(MASK_MIXED);
    bist_men = $urandom_range(9, 0) < 8;
    bist_wen = $urandom_range(9, 0) < 4;
    bist_ren = $urandom_range(9, 0) < 6;
    bist_addr = draw_address();
    bist_din = {$urandom, $urandom};
    bist_bm = draw_mask(MASK_MIXED);
  endtask

  task automatic set_access(int port, access_t access, int word, mask_t mask);
    logic write = access == ACCESS_WRITE;
    logic read = access == ACCESS_READ || (write && $urandom_range(1, 0) == 1);
    if (port == BIST_PORT) begin
      {bist_men, bist_wen, bist_ren} = {1'b1, write, read};
      bist_addr = 11'(word);
      bist_bm = draw_mask(mask);
    end else begin
      {a_men, a_wen, a_ren} = {1'b1, write, read};
      a_addr = 11'(word);
      a_bm = draw_mask(mask);
    end
  endtask

  // Bits are compared wherever the kit's output is 0 or 1. Its unknown bits (a word never
  // written, or never written through an open mask bit) are skipped, since the stand-in runs in
  // two states in sign-off and holds a 0 or a 1 there.
  function automatic void compare(string moment);
    logic [63:0] known;
    logic [63:0] expected;
    for (int m = 0; m < MACROS; m++) begin
      known = ~(kit_dout ^ kit_dout);
      expected = kit_dout;
      if (m == stuck_macro && stuck_loaded) begin
        known[stuck_bit] = 1'b1;
        expected[stuck_bit] = 1'b1;
      end
      for (int b = 0; b < 64; b++) begin
        if (known[b] !== 1'b1) begin
          unknown_bits++;
        end else begin
          compared_bits++;
          if (standin_dout[m][b] !== expected[b]) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT) begin
              $display("mismatch %s cycle %0d %s: macro %0d bit %0d is %b, expected %b %s",
                       phase, cycles, moment, m, b, standin_dout[m][b], expected[b],
                       $sformatf("(kit %h, stand-in %h)", kit_dout, standin_dout[m]));
            end
          end
        end
      end
    end
  endfunction

  // the access that the selected port makes at its clock's rise
  function automatic void note_edge(int port);
    logic men = port == BIST_PORT ? bist_men : a_men;
    logic wen = port == BIST_PORT ? bist_wen : a_wen;
    logic ren = port == BIST_PORT ? bist_ren : a_ren;
    int word = port == BIST_PORT ? int'(bist_addr) : int'(a_addr);
    logic [63:0] mask = port == BIST_PORT ? bist_bm : a_bm;
    edges[port]++;
    if (!men) begin
      return;
    end
    if (wen) begin
      writes[port][word]++;
      masked_writes += mask != '1;
      if (ren) begin
        write_throughs++;
        stuck_loaded = 1'b0;
      end
    end else if (ren) begin
      read_port = port;
      read_word = word;
      stuck_loaded = port == BIST_PORT && bist_runs == stuck_run && word == stuck_word;
      stuck_reads += stuck_loaded;
    end
  endfunction

  function automatic void switch_port(logic bist);
    bist_en = bist;
    port_switches++;
    bist_runs += bist;
  endfunction

  // one cycle of 10 ns: inputs at 0 ns, rises at 4 and 5 ns, falls at 8 ns, outputs compared at 3
  // and 9 ns
  //
  // A_BIST_EN changes only while both clocks are at the same level, at 1 ns or 6 ns. Switching
  // the port while one clock is high makes a clock edge on the macro's internal clock at the
  // very moment its inputs change, which the kit's model leaves to the simulator's event order.
  task automatic cycle(logic bist_next, int port, access_t access, int word, mask_t mask,
                       bit force_bist_edge);
    logic rise_a;
    logic rise_bist;
    logic bist_late;
    logic switch_high;

    draw_inputs();
    if (access == ACCESS_IDLE) begin
      a_men = 1'b0;
      bist_men = 1'b0;
    end else if (access != ACCESS_RANDOM) begin
      set_access(port, access, word, mask);
    end
    if (tied_clocks) begin
      rise_a = 1'b1;
      rise_bist = 1'b1;
      bist_late = 1'b0;
    end else begin
      rise_a = (access > ACCESS_IDLE && port == FUNCTIONAL_PORT) || $urandom_range(9, 0) < 7;
      rise_bist = (access > ACCESS_IDLE && port == BIST_PORT) || force_bist_edge ||
                  $urandom_range(9, 0) < 7;
      bist_late = $urandom_range(1, 0) == 1;
    end
    switch_high = bist_next != bist_en && rise_a && rise_bist && !force_bist_edge &&
                  access == ACCESS_RANDOM && $urandom_range(1, 0) == 1;
    read_port = -1;

    #1;
    if (bist_next != bist_en && !switch_high) begin
      switch_port(bist_next);
    end
    #2;
    compare("before the edge");

    #1;
    a_clk = rise_a;
    bist_clk = rise_bist && (tied_clocks || !bist_late);
    #1;
    bist_clk = rise_bist;
    if (bist_en && rise_bist) begin
      note_edge(BIST_PORT);
    end else if (!bist_en && rise_a) begin
      note_edge(FUNCTIONAL_PORT);
    end
    ignored_edges += int'(bist_en ? rise_a : rise_bist);

    #1;
    if (switch_high) begin
      switch_port(bist_next);
    end
    #2;
    a_clk = 1'b0;
    bist_clk = 1'b0;
    #1;
    compare("after the edge");
    if (read_port >= 0 && ^kit_dout !== 1'bx) begin
      defined_reads[read_port][read_word]++;
    end
    cycles++;
    #1;
  endtask

  // every word in turn through one port. A BIST sweep is a run of its own, with random
  // functional cycles around it and an idle cycle at each switch of A_BIST_EN.
  task automatic sweep(string name, int port, access_t access, mask_t mask);
    phase = name;
    if (port == BIST_PORT) begin
      repeat (SWEEP_GAP) cycle(1'b0, FUNCTIONAL_PORT, ACCESS_RANDOM, 0, MASK_MIXED, 1'b1);
      cycle(1'b1, BIST_PORT, ACCESS_IDLE, 0, MASK_MIXED, 1'b1);
    end
    for (int word = 0; word < WORDS; word++) begin
      cycle(port == BIST_PORT, port, access, word, mask, 1'b0);
    end
    if (port == BIST_PORT) begin
      cycle(1'b0, FUNCTIONAL_PORT, ACCESS_IDLE, 0, MASK_MIXED, 1'b1);
      repeat (SWEEP_GAP) cycle(1'b0, FUNCTIONAL_PORT, ACCESS_RANDOM, 0, MASK_MIXED, 1'b1);
    end
  endtask

  // random accesses on both ports, the port switched after every session of 2 to 40 cycles or,
  // one time in twenty, of up to 3,000. The first cycle of a session always has a BIST clock
  // rise, so that the stand-in counts every run.
  //
  // With a bit planted, that first cycle is idle on both ports, as the BIST controller keeps it.
  // The stand-in counts the run at that edge, and a read there would race with the count.
  task automatic random_sessions(int count);
    logic bist = bist_en;
    int left = 0;
    bit first;
    phase = "random";
    for (int n = 0; n < count; n++) begin
      first = left == 0;
      if (first) begin
        bist = !bist;
        left = $urandom_range(19, 0) == 0 ? $urandom_range(3000, 2) : $urandom_range(40, 2);
      end
      cycle(bist, FUNCTIONAL_PORT, first && stuck_macro >= 0 ? ACCESS_IDLE : ACCESS_RANDOM, 0,
            MASK_MIXED, first && !tied_clocks);
      left--;
    end
    repeat (SWEEP_GAP) cycle(1'b0, FUNCTIONAL_PORT, ACCESS_RANDOM, 0, MASK_MIXED, 1'b1);
  endtask

  function automatic void read_settings();
    string plant;
    void'($value$plusargs("cycles=%d", random_cycles));
    tied_clocks = $test$plusargs("tied_clocks");
    if ($value$plusargs("stuck_sram=%s", plant)) begin
      if ($sscanf(plant, "%d,%d,%d,%d", stuck_run, stuck_macro, stuck_word, stuck_bit) != 4 ||
          stuck_run < 1 || stuck_macro < 0 || stuck_macro >= MACROS || stuck_word < 0 ||
          stuck_word >= WORDS || stuck_bit < 0 || stuck_bit > 63) begin
        $fatal(1, "SRAM STANDIN FAIL: +stuck_sram=%s is not RUN,MACRO,WORD,BIT", plant);
      end
    end
  endfunction

  function automatic int missing(int port, bit count_reads);
    int words = 0;
    for (int word = 0; word < WORDS; word++) begin
      if ((count_reads ? defined_reads[port][word] : writes[port][word]) == 0) begin
        words++;
      end
    end
    return words;
  endfunction

  initial begin
    int gaps;
    read_settings();

    sweep("functional write", FUNCTIONAL_PORT, ACCESS_WRITE, MASK_ONES);
    sweep("functional read", FUNCTIONAL_PORT, ACCESS_READ, MASK_ONES);
    sweep("bist read", BIST_PORT, ACCESS_READ, MASK_ONES);
    sweep("bist masked write", BIST_PORT, ACCESS_WRITE, MASK_RANDOM);
    sweep("bist read", BIST_PORT, ACCESS_READ, MASK_ONES);
    sweep("functional masked write", FUNCTIONAL_PORT, ACCESS_WRITE, MASK_RANDOM);
    sweep("bist read", BIST_PORT, ACCESS_READ, MASK_ONES);
    sweep("functional read", FUNCTIONAL_PORT, ACCESS_READ, MASK_ONES);
    sweep("bist write", BIST_PORT, ACCESS_WRITE, MASK_ONES);
    random_sessions(random_cycles);
    sweep("functional read", FUNCTIONAL_PORT, ACCESS_READ, MASK_ONES);
    sweep("bist read", BIST_PORT, ACCESS_READ, MASK_ONES);

    $display("%0d cycles, %0d functional and %0d BIST edges, %0d edges of the other port's clock",
             cycles, edges[FUNCTIONAL_PORT], edges[BIST_PORT], ignored_edges);
    $display("%0d port switches, %0d BIST runs, %0d masked writes, %0d write-through reads",
             port_switches, bist_runs, masked_writes, write_throughs);
    $display("%0d bits compared, %0d bits skipped where the kit's output is unknown", compared_bits,
             unknown_bits);

    gaps = 0;
    for (int port = 0; port < 2; port++) begin
      if (missing(port, 1'b0) != 0 || missing(port, 1'b1) != 0) begin
        $display("coverage: %s port left %0d words unwritten and %0d words unread",
                 port == BIST_PORT ? "BIST" : "functional", missing(port, 1'b0),
                 missing(port, 1'b1));
        gaps++;
      end
    end
    if (stuck_macro >= 0) begin
      $display("%0d reads of word %0d in BIST run %0d with bit %0d stuck in macro %0d", stuck_reads,
               stuck_word, stuck_run, stuck_bit, stuck_macro);
      if (stuck_reads == 0) begin
        $display("coverage: BIST run %0d never read word %0d", stuck_run, stuck_word);
        gaps++;
      end
    end

    if (mismatches == 0 && gaps == 0) begin
      $display("SRAM STANDIN PASS");
      $finish;
    end else begin
      $fatal(1, "SRAM STANDIN FAIL: %0d mismatches, %0d coverage gaps", mismatches, gaps);
    end
  end

endmodule
