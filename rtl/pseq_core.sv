module pseq_core
  import pseq_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ld_clk,
  input  logic        ld_valid,
  input  logic [15:0] ld_data,
  output logic        ld_credit,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [7:0]  ch_drive,
  input  logic [7:0]  ch_compare,
  output logic [7:0]  par_drive,
  input  logic [7:0]  par_compare,
  output logic        pass_fail,
  output logic        busy
);

  // clocks and resets
  logic core_rst_n;
  logic load_clear;
  logic ld_clk_g;
  logic status_clk;
  logic ld_rst_n;
  logic spi_clk_g;
  logic spi_rst_n;
  logic vec_clk;
  logic vec_clk_mid;
  logic vec_phase;
  logic vec_play;

  // register interface
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_rvalid;

  // configuration
  logic [7:0]       ch_enable;
  logic [7:0]       pad_value;
  logic [31:0]      drive_format;
  logic [15:0]      strobe_mid;
  logic [7:0][15:0] ch_length;
  logic [7:0][15:0] ch_pad;
  logic [7:0][15:0] ch_repeat;
  logic             start;
  logic             stop;
  logic             load_reset_cmd;
  logic             prog_load;
  logic             bist_start;
  logic             clear_status;
  logic [3:0]       bist_inject_sel;
  logic             bist_inject_en;
  logic             hold_fail;

  // load distribution bus
  logic        bus_valid;
  logic [3:0]  bus_buffer;
  logic [63:0] bus_data;
  logic [7:0]  credit;
  logic        port_load_error;
  logic        par_load_error;
  logic [7:0]  ch_overflow;

  // vector stream
  logic             stream_advance;
  logic             stream_shift;
  logic             stream_first;
  logic [7:0]       ch_ready;
  logic [7:0]       ch_ready_first;
  logic [7:0]       ch_eoc;
  logic [7:0]       ch_pattern;
  logic [7:0]       ch_drive_bit;
  logic [7:0]       ch_expect;
  logic [7:0]       ch_mask;
  logic [7:0]       par_drive_bits;
  logic [7:0]       par_expect;
  logic [7:0]       par_mask;
  logic [7:0]       ch_parity_error;
  logic [7:0][15:0] ch_remaining;
  word_ptr_t [7:0]  ch_words;
  logic             running;
  logic             prog_open;
  logic             cur_played;
  logic [31:0]      cur_vector;
  logic [31:0]      underrun_count;
  logic [31:0]      vector_count;

  // compare and fail log
  logic [15:0] cmp_start;
  logic [15:0] cmp_mid;
  logic [31:0] fail_count;
  logic [9:0]  fail_log_count;
  logic        fail_log_full;
  logic        fail_seen;
  logic        strobe_fail;
  logic        fl_rd_req;
  logic [8:0]  fl_rd_addr;
  logic        fl_rd_ack;
  logic [31:0] fl_rd_data;

  // revision
  logic [15:0] revision;

  // BIST
  bist_bus_t  bist_bus;
  logic       bist_busy;
  logic       bist_hold;
  logic       bist_running;
  logic       bist_done;
  logic [9:0] bist_fail;
  logic [9:0] bist_pass;

  // scan chain ends, stitched after placement
  logic [15:0] scan_out;

  assign scan_out = '0;

  pseq_clkrst u_clkrst (
    .clk            (clk),
    .ld_clk         (ld_clk),
    .spi_sclk       (spi_sclk),
    .rst_n          (rst_n),
    .spi_cs_n       (spi_cs_n),
    .test_mode      (test_mode),
    .load_reset_cmd (load_reset_cmd),
    .bist_hold      (bist_hold),
    .vec_play       (vec_play),
    .core_rst_n     (core_rst_n),
    .load_clear     (load_clear),
    .ld_clk_g       (ld_clk_g),
    .status_clk     (status_clk),
    .ld_rst_n       (ld_rst_n),
    .spi_clk_g      (spi_clk_g),
    .spi_rst_n      (spi_rst_n),
    .vec_clk        (vec_clk),
    .vec_clk_mid    (vec_clk_mid),
    .vec_phase      (vec_phase)
  );

  pseq_spi u_spi (
    .spi_clk_g  (spi_clk_g),
    .spi_rst_n  (spi_rst_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .reg_wr     (reg_wr),
    .reg_rd     (reg_rd),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_rvalid (reg_rvalid)
  );

  pseq_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_rvalid      (reg_rvalid),
    .ch_enable       (ch_enable),
    .pad_value       (pad_value),
    .drive_format    (drive_format),
    .strobe_mid      (strobe_mid),
    .ch_length       (ch_length),
    .ch_pad          (ch_pad),
    .ch_repeat       (ch_repeat),
    .start           (start),
    .stop            (stop),
    .load_reset_cmd  (load_reset_cmd),
    .prog_load       (prog_load),
    .bist_start      (bist_start),
    .clear_status    (clear_status),
    .bist_inject_sel (bist_inject_sel),
    .bist_inject_en  (bist_inject_en),
    .running         (running),
    .load_clear      (load_clear),
    .prog_open       (prog_open),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .parity_error    (ch_parity_error),
    .load_error      (port_load_error | par_load_error | (|ch_overflow)),
    .underrun_count  (underrun_count),
    .vector_count    (vector_count),
    .fail_count      (fail_count),
    .fail_log_count  (fail_log_count),
    .fail_log_full   (fail_log_full),
    .fail_seen       (fail_seen),
    .strobe_fail     (strobe_fail),
    .ch_remaining    (ch_remaining),
    .ch_words        (ch_words),
    .fl_rd_req       (fl_rd_req),
    .fl_rd_addr      (fl_rd_addr),
    .fl_rd_ack       (fl_rd_ack),
    .fl_rd_data      (fl_rd_data),
    .revision        (revision),
    .hold_fail       (hold_fail)
  );

  pseq_load_port u_load_port (
    .ld_clk_g   (ld_clk_g),
    .ld_rst_n   (ld_rst_n),
    .ld_valid   (ld_valid),
    .ld_data    (ld_data),
    .ld_credit  (ld_credit),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .load_clear (load_clear),
    .credit     (credit),
    .bus_valid  (bus_valid),
    .bus_buffer (bus_buffer),
    .bus_data   (bus_data),
    .load_error (port_load_error)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    pseq_channel #(
      .PREFETCH_DEPTH (PREFETCH_DEPTH),
      .INDEX          (c)
    ) u_channel (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .load_clear     (load_clear),
      .enable         (ch_enable[c]),
      .pad_value      (pad_value[c]),
      .length         (ch_length[c]),
      .pad            (ch_pad[c]),
      .repeat_count   (ch_repeat[c]),
      .start          (start),
      .bus_valid      (bus_valid),
      .bus_buffer     (bus_buffer),
      .bus_data       (bus_data),
      .credit         (credit[c]),
      .vec_phase      (vec_phase),
      .stream_advance (stream_advance),
      .stream_shift   (stream_shift),
      .stream_first   (stream_first),
      .ready          (ch_ready[c]),
      .ready_first    (ch_ready_first[c]),
      .eoc            (ch_eoc[c]),
      .in_pattern     (ch_pattern[c]),
      .drive          (ch_drive_bit[c]),
      .expect_bit     (ch_expect[c]),
      .mask_bit       (ch_mask[c]),
      .parity_error   (ch_parity_error[c]),
      .load_overflow  (ch_overflow[c]),
      .remaining      (ch_remaining[c]),
      .words          (ch_words[c]),
      .bist_bus       (bist_bus),
      .bist_busy      (bist_busy),
      .bist_fail      (bist_fail[c])
    );
  end

  pseq_parallel u_parallel (
    .clk            (clk),
    .status_clk     (status_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .load_clear     (load_clear),
    .start          (start),
    .stop           (stop),
    .prog_load      (prog_load),
    .vec_phase      (vec_phase),
    .bus_valid      (bus_valid),
    .bus_buffer     (bus_buffer),
    .bus_data       (bus_data),
    .load_error     (par_load_error),
    .ch_enable      (ch_enable),
    .ch_ready       (ch_ready),
    .ch_ready_first (ch_ready_first),
    .ch_eoc         (ch_eoc),
    .ch_pattern     (ch_pattern),
    .ch_repeat      (ch_repeat),
    .stream_advance (stream_advance),
    .stream_shift   (stream_shift),
    .stream_first   (stream_first),
    .vec_play       (vec_play),
    .drive          (par_drive_bits),
    .expect_bits    (par_expect),
    .mask_bits      (par_mask),
    .running        (running),
    .busy           (busy),
    .prog_open      (prog_open),
    .cur_played     (cur_played),
    .cur_vector     (cur_vector),
    .underrun_count (underrun_count),
    .vector_count   (vector_count),
    .bist_bus       (bist_bus),
    .bist_busy      (bist_busy),
    .bist_fail      (bist_fail[8])
  );

  pseq_vector_io u_vector_io (
    .vec_clk      (vec_clk),
    .vec_clk_mid  (vec_clk_mid),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .drive_format (drive_format),
    .drive        ({par_drive_bits, ch_drive_bit}),
    .scan_out     (scan_out),
    .drive_pin    ({par_drive, ch_drive}),
    .compare_pin  ({par_compare, ch_compare}),
    .cmp_start    (cmp_start),
    .cmp_mid      (cmp_mid)
  );

  pseq_fail_log u_fail_log (
    .clk          (clk),
    .status_clk   (status_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .vec_phase    (vec_phase),
    .cmp_start    (cmp_start),
    .cmp_mid      (cmp_mid),
    .expect_bits  ({par_expect, ch_expect}),
    .mask_bits    ({par_mask, ch_mask}),
    .strobe_mid   (strobe_mid),
    .cur_played   (cur_played),
    .cur_vector   (cur_vector),
    .start        (start),
    .clear_status (clear_status),
    .hold_fail    (hold_fail),
    .pass_fail    (pass_fail),
    .strobe_fail  (strobe_fail),
    .fail_count   (fail_count),
    .log_count    (fail_log_count),
    .log_full     (fail_log_full),
    .fail_seen    (fail_seen),
    .rd_req       (fl_rd_req),
    .rd_addr      (fl_rd_addr),
    .rd_ack       (fl_rd_ack),
    .rd_data      (fl_rd_data),
    .bist_bus     (bist_bus),
    .bist_busy    (bist_busy),
    .bist_fail    (bist_fail[9])
  );

  pseq_bist u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .start      (bist_start),
    .inject_sel (bist_inject_sel),
    .inject_en  (bist_inject_en),
    .bist_bus   (bist_bus),
    .bist_busy  (bist_busy),
    .bist_hold  (bist_hold),
    .running    (bist_running),
    .done       (bist_done),
    .fail       (bist_fail),
    .pass       (bist_pass)
  );

  pseq_revision #(
    .MAJOR (REVISION_MAJOR),
    .MINOR (REVISION_MINOR)
  ) revision_cells (
    .revision (revision)
  );

  // spare cells for metal-only changes, in clusters beside the logic of each unit
  pseq_spare_cluster spare_channel_0 ();

  pseq_spare_cluster spare_channel_1 ();

  pseq_spare_cluster spare_channel_2 ();

  pseq_spare_cluster spare_channel_3 ();

  pseq_spare_cluster spare_channel_4 ();

  pseq_spare_cluster spare_channel_5 ();

  pseq_spare_cluster spare_channel_6 ();

  pseq_spare_cluster spare_channel_7 ();

  pseq_spare_cluster spare_parallel_0 ();

  pseq_spare_cluster spare_parallel_1 ();

  pseq_spare_cluster spare_parallel_2 ();

  pseq_spare_cluster spare_fail_log ();

  pseq_spare_cluster spare_fail_log_1 ();

  pseq_spare_cluster spare_regs ();

  pseq_spare_cluster spare_regs_1 ();

  pseq_spare_cluster spare_spi ();

  pseq_spare_cluster spare_bist ();

  pseq_spare_cluster spare_vector_io ();

  pseq_spare_cluster spare_clkrst ();

  pseq_spare_cluster spare_load_port_0 ();

  pseq_spare_cluster spare_load_port_1 ();

  pseq_spare_cluster spare_load_port_2 ();

  pseq_spare_cluster spare_load_port_3 ();

endmodule
