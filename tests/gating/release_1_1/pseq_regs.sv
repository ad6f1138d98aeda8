module pseq_regs (
  input  logic              clk,
  input  logic              rst_n,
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
  input  logic [7:0][10:0]  ch_words,
  output logic              fl_rd_req,
  output logic [8:0]        fl_rd_addr,
  input  logic              fl_rd_ack,
  input  logic [31:0]       fl_rd_data
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4551;
  localparam logic [15:0] PAD_LIMIT = 16'd20000;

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
  logic             bist_control_write;
  logic             bist_control_refused;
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

  assign bist_control_write = reg_wr & (reg_addr == ADDR_BIST_CONTROL) & ~bist_running;
  assign bist_control_refused = reg_wr & (reg_addr == ADDR_BIST_CONTROL) & bist_running;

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
      parity_sticky <= '0;
    end else begin
      desc_error_sticky <= (desc_error_sticky & ~clear_now) | start_desc_refused;
      access_error_sticky <= (access_error_sticky & ~clear_now) | access_error_now;
      load_error_sticky <= (load_error_sticky & ~clear_now) | load_error;
      parity_sticky <= (parity_sticky & ~{8{clear_now}}) | parity_error;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_enable <= '0;
      pad_value <= '0;
      drive_format <= '0;
      strobe_mid <= '0;
      ch_length <= '0;
      ch_pad <= '0;
      ch_repeat <= '0;
    end else if (config_write) begin
      case (reg_addr)
        ADDR_CHANNEL_ENABLE: ch_enable <= reg_wdata[7:0];
        ADDR_PAD_VALUE: pad_value <= reg_wdata[7:0];
        ADDR_DRIVE_FORMAT_CH: drive_format[15:0] <= reg_wdata[15:0];
        ADDR_DRIVE_FORMAT_PAR: drive_format[31:16] <= reg_wdata[15:0];
        ADDR_STROBE_CH: strobe_mid[7:0] <= reg_wdata[7:0];
        ADDR_STROBE_PAR: strobe_mid[15:8] <= reg_wdata[7:0];
        default: begin
          if (descriptor_space) begin
            case (descriptor_field)
              2'd0: ch_length[descriptor_channel] <= reg_wdata[15:0];
              2'd1: ch_pad[descriptor_channel] <= reg_wdata[15:0];
              2'd2: ch_repeat[descriptor_channel] <= reg_wdata[15:0];
              default: ;
            endcase
          end
        end
      endcase
    end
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_on_fail <= 1'b0;
    end else if (options_write) begin
      stop_on_fail <= reg_wdata[0];
    end
  end

  // fail log read port, a write of the address wins over the increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_rd_req <= 1'b0;
      fl_rd_addr <= '0;
    end else begin
      if (fail_log_done) begin
        fl_rd_req <= 1'b0;
      end else if (fail_log_read && !bist_running) begin
        fl_rd_req <= 1'b1;
      end
      if (reg_wr && reg_addr == ADDR_FAIL_LOG_ADDR) begin
        fl_rd_addr <= reg_wdata[8:0];
      end else if (fail_log_done) begin
        fl_rd_addr <= fl_rd_addr + 9'd1;
      end
    end
  end

  // read data
  assign status_word = {21'd0, prog_open, fail_log_full, fail_seen, load_error_sticky, |parity_sticky,
                        access_error_sticky, desc_error_sticky, bist_done, bist_running, load_clear, running};

  always_comb begin
    read_word = '0;
    case (reg_addr)
      ADDR_ID: read_word = ID_VALUE;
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
      ADDR_RUN_OPTIONS: read_word[0] = stop_on_fail;
      default: begin
        if (descriptor_space) begin
          case (descriptor_field)
            2'd0: read_word[15:0] = ch_length[descriptor_channel];
            2'd1: read_word[15:0] = ch_pad[descriptor_channel];
            2'd2: read_word[15:0] = ch_repeat[descriptor_channel];
            default: read_word[26:0] = {ch_words[descriptor_channel], ch_remaining[descriptor_channel]};
          endcase
        end
      end
    endcase
  end

  // every read answers once, the fail log when its port acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_rvalid <= fail_log_done | (reg_rd & ~fail_log_read) | fail_log_refused;
      if (fail_log_done) begin
        reg_rdata <= fl_rd_data;
      end else if (fail_log_refused) begin
        reg_rdata <= '0;
      end else if (reg_rd && !fail_log_read) begin
        reg_rdata <= read_word;
      end
    end
  end

endmodule
