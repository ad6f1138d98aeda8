# speed grade
# SPEED_GRADE (100 or 125, in MHz) is set for each mode by the sign-off level's configuration
# and by the flow, which implements at 125 MHz. The load clock is timed at its shortest legal
# period, since the board may forward it up to 3% faster than the core clock.
switch -- $::env(SPEED_GRADE) {
  100 {
    set clk_period 10.0
    set ld_clk_period 9.71
  }
  125 {
    set clk_period 8.0
    set ld_clk_period 7.77
  }
  default {
    error "unknown speed grade $::env(SPEED_GRADE)"
  }
}
set vector_period [expr {2.0 * $clk_period}]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# vector clocks
# Each gate passes every second core clock pulse, so both vector clocks run at twice the core
# period and rise on alternate core clock edges: vec_clk at the vector start, vec_clk_mid at
# mid-vector.
create_generated_clock -name vec_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_core.u_clkrst.u_vec_clk_gate.u_cell/GCLK]
create_generated_clock -name vec_clk_mid -source [get_ports clk] -edges {3 4 7} \
  [get_pins u_core.u_clkrst.u_vec_clk_mid_gate.u_cell/GCLK]

# load port clock, forwarded by the board
create_clock -name ld_clk -period $ld_clk_period [get_ports ld_clk]

# spi clock
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
