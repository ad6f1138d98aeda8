# load port crossings
# ld_clk is asynchronous to clk. Every path between them passes a synchronizer, a Gray-coded
# FIFO pointer, FIFO words or held data qualified by a synchronized request, so it is bounded
# at one core clock period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ld_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ld_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ld_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ld_clk]

# Gray-coded FIFO pointers are bounded below the faster clock's period, so that the skew
# between pointer bits can never let the reader see a pointer ahead of the data.
set_max_delay 5.0 -ignore_clock_latency \
  -from [get_cells u_core.u_load_port.u_fifo.wr_gray*] \
  -to [get_cells u_core.u_load_port.u_fifo.g_wr_ptr_sync*stage1*]
set_max_delay 5.0 -ignore_clock_latency \
  -from [get_cells u_core.u_load_port.u_fifo.rd_gray*] \
  -to [get_cells u_core.u_load_port.u_fifo.g_rd_ptr_sync*stage1*]

# spi crossings
# spi_sclk is asynchronous to clk. Requests, acknowledges and spi_cs_n pass synchronizers,
# and the held address and data are taken only after a synchronized request, so every path
# is bounded at one core clock period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
