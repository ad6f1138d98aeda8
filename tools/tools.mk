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

# four-state reset check and scan shift simulation
XCHECK_RUN = tools/sim/xcheck.sh
