# Release 1.1, stop on fail: an ECO on release 1.0's routed database. The frozen RTL, model and
# testbench stay as they are; the change is a patch that is applied to a copy under build/eco1.
ifeq ($(ECO_OF),)
.PHONY: eco-src eco-synth eco-route eco-layout eco-handoff eco-paths

ECO := eco1
ECO_DIR := $(BUILD_DIR)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= eco/stop_on_fail/rtl.patch eco/stop_on_fail/bench.patch
ECO_CONFIG := signoff/pseq_chip_eco1.toml
ECO_FROZEN := rtl model tb design.json
ECO_FROZEN_FILES := $(shell find $(ECO_FROZEN) -type f | sort)

# patched copy, and the design description that points the sign-off command at it
$(ECO_DIR)/src.sha256: $(ECO_PATCHES) $(ECO_FROZEN_FILES) scripts/eco_design.py FORCE
	$(stamp)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FROZEN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json --root $(ECO_SRC) > $@

eco-src: $(ECO_DIR)/design.json

# synthesis of the patched RTL with the release's script and constraints
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v

$(ECO_NETLIST): $(ECO_DIR)/design.json FORCE
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) SOURCE_ROOT=$(ECO_SRC) synth

eco-synth: $(ECO_NETLIST)

# cones of the changed registers, from the netlist of the patched RTL
ECO_REGISTERS := eco/stop_on_fail/registers.txt
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

$(ECO_DIR)/cones.tcl: $(NETLIST) $(ECO_NETLIST) $(ECO_REGISTERS) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --registers $(ECO_REGISTERS) \
	  $(addprefix --lib ,$(ECO_LIBS)) --tcl $@ --report $(ECO_DIR)/cones.rpt
	@head -n 4 $(ECO_DIR)/cones.rpt

# the ECO on release 1.0's routed database, written as this build's routed stage
ECO_ROUTED := $(ECO_DIR)/detail_route/$(TOP).def
ECO_CHAINS := $(ECO_DIR)/stitch/chains.txt

$(ECO_DIR)/detail_route/inputs.sha256: $(FINAL_DEF) $(ECO_DIR)/cones.tcl flow/eco.tcl $(COMMON) FORCE
	$(stamp)

$(ECO_ROUTED): $(ECO_DIR)/detail_route/inputs.sha256
	BUILD_DIR=$(ECO_DIR) ECO_BASE=$(PNR_DIR)/final.odb ECO_CONES=$(ECO_DIR)/cones.tcl ECO_NAME=$(ECO) \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/detail_route/run.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/detail_route/run.log; exit 1; }
	@grep -h "^cells\|^nets\|^scan:" $(ECO_DIR)/detail_route/eco.rpt

$(ECO_CHAINS): $(ECO_ROUTED) $(CHAINS) scripts/eco_chains.py
	@mkdir -p $(@D)
	python3 scripts/eco_chains.py $(CHAINS) $(ECO_DIR)/detail_route/scan_links.txt --out $@

# the later stages run on the ECO's build folder with the release's own rules
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) SOURCE_ROOT=$(ECO_SRC) CONFIG=$(ECO_CONFIG) \
  SIGNOFF_OUT=$(BUILD_DIR)/signoff/$(TOP)_$(ECO) ECO_OF=$(BUILD_DIR)

eco-route: $(ECO_ROUTED) $(ECO_CHAINS)
	$(ECO_MAKE) route

eco-layout: $(ECO_ROUTED) $(ECO_CHAINS)
	$(ECO_MAKE) layout

eco-handoff: $(ECO_ROUTED) $(ECO_CHAINS)
	$(ECO_MAKE) handoff

# the hand-off holds both releases' views
handoff: eco-handoff

# worst setup (slow corner) and hold (fast corner) paths through the ECO's cells, each mode
ECO_PATH_SCENES := func_slow func_fast shift_slow shift_fast
ECO_ADDED_REGISTERS = $(shell sed -n 's/^added *//p' $(ECO_DIR)/cones.rpt)

$(ECO_DIR)/reports/eco_paths_%.rpt: $(ECO_DIR)/pnr/final.def flow/report_eco_paths.tcl
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) SCENE=$* ECO_NAME=$(ECO) ECO_REGISTERS='$(ECO_ADDED_REGISTERS)' \
	  $(PNR_RUN) flow/report_eco_paths.tcl > $(ECO_DIR)/reports/eco_paths_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/reports/eco_paths_$*.log; exit 1; }

eco-paths: $(foreach scene,$(ECO_PATH_SCENES),$(ECO_DIR)/reports/eco_paths_$(scene).rpt)
	@for scene in $(ECO_PATH_SCENES); do echo "== $$scene"; sed -n '1,20p' $(ECO_DIR)/reports/eco_paths_$$scene.rpt; done
endif
