SYNTH := gatesyn
PNR := laypnr
VIEWER := openroad
SIM := poppy
EQUIV := eqcheck

SYNTH_SCRIPT := tools/synth.tcl

# synthesis: the script reads its inputs from the environment
SYNTH_RUN = $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# layout steps, one script each, no GUI
PNR_RUN = $(PNR) -exit -no_init -threads $(THREADS)

# pictures come from the open viewer, which cannot read the router's database
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash

# a layout step whose run record fails on a dropped or guessed input and on the checks it names
PNR_CHECKED = $(PNR) --run-record $(BUILD_DIR)/reports/check_place.json --no-guess -exit -no_init -threads $(THREADS)
PLACE_CHECK_SCRIPT := tools/hooks/check_place.tcl

# equivalence of a netlist of the flow against the RTL
EQUIV_RUN = tools/equiv/run.sh

# four-state reset check
XCHECK_RUN = tools/sim/xcheck.sh

# command orders at the register block and the parallel sequencer
ORDERS_RUN = tools/sim/orders.sh

# the core's SPI side with a synchronizer stand-in that resolves at the first edge or one later
SPI_LATE_RUN = tools/sim/spi_late.sh

# the testbench's stand-in for the 2048x64 SRAM against the kit's model
SRAM_STANDIN_RUN = tools/sim/sram_standin.sh

# the system testbench on a gate-level netlist, at zero delay
BENCH_NETLIST_RUN = tools/sim/bench_netlist.sh

# streaming, fill and seal ring in KLayout, with the kit's technology and PCells
KLAYOUT := klayout
LAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
LAYOUT_PYTHON = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout python3

# one gate-level run, at zero delay or with one corner's SDF
GATE_SIM = tools/sim/gate.sh

# tool-specific steps that the layout scripts source
export FLOW_HOOKS := tools/hooks

# release 2.0's gated units against release 1.1's RTL, register by register from reset
GATING_EQUIV_RUN = tools/equiv/gating.sh
