logic        options_hold;
logic        hold_read;
logic [31:0] hold_rdata;

// Release 1.1 has no HOLD_FAIL. The bit is written with STOP_ON_FAIL by an accepted write of
// RUN_OPTIONS (0x12) and read at bit 1 at each edge where release 1.1 loads reg_rdata. This
// text follows regs_revision.svh, whose read it extends.
always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    options_hold <= 1'b0;
  end else if (reg_wr && reg_addr == 8'h12 && !running) begin
    options_hold <= reg_wdata[1];
  end
end

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    hold_read <= 1'b0;
  end else if (rdata_load) begin
    hold_read <= ~fail_log_answer & reg_rd & (reg_addr == 8'h12) & options_hold;
  end
end

assign hold_rdata = revision_rdata | {30'd0, hold_read, 1'b0};
