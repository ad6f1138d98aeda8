# Vostok-PSEQ, whole chip (pads, core, ten SRAM macros), flat, at the 125 MHz grade:
# the core and load clocks at 125 MHz, vectors at 62.5 MHz
kind = "block"
kit = "ihp-sg13g2"

# planned size about 23,000 cells, entered at twice that as in the 100 MHz file
cells = 46000

[limits]
# 2 % per core rail at 1.25 times the workload's power at 125 MHz; static drop is linear in current
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[decks]
density = true

[timing]
# crossings are bounded at one core clock period of the grade
max_delay_ns = 8.0

# core clock, 125 MHz in the functional and BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# vector clocks, the core clock divided by two: vec_clk rises at each vector start, vec_clk_mid at each mid-vector
[[timing.clock]]
name = "vec_clk*"
modes = ["func", "bist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "vec_clk*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]
optional = true

# load clock, forwarded by the board FPGA at the core clock's rate
[[timing.clock]]
name = "ld_clk"
modes = ["func", "bist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

# SPI clock
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# vector pins, system-synchronous at 62.5 MHz: 12 ns clock-to-out, 2 ns hold, inputs within 12 ns, 10 pF
[[timing.port]]
name = ["ch_drive*", "ch_compare*", "par_drive*", "par_compare*"]
modes = ["func", "bist"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 4.0]
load_ff = 10000.0
against = "pin"

# scan shift at 20 MHz keeps the tester's window of the 100 MHz grade
[[timing.port]]
name = ["ch_drive*", "ch_compare*", "par_drive*", "par_compare*"]
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 8.0]
load_ff = 10000.0
against = "pin"

# load port, on the forwarded load clock, with the FPGA's timing of the 100 MHz grade
[[timing.port]]
name = ["ld_data*", "ld_valid", "ld_credit"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "pin"

# SPI slave
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
against = "pin"

# throughput of the sustained workload at 125 MHz: one vector every two core cycles, no underrun
[[goal]]
figure = "core_cycles_per_vector"
value = "bench_vector_cycles / bench_vectors"
max = 2.0

[[goal]]
figure = "bench_underruns"
max = 0

[[goal]]
figure = "bench_vectors"
min = 10000

# the outline of the 100 MHz grade, fixed at its RTL freeze: one die for both grades
[[goal]]
figure = "die_area_um2"
max = 10504081
