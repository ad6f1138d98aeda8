module pseq_regs
  import pseq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              reg_wr,
  input  logic              reg_rd,
  input  logic [7:0]        reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]       reg_rdata,
  output logic              reg_rvalid,
  output logic [7:0]        ch_enable,
  output logic [7:0]        pad_value,
  output logic [31:0]       drive_format,
  output logic [15:0]       strobe_mid,
  output logic [7:0][15:0]  ch_length,
  output logic [7:0][15:0]  ch_pad,
  output logic [7:0][15:0]  ch_repeat,
  output logic              start,
  output logic              stop,
  output logic              load_reset_cmd,
  output logic              prog_load,
  output logic              bist_start,
  output logic              clear_status,
  output logic [3:0]        bist_inject_sel,
  output logic              bist_inject_en,
  input  logic              running,
  input  logic              load_clear,
  input  logic              prog_open,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic [9:0]        bist_pass,
  input  logic [7:0]        parity_error,
  input  logic              load_error,
  input  logic [31:0]       underrun_count,
  input  logic [31:0]       vector_count,
  input  logic [31:0]       fail_count,
  input  logic [9:0]        fail_log_count,
  input  logic              fail_log_full,
  input  logic              fail_seen,
  input  logic              strobe_fail,
  input  logic [7:0][15:0]  ch_remaining,
  input  word_ptr_t [7:0]   ch_words,
  output logic              fl_rd_req,
  output logic [8:0]        fl_rd_addr,
  input  logic              fl_rd_ack,
  input  logic [31:0]       fl_rd_data,
  input  logic [15:0]       revision,
  output logic              hold_fail
);

  // The compare pointer reaches words only in the blocks ahead of the drive pointer's own block,
  // and 1,336 of their entries stay for the pointers' positions and the prefetch queues.
  localparam int BLOCK_ENTRIES = 21 * BLOCK_WORDS;
  localparam logic [15:0] PAD_LIMIT = 16'((BUFFER_BLOCKS - 1) * BLOCK_ENTRIES - 1336);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CHANNEL_ENABLE = 8'h03;
  localparam logic [7:0] ADDR_PAD_VALUE = 8'h04;
  localparam logic [7:0] ADDR_DRIVE_FORMAT_CH = 8'h05;
  localparam logic [7:0] ADDR_DRIVE_FORMAT_PAR = 8'h06;
  localparam logic [7:0] ADDR_STROBE_CH = 8'h07;
  localparam logic [7:0] ADDR_STROBE_PAR = 8'h08;
  localparam logic [7:0] ADDR_UNDERRUN_COUNT = 8'h09;
  localparam logic [7:0] ADDR_VECTOR_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_FAIL_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_FAIL_LOG_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_FAIL_LOG_ADDR = 8'h0D;
  localparam logic [7:0] ADDR_FAIL_LOG_DATA = 8'h0E;
  localparam logic [7:0] ADDR_PARITY_ERROR = 8'h0F;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h10;
  localparam logic [7:0] ADDR_BIST_CONTROL = 8'h11;
  localparam logic [7:0] ADDR_RUN_OPTIONS = 8'h12;
  localparam logic [7:0] ADDR_REVISION = 8'h13;

  // control bits
  localparam int START_BIT = 0;
  localparam int STOP_BIT = 1;
  localparam int LOAD_RESET_BIT = 2;
  localparam int PROG_LOAD_BIT = 3;
  localparam int BIST_START_BIT = 4;
  localparam int CLEAR_STATUS_BIT = 5;

  logic             config_space;
  logic             descriptor_space;
  logic [2:0]       descriptor_channel;
  logic [1:0]       descriptor_field;
  logic             config_write;
  logic             config_refused;
  logic             options_write;
  logic             options_refused;
  logic             stop_on_fail;
  logic             options_clk;
  logic             bist_control_write;
  logic             bist_control_refused;
  logic             control_write;
  logic [5:0]       command;
  logic             start_blocked;
  logic             start_accept;
  logic             start_access_refused;
  logic             start_desc_refused;
  logic             busy_refused;
  logic             prog_load_refused;
  logic             bist_start_refused;
  logic             clear_now;
  logic             access_error_now;
  logic             fail_log_read;
  logic             fail_log_refused;
  logic             fail_log_done;
  logic             descriptor_bad;
  logic             desc_error_q;
  logic             desc_error_sticky;
  logic             access_error_sticky;
  logic             load_error_sticky;
  logic [7:0]       parity_sticky;
  logic [31:0]      status_word;
  logic [31:0]      read_word;
  logic [5:0]       global_write;
  logic [5:0]       global_clk;
  logic             parity_clk;
  logic             address_write;
  logic             address_clk;
  logic             read_answer;
  logic             rdata_clk;
  logic [15:0]      drive_format_ch;
  logic [15:0]      drive_format_par;
  logic [7:0]       strobe_mid_ch;
  logic [7:0]       strobe_mid_par;

  // decode
  assign config_space = (reg_addr >= ADDR_CHANNEL_ENABLE && reg_addr <= ADDR_STROBE_PAR) || descriptor_space;
  assign descriptor_space = reg_addr[7:5] == 3'b001;
  assign descriptor_channel = reg_addr[4:2];
  assign descriptor_field = reg_addr[1:0];
  assign config_write = reg_wr & config_space & ~running;
  assign config_refused = reg_wr & config_space & running;
  assign control_write = reg_wr & (reg_addr == ADDR_CONTROL);
  assign command = control_write ? reg_wdata[5:0] : '0;

  // run options are static during a run like the configuration, but decoded apart from it so
  // that the configuration registers' write enables stay as they were in release 1.0
  assign options_write = reg_wr & (reg_addr == ADDR_RUN_OPTIONS) & ~running;
  assign options_refused = reg_wr & (reg_addr == ADDR_RUN_OPTIONS) & running;

  // the BIST selection is static while BIST runs
  assign bist_control_write = reg_wr & (reg_addr == ADDR_BIST_CONTROL) & ~bist_running;
  assign bist_control_refused = reg_wr & (reg_addr == ADDR_BIST_CONTROL) & bist_running;

  // commands of one write act in the order CLEAR_STATUS, LOAD_RESET, PROG_LOAD, STOP,
  // START, BIST_START, each seeing the state that the ones before it leave
  assign start_blocked = command[STOP_BIT] | command[LOAD_RESET_BIT];
  assign start_access_refused = command[START_BIT] & (start_blocked | running | load_clear | bist_running);
  assign start_desc_refused = command[START_BIT] & desc_error_q;
  assign start_accept = command[START_BIT] & ~start_access_refused & ~start_desc_refused;
  assign prog_load_refused = command[PROG_LOAD_BIT] & (running | load_clear | bist_running | command[LOAD_RESET_BIT]);
  assign bist_start_refused = command[BIST_START_BIT] & (running | bist_running | start_accept);
  assign busy_refused = (running & command[LOAD_RESET_BIT]) | prog_load_refused | bist_start_refused;
  assign clear_now = command[CLEAR_STATUS_BIT];

  assign fail_log_read = reg_rd & (reg_addr == ADDR_FAIL_LOG_DATA);
  assign fail_log_refused = fail_log_read & bist_running;
  assign fail_log_done = fl_rd_req & fl_rd_ack;

  assign access_error_now = config_refused | options_refused | bist_control_refused | start_access_refused
                          | busy_refused | fail_log_refused;

  // descriptor check over the enabled channels
  always_comb begin
    descriptor_bad = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (ch_enable[c] && (ch_length[c] == '0 || ch_repeat[c] == '0 || ch_pad[c] > PAD_LIMIT)) begin
        descriptor_bad = 1'b1;
      end
    end
  end

  // command pulses, a failing strobe under STOP_ON_FAIL acting as a STOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      stop <= 1'b0;
      load_reset_cmd <= 1'b0;
      prog_load <= 1'b0;
      bist_start <= 1'b0;
      clear_status <= 1'b0;
      desc_error_q <= 1'b0;
    end else begin
      start <= start_accept;
      stop <= command[STOP_BIT] | (stop_on_fail & strobe_fail);
      load_reset_cmd <= command[LOAD_RESET_BIT] & ~running;
      prog_load <= command[PROG_LOAD_BIT] & ~prog_load_refused;
      bist_start <= command[BIST_START_BIT] & ~bist_start_refused;
      clear_status <= clear_now;
      desc_error_q <= descriptor_bad;
    end
  end

  // sticky status, a clear in the same write comes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_error_sticky <= 1'b0;
      access_error_sticky <= 1'b0;
      load_error_sticky <= 1'b0;
    end else begin
      desc_error_sticky <= (desc_error_sticky & ~clear_now) | start_desc_refused;
      access_error_sticky <= (access_error_sticky & ~clear_now) | access_error_now;
      load_error_sticky <= (load_error_sticky & ~clear_now) | load_error;
    end
  end

  pseq_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (clear_now | (|parity_error)),
    .test_enable (test_mode),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_sticky <= '0;
    end else begin
      parity_sticky <= (parity_sticky & ~{8{clear_now}}) | parity_error;
    end
  end

  // configuration, one clock gate per written register
  assign global_write[0] = config_write & (reg_addr == ADDR_CHANNEL_ENABLE);
  assign global_write[1] = config_write & (reg_addr == ADDR_PAD_VALUE);
  assign global_write[2] = config_write & (reg_addr == ADDR_DRIVE_FORMAT_CH);
  assign global_write[3] = config_write & (reg_addr == ADDR_DRIVE_FORMAT_PAR);
  assign global_write[4] = config_write & (reg_addr == ADDR_STROBE_CH);
  assign global_write[5] = config_write & (reg_addr == ADDR_STROBE_PAR);

  for (genvar g = 0; g < 6; g++) begin : g_global_gate
    pseq_clock_gate u_global_gate (
      .clk         (clk),
      .enable      (global_write[g]),
      .test_enable (test_mode),
      .gated_clk   (global_clk[g])
    );
  end

  always_ff @(posedge global_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      ch_enable <= '0;
    end else begin
      ch_enable <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge global_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      pad_value <= '0;
    end else begin
      pad_value <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge global_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      drive_format_ch <= '0;
    end else begin
      drive_format_ch <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge global_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      drive_format_par <= '0;
    end else begin
      drive_format_par <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge global_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      strobe_mid_ch <= '0;
    end else begin
      strobe_mid_ch <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge global_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      strobe_mid_par <= '0;
    end else begin
      strobe_mid_par <= reg_wdata[7:0];
    end
  end

  assign drive_format = {drive_format_par, drive_format_ch};
  assign strobe_mid = {strobe_mid_par, strobe_mid_ch};

  // descriptors
  for (genvar c = 0; c < 8; c++) begin : g_descriptor
    logic [2:0] field_write;
    logic [2:0] field_clk;
    logic [15:0] ch_length_q;
    logic [15:0] ch_pad_q;
    logic [15:0] ch_repeat_q;

    for (genvar f = 0; f < 3; f++) begin : g_field_gate
      assign field_write[f] = config_write & descriptor_space & (descriptor_channel == 3'(c))
                            & (descriptor_field == 2'(f));

      pseq_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (field_write[f]),
        .test_enable (test_mode),
        .gated_clk   (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        ch_length_q <= '0;
      end else begin
        ch_length_q <= reg_wdata[15:0];
      end
    end

    always_ff @(posedge field_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        ch_pad_q <= '0;
      end else begin
        ch_pad_q <= reg_wdata[15:0];
      end
    end

    always_ff @(posedge field_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        ch_repeat_q <= '0;
      end else begin
        ch_repeat_q <= reg_wdata[15:0];
      end
    end

    assign ch_length[c] = ch_length_q;
    assign ch_pad[c] = ch_pad_q;
    assign ch_repeat[c] = ch_repeat_q;
  end

  // BIST selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_inject_sel <= '0;
      bist_inject_en <= 1'b0;
    end else if (bist_control_write) begin
      bist_inject_sel <= reg_wdata[3:0];
      bist_inject_en <= reg_wdata[4];
    end
  end

  // run options
  pseq_clock_gate u_options_gate (
    .clk         (clk),
    .enable      (options_write),
    .test_enable (test_mode),
    .gated_clk   (options_clk)
  );

  always_ff @(posedge options_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_on_fail <= 1'b0;
      hold_fail <= 1'b0;
    end else begin
      stop_on_fail <= reg_wdata[0];
      hold_fail <= reg_wdata[1];
    end
  end

  // fail log read port, a write of the address wins over the increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_rd_req <= 1'b0;
    end else if (fail_log_done) begin
      fl_rd_req <= 1'b0;
    end else if (fail_log_read && !bist_running) begin
      fl_rd_req <= 1'b1;
    end
  end

  assign address_write = reg_wr & (reg_addr == ADDR_FAIL_LOG_ADDR);

  pseq_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_write | fail_log_done),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_rd_addr <= '0;
    end else if (address_write) begin
      fl_rd_addr <= reg_wdata[8:0];
    end else begin
      fl_rd_addr <= fl_rd_addr + 9'd1;
    end
  end

  // read data
  assign status_word = {21'd0, prog_open, fail_log_full, fail_seen, load_error_sticky, |parity_sticky,
                        access_error_sticky, desc_error_sticky, bist_done, bist_running, load_clear, running};

  always_comb begin
    read_word = '0;
    case (reg_addr)
      ADDR_ID: read_word = CHIP_ID;
      ADDR_STATUS: read_word = status_word;
      ADDR_CHANNEL_ENABLE: read_word[7:0] = ch_enable;
      ADDR_PAD_VALUE: read_word[7:0] = pad_value;
      ADDR_DRIVE_FORMAT_CH: read_word[15:0] = drive_format[15:0];
      ADDR_DRIVE_FORMAT_PAR: read_word[15:0] = drive_format[31:16];
      ADDR_STROBE_CH: read_word[7:0] = strobe_mid[7:0];
      ADDR_STROBE_PAR: read_word[7:0] = strobe_mid[15:8];
      ADDR_UNDERRUN_COUNT: read_word = underrun_count;
      ADDR_VECTOR_COUNT: read_word = vector_count;
      ADDR_FAIL_COUNT: read_word = fail_count;
      ADDR_FAIL_LOG_COUNT: read_word[9:0] = fail_log_count;
      ADDR_FAIL_LOG_ADDR: read_word[8:0] = fl_rd_addr;
      ADDR_PARITY_ERROR: read_word[7:0] = parity_sticky;
      ADDR_BIST_RESULT: read_word[17:0] = {bist_running, bist_done, 6'd0, bist_pass};
      ADDR_BIST_CONTROL: read_word[4:0] = {bist_inject_en, bist_inject_sel};
      ADDR_RUN_OPTIONS: read_word[1:0] = {hold_fail, stop_on_fail};
      ADDR_REVISION: read_word[15:0] = revision;
      default: begin
        if (descriptor_space) begin
          case (descriptor_field)
            2'd0: read_word[15:0] = ch_length[descriptor_channel];
            2'd1: read_word[15:0] = ch_pad[descriptor_channel];
            2'd2: read_word[15:0] = ch_repeat[descriptor_channel];
            default: begin
              read_word[BUFFER_ADDR_BITS+16:0] = {ch_words[descriptor_channel],
                                                  ch_remaining[descriptor_channel]};
            end
          endcase
        end
      end
    endcase
  end

  // every read answers once, the fail log when its port acknowledges
  assign read_answer = fail_log_done | (reg_rd & ~fail_log_read) | fail_log_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= read_answer;
    end
  end

  pseq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_answer),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (fail_log_done) begin
      reg_rdata <= fl_rd_data;
    end else if (fail_log_refused) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_word;
    end
  end

endmodule
