module pseq_spi (
  input  logic        spi_clk_g,
  input  logic        spi_rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_wr,
  output logic        reg_rd,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_rvalid
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;
  localparam logic [5:0] LAST_COUNT = 6'd63;
  localparam logic [5:0] COMMAND_END = 6'd7;
  localparam logic [5:0] ADDRESS_END = 6'd15;
  localparam logic [5:0] DUMMY_END = 6'd23;
  localparam logic [5:0] WRITE_END = 6'd47;

  // frame side
  logic [5:0]  bit_count;
  logic [30:0] rx_shift;
  logic [7:0]  rx_byte;
  logic        command_write;
  logic        command_read;
  logic        read_request;
  logic        read_ack_spi;
  logic [30:0] tx_shift;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        write_idle;
  logic        frame_open;

  // core side
  logic        open_sync;
  logic        open_prev;
  logic        frame_end;
  logic        read_request_sync;
  logic        write_take;
  logic        read_issue;
  logic        read_seen;
  logic        read_wait;
  logic        read_ack;
  logic [31:0] read_data;

  assign rx_byte = {rx_shift[6:0], spi_mosi};

  // frame counter, command and read request
  always_ff @(posedge spi_clk_g or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      bit_count <= '0;
      rx_shift <= '0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      read_request <= 1'b0;
    end else begin
      if (bit_count != LAST_COUNT) begin
        bit_count <= bit_count + 6'd1;
      end
      rx_shift <= {rx_shift[29:0], spi_mosi};
      if (bit_count == COMMAND_END) begin
        command_write <= rx_byte == COMMAND_WRITE;
        command_read <= rx_byte == COMMAND_READ;
      end
      if (bit_count == ADDRESS_END && command_read) begin
        read_request <= 1'b1;
      end
    end
  end

  // miso shift register
  // read data is loaded only after the acknowledge has passed its synchronizer,
  // so a core that answers late or is held in reset reads as all ones
  always_ff @(posedge spi_clk_g or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      spi_miso <= 1'b0;
      tx_shift <= '0;
    end else if (bit_count == DUMMY_END && command_read) begin
      if (read_ack_spi) begin
        {spi_miso, tx_shift} <= read_data;
      end else begin
        {spi_miso, tx_shift} <= '1;
      end
    end else begin
      {spi_miso, tx_shift} <= {tx_shift, 1'b0};
    end
  end

  // held across the frame reset for the core, which takes them after spi_cs_n
  // rises, so these flops have no reset
  always_ff @(posedge spi_clk_g) begin
    if (bit_count == ADDRESS_END && (command_read || command_write)) begin
      held_addr <= rx_byte;
    end
    if (bit_count == WRITE_END && command_write) begin
      held_wdata <= {rx_shift, spi_mosi};
    end
    if (bit_count == '0) begin
      write_idle <= 1'b1;
    end else if (bit_count == WRITE_END && command_write) begin
      write_idle <= 1'b0;
    end
  end

  // the core sees the end of a frame when frame_open falls; synchronizing a flop rather
  // than the spi_cs_n pin keeps the pin's 18 ns input delay out of the crossing
  always_ff @(posedge spi_clk_g or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= 1'b1;
    end
  end

  pseq_sync u_sync_read_ack (
    .clk   (spi_clk_g),
    .rst_n (spi_rst_n),
    .d     (read_ack),
    .q     (read_ack_spi)
  );

  // crossings into the core clock
  pseq_sync u_sync_frame_open (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (frame_open),
    .q     (open_sync)
  );

  pseq_sync u_sync_read_request (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (read_request),
    .q     (read_request_sync)
  );

  // write_idle and the held registers are sampled without a synchronizer here
  // because they have been still since the last clock edge of the frame
  assign frame_end = open_prev & ~open_sync;
  assign write_take = frame_end & ~write_idle;
  assign read_issue = read_request_sync & ~read_seen & ~read_wait & ~write_take;

  // write at the end of the frame
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_prev <= 1'b0;
    end else begin
      open_prev <= open_sync;
    end
  end

  // register requests
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_wr <= 1'b0;
      reg_rd <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_wr <= write_take;
      reg_rd <= read_issue;
      if (write_take || read_issue) begin
        reg_addr <= held_addr;
      end
      if (write_take) begin
        reg_wdata <= held_wdata;
      end
    end
  end

  // read handshake
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_seen <= 1'b0;
      read_wait <= 1'b0;
      read_ack <= 1'b0;
      read_data <= '0;
    end else begin
      if (!read_request_sync) begin
        read_seen <= 1'b0;
      end else if (read_issue) begin
        read_seen <= 1'b1;
      end
      if (read_issue) begin
        read_wait <= 1'b1;
      end else if (reg_rvalid) begin
        read_wait <= 1'b0;
      end
      if (!read_request_sync) begin
        read_ack <= 1'b0;
      end else if (reg_rvalid && read_seen) begin
        read_ack <= 1'b1;
      end
      if (reg_rvalid && read_seen) begin
        read_data <= reg_rdata;
      end
    end
  end

endmodule
