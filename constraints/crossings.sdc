# clock groups for the crossing bounds
# The vector clocks are generated from clk and time with it. ld_clk and spi_sclk are
# asynchronous to the core clocks and to each other.
set core_clocks [get_clocks {clk vec_clk vec_clk_mid}]

# load port crossings
# Every path between ld_clk and the core clocks passes a synchronizer, a Gray-coded FIFO pointer,
# FIFO words or held data qualified by a synchronized request, or a scan chain's lock-up latch
# that only shift mode uses. Each is bounded at one core clock period of the grade and has no
# hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ld_clk] -to $core_clocks
set_false_path -hold -from [get_clocks ld_clk] -to $core_clocks
set_max_delay $clk_period -ignore_clock_latency -from $core_clocks -to [get_clocks ld_clk]
set_false_path -hold -from $core_clocks -to [get_clocks ld_clk]

# Gray-coded FIFO pointers are bounded below the faster clock's period at either grade, so that
# the skew between pointer bits can never let the reader see a pointer ahead of the data.
set_max_delay 5.0 -ignore_clock_latency \
  -from [get_cells u_core.u_load_port.u_fifo.wr_gray*] \
  -to [get_cells u_core.u_load_port.u_fifo.g_wr_ptr_sync*stage1*]
set_max_delay 5.0 -ignore_clock_latency \
  -from [get_cells u_core.u_load_port.u_fifo.rd_gray*] \
  -to [get_cells u_core.u_load_port.u_fifo.g_rd_ptr_sync*stage1*]

# spi crossings
# Requests and acknowledges pass synchronizers, the held address and data are taken only after
# a synchronized flag, and scan chains cross through lock-up latches, so every path between
# spi_sclk and the core clocks is bounded at one core clock period of the grade and has no hold
# check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to $core_clocks
set_false_path -hold -from [get_clocks spi_sclk] -to $core_clocks
set_max_delay $clk_period -ignore_clock_latency -from $core_clocks -to [get_clocks spi_sclk]
set_false_path -hold -from $core_clocks -to [get_clocks spi_sclk]
