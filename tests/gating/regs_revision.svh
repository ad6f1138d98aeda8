logic        fail_log_answer;
logic        rdata_load;
logic        revision_read;
logic [15:0] revision_word;
logic [31:0] revision_rdata;

// Release 1.1 answers a read of 0x13 (REVISION) with zero. The revision input is taken at
// every edge where release 1.1 loads reg_rdata, so the read keeps release 1.1's timing and the
// new register is compared for every value of revision.
assign fail_log_answer = u_unit.fl_rd_req & fl_rd_ack;
assign rdata_load = fail_log_answer | (reg_rd & ((reg_addr != 8'h0E) | bist_running));

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    revision_read <= 1'b0;
    revision_word <= '0;
  end else if (rdata_load) begin
    revision_read <= ~fail_log_answer & reg_rd & (reg_addr == 8'h13);
    revision_word <= revision;
  end
end

assign revision_rdata = u_unit.reg_rdata | {16'd0, revision_read ? revision_word : 16'd0};
