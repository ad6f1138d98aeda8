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
