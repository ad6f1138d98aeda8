# Vostok-PSEQ 2K derivative, whole chip (pads, core, ten SRAM macros: nine 2048x64 and the 512x32
# fail log), flat, at 100 MHz with the board timing of the standard die
kind = "block"
kit = "ihp-sg13g2"

# planned size about 23,000 cells, entered at twice that as for the standard die
cells = 46000

[limits]
# 2 % per core rail at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[decks]
density = true

[timing]
max_delay_ns = 10.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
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
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "vec_clk*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]
optional = true

# load clock, forwarded by the board FPGA
[[timing.clock]]
name = "ld_clk"
modes = ["func", "bist"]
period_ns = 10.0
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

# vector pins, system-synchronous at 50 MHz: 12 ns clock-to-out, 2 ns hold, 10 pF
[[timing.port]]
name = ["ch_drive*", "ch_compare*", "par_drive*", "par_compare*"]
modes = ["func", "bist"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 8.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["ch_drive*", "ch_compare*", "par_drive*", "par_compare*"]
modes = ["shift"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 8.0]
load_ff = 10000.0
against = "pin"

# load port, on the forwarded load clock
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

# throughput of the sustained workload: one vector every two core cycles, no underrun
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

# outline: 52% core utilization with the 2048x64 macros (4,504,426 um2) and about 790,000 um2 of
# cells gives a core of about 3,210 um and a die of about 3,931 um square (the standard die's pad ring
# adds 360.5 um a side); the ceiling, a 3,949.7 um square, leaves room for a 52% core with up to
# about 850,000 um2 of cells
[[goal]]
figure = "die_area_um2"
max = 15600000
