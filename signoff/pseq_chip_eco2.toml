include = "signoff/pseq_chip.limits.toml"
# release 2.2: the hold-fail change of metal and vias on release 2.1's routed database, with the
# patched RTL, testbench and model that make builds under the change's folder
name = "pseq_chip_eco2"
design = "$build/design.json"

# The mutants check's proofs of equivalence get three times the default time: with most
# registers behind clock gates, over-wide enables are equivalent but slower to prove.
patience = 3

# build folders of the change and of its base; -D judges a trial layout kept elsewhere
[vars]
build = "build/eco2"
base = "build"
power_workload = "test=workload"

[files]
synth = "$build/synth/pseq_chip.v"
def = "$build/pnr/final.def"
gds = "$build/gds/pseq_chip.gds"

# Release 2.1's routed database is the start. The change adds, moves and resizes no cell, and
# takes two spare clock gates onto leaf nets of the core clock tree, which are the tree's only new
# sinks (the two spare flip-flops hang behind them). Its wires and vias lie on Metal1 to Metal3,
# with a Via3 on the address decode's Metal4 wire, 34 um more Metal4 on the net into pass_fail's
# flop and a 4 um Metal4 jump onto which the router moved a neighbour. The check holds every listed
# layer unchanged, so the list is every routing and via mask above the ones that the change uses.
# Metal1 is not listed, although its mask is unchanged, because the check reads the DEF and counts
# each new Via1 landing on a pin as a Metal1 change; make eco-masks compares the GDS, Metal1 among
# the layers that must not change (section Hold fail of the specification).
[frozen]
start = "$base/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["u_core.spare_regs.spare_clock_gate", "u_core.spare_spi.spare_clock_gate"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the hold-fail change of release 2.2 joins two spare clock gates to leaf nets of the core clock tree, and changes only the masks of Metal1 to Metal4 and Via1 to Via3"

# The pad ring's LEF views are read beside the kit's core views, or a layout with pads can't be read.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# corners, with the pad library beside the core cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# kit macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_ch_drive_*/pad", "u_pad_par_drive_*/pad"]
reason = "the 10 pF tester load lies inside the 30 mA pad's delay tables (2 to 30 pF) but above its Liberty capacitance limit (2.6 pF at the slow corner)"

[[timing.macro_pin]]
name = ["u_pad_ld_credit/pad", "u_pad_spi_miso/pad", "u_pad_pass_fail/pad", "u_pad_busy/pad"]
reason = "the 5 pF point-to-point board load lies inside the 16 mA pad's delay tables (1 to 15 pF) but above its Liberty capacitance limit (2.1 pF at the slow corner)"

# pins that the limits leave open
[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [2.0, 6.0]

[[timing.port]]
name = ["pass_fail", "busy"]
modes = ["func", "bist"]
output_ns = [0.0, 2.6]
load_ff = 5000.0

[[timing.port]]
name = ["ld_credit", "spi_miso"]
modes = ["func", "bist"]
load_ff = 5000.0

[[timing.port]]
name = ["ld_data*", "ld_valid", "spi_cs_n", "spi_mosi", "rst_n", "scan_en"]
modes = ["shift"]
input_ns = [2.0, 12.0]

[[timing.port]]
name = ["ld_credit", "spi_miso", "pass_fail", "busy"]
modes = ["shift"]
output_ns = [-2.0, 8.0]
load_ff = 5000.0

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_load_port.u_fifo.wr_gray", "u_core.u_load_port.u_fifo.rd_gray"]
reason = "Gray-coded pointers of the load port's beat FIFO, one two-flop synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_load_port.u_credit_return.request", "u_core.u_load_port.u_credit_frame.ack"]
reason = "toggle request and acknowledge of the credit handshake between clk and ld_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.read_request", "u_core.u_spi.read_ack"]
reason = "level request and acknowledge of the SPI register read between spi_sclk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.frame_open"]
reason = "frame flag, set by the first SCLK edge of a frame and cleared by spi_cs_n, synchronized into clk to find the end of a frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.write_idle"]
to = ["u_core.u_spi.u_sync_write_idle.stage1"]
reason = "write flag of a frame, synchronized into clk to arm the next write"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_load_port.u_fifo.g_entry*"]
reason = "FIFO words, read only from entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_load_port.u_credit_return.request_buffer"]
reason = "buffer number held while the credit request toggle differs from its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.held_addr", "u_core.u_spi.held_wdata", "u_core.u_spi.write_idle"]
reason = "address, write data and write flag of a frame, still since its last clock edge and taken when the synchronized frame flag falls"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_data"]
reason = "register read data, held by the core and loaded into the MISO shift register only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clkrst.ld_rst_src_n"]
modes = ["func", "bist"]
reason = "load clock domain reset, asserted from a flop on clk by the core reset or the load-port reset, and released through the reset synchronizer on ld_clk"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en"]
stage = "layout"
reason = "scan flops, chains and the scan enable tree are put in after placement, and the functional modes hold both test pins low"

# the sustained workload run; -D power_workload=test=bist prices the BIST run instead
[power]
workload = "$power_workload"

# lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes between clock-tree branches; transparent while the launching flop's clock is low, used only in shift mode"

# Release 2.1's goals stand for release 2.2. Release 2.1's power target: the core's share of the workload power (the whole less the
# pads) at most 11.0 mW, release 2.0's 10.67 mW plus 3% for the spare cells' leakage and the
# revision register
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 11.0

# Release 2.1 keeps release 2.0's timing within 0.05 ns: setup at least +0.174 ns in the
# functional and BIST modes at the slow corner, hold at least +0.045 ns in every mode at the
# fast corner
[[goal]]
figure = "worst_setup_slack_ns"
value = "min(setup_slack_func_slow_1p08V_125C_ns, setup_slack_bist_slow_1p08V_125C_ns)"
min = 0.174

[[goal]]
figure = "worst_hold_slack_ns"
value = "min(hold_slack_func_fast_1p32V_m40C_ns, hold_slack_bist_fast_1p32V_m40C_ns, hold_slack_shift_fast_1p32V_m40C_ns)"
min = 0.045

# latency targets of the requirements, measured by the workload run of the bench
[[goal]]
figure = "bench_capture_gap_vectors"
max = 0

[[goal]]
figure = "bench_pass_fail_latency_cycles"
max = 5.0

# a change of metal and vias alone: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets whose wire the change draws again, recorded
[[goal]]
figure = "nets_rerouted"
