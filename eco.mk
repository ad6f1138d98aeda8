# Release 2.2, hold fail: a metal-only change on release 2.1's routed database. Release 2.1's RTL,
# model, testbench, flow and settings stay as they are, and the change's RTL, testbench and model
# are patches that are applied to a copy under the change's build folder.
ifeq ($(ECO_OF),)
.PHONY: eco-base eco-src eco-synth eco-route eco-layout eco-gds eco-handoff eco-masks eco-masks-fails eco-paths eco-picture eco-wire

ECO := eco2
ECO_DIR := $(BUILD_DIR)/$(ECO)
ECO_CHANGE := eco/hold_fail
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(ECO_CHANGE)/rtl.patch $(ECO_CHANGE)/bench.patch
ECO_CONFIG := signoff/pseq_chip_eco2.toml
ECO_FROZEN := rtl model tb design.json
ECO_FROZEN_FILES := $(shell find $(ECO_FROZEN) -type f | sort)

# the base: release 2.1's routed DEF, which must be release-21's byte for byte
$(ECO_DIR)/base.ok: $(FINAL_DEF) $(ECO_CHANGE)/base.sha256
	@mkdir -p $(@D)
	@rm -f $@
	@expected=$$(cut -d' ' -f1 $(ECO_CHANGE)/base.sha256); actual=$$(sha256sum < $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "the base's routed DEF is not release 2.1's: sha256 $$actual, not $$expected"; exit 1; \
	fi; \
	echo "the base's routed DEF is release 2.1's (sha256 $$actual)"
	@touch $@

eco-base: $(ECO_DIR)/base.ok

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

# synthesis of the patched RTL with the release's script and constraints, which sign-off's
# equivalence check takes as the changed netlist's reference
ECO_NETLIST := $(ECO_DIR)/synth/$(TOP).v

$(ECO_NETLIST): $(ECO_DIR)/design.json FORCE
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) SOURCE_ROOT=$(ECO_SRC) synth

eco-synth: $(ECO_NETLIST)

# the change on the base's routed database, written as the change's routed stage
ECO_ROUTED := $(ECO_DIR)/detail_route/$(TOP).def
ECO_CHAINS := $(ECO_DIR)/stitch/chains.txt

$(ECO_DIR)/detail_route/inputs.sha256: $(ECO_DIR)/base.ok $(FINAL_DEF) $(ECO_CHANGE)/changes.txt flow/eco_metal.tcl \
    flow/eco_settings.tcl $(FLOW_HOOKS)/eco_layers.tcl $(COMMON) FORCE
	$(stamp)

$(ECO_ROUTED): $(ECO_DIR)/detail_route/inputs.sha256
	BUILD_DIR=$(ECO_DIR) ECO_BASE=$(PNR_DIR)/final.odb ECO_CHANGES=$(ECO_CHANGE)/changes.txt \
	  $(PNR_RUN) flow/eco_metal.tcl > $(ECO_DIR)/detail_route/run.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/detail_route/run.log; exit 1; }
	@grep -h "^steps\|^nets" $(ECO_DIR)/detail_route/eco.rpt

$(ECO_CHAINS): $(CHAINS) $(ECO_CHANGE)/changes.txt scripts/eco_chains.py
	@mkdir -p $(@D)
	python3 scripts/eco_chains.py $(CHAINS) $(ECO_CHANGE)/changes.txt --out $@

# the later stages run in the change's build folder with the release's own rules
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) SOURCE_ROOT=$(ECO_SRC) CONFIG=$(ECO_CONFIG) \
  ECO_OF=$(BUILD_DIR) SPARE_FLOORPLAN=$(call stage_def,floorplan) SPARE_CHANGES=$(ECO_CHANGE)/changes.txt

eco-route: $(ECO_ROUTED) $(ECO_CHAINS) $(ECO_NETLIST)
	$(ECO_MAKE) route

eco-layout: eco-route
	$(ECO_MAKE) layout

eco-gds: eco-route
	$(ECO_MAKE) gds

eco-handoff: eco-route
	$(ECO_MAKE) handoff

# masks that differ from release 2.1, from a by-layer comparison of the two releases' GDS; a
# layer outside the change's masks fails it
ECO_MASKS := $(ECO_DIR)/reports/masks.rpt
ECO_MASKS_USED := Via1 Metal2 Via2 Metal3 Via3 Metal4

$(ECO_MASKS): $(GDS) eco-gds scripts/layer_xor.py $(ECO_CONFIG)
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) scripts/layer_xor.py $(GDS) $(ECO_DIR)/gds/$(TOP).gds --config $(ECO_CONFIG) \
	  --may-change $(ECO_MASKS_USED) --threads $(THREADS) --report $@.new > $(ECO_DIR)/reports/masks.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/reports/masks.log; exit 1; }
	mv -f $@.new $@
	@cat $@

eco-masks: $(ECO_MASKS)

# the comparison must fail on a layout with a shape added on a layer that the change keeps
eco-masks-fails:
	tests/cases/masks_bad/run.sh

# wire and vias that the change draws and takes away, by layer, and the nets that the router
# moved without a change of their connections
ECO_WIRE := $(ECO_DIR)/reports/wire.rpt

$(ECO_WIRE): $(ECO_DIR)/pnr/final.def $(FINAL_DEF) scripts/eco_wire.py
	@mkdir -p $(@D)
	python3 scripts/eco_wire.py $(FINAL_DEF) $(ECO_DIR)/pnr/final.def --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  > $@.new || { cat $@.new; exit 1; }
	mv -f $@.new $@
	@cat $@

eco-wire: $(ECO_WIRE)

# the region of the change: the spares it uses, and the wire it draws beside the kept wire of its
# nets
ECO_PICTURE := $(ECO_DIR)/$(TOP)_change.png
ECO_PICTURE_AREA := 560 1100 1080 1480

$(ECO_PICTURE): $(ECO_DIR)/pnr/final.def $(FINAL_DEF) flow/picture_eco.py $(ECO_CHANGE)/changes.txt
	@mkdir -p $(ECO_DIR)/reports
	sed -n 's/^nets changed [0-9]*: //p' $(ECO_DIR)/detail_route/eco.rpt | tr ' ' '\n' | tr -d '{}' \
	  > $(ECO_DIR)/reports/changed_nets.txt
	$(LAYOUT_RUN) -r flow/picture_eco.py -rd def_file=$(ECO_DIR)/pnr/final.def -rd base_def=$(FINAL_DEF) \
	  -rd changes_file=$(ECO_CHANGE)/changes.txt -rd nets_file=$(ECO_DIR)/reports/changed_nets.txt \
	  -rd area="$(ECO_PICTURE_AREA)" -rd output=$@ > $(ECO_DIR)/reports/change_picture.log 2>&1 \
	  || { grep -v Warning $(ECO_DIR)/reports/change_picture.log | tail -n 20; exit 1; }

eco-picture: $(ECO_PICTURE)

# setup (slow corner) and hold (fast corner) of each path of the change, each mode, on the flow's
# extraction and on the parasitics of the change's sign-off run
ECO_PATH_SCENES := func_slow func_fast shift_slow shift_fast
ECO_SIGNOFF_OUT := $(ECO_DIR)/signoff/$(TOP)
ECO_PATHS := $(ECO_DIR)/reports/eco_paths.rpt

$(ECO_DIR)/reports/eco_paths_%.rpt: $(ECO_DIR)/pnr/final.def flow/report_eco_paths.tcl $(ECO_CHANGE)/changes.txt
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_DIR) SCENE=$(subst _signoff,,$*) ECO_CHANGES=$(ECO_CHANGE)/changes.txt \
	  ECO_PATHS_TAG=$(findstring _signoff,$*) \
	  ECO_SPEF=$(if $(findstring _signoff,$*),$(wildcard $(ECO_SIGNOFF_OUT)/parasitics/$(word 2,$(subst _, ,$*))_*.spef)) \
	  $(PNR_RUN) flow/report_eco_paths.tcl > $(ECO_DIR)/reports/eco_paths_$*.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/reports/eco_paths_$*.log; exit 1; }

$(ECO_PATHS): $(foreach scene,$(ECO_PATH_SCENES),$(ECO_DIR)/reports/eco_paths_$(scene).rpt \
    $(ECO_DIR)/reports/eco_paths_$(scene)_signoff.rpt) scripts/eco_paths.py
	python3 scripts/eco_paths.py --folder $(ECO_DIR)/reports --scenes $(ECO_PATH_SCENES) > $@.new \
	  || { cat $@.new; exit 1; }
	mv -f $@.new $@
	@tail -n 1 $@

eco-paths: $(ECO_PATHS)

# constraints in every mode on the changed layout
ci-eco-early: eco-route
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(ECO_DIR) -D base=$(BUILD_DIR) --early $(ECO_DIR)/pnr/final.def \
	  --out $(BUILD_DIR)/signoff_early_eco2 -j $(THREADS)

# the whole sign-off of release 2.2: the base, the change, its level, the paths of the change on
# sign-off's parasitics and the mask comparison
signoff: eco-route
	@status=0; \
	$(ECO_MAKE) signoff-level || status=1; \
	rm -f $(ECO_DIR)/reports/eco_paths_*_signoff.rpt; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	$(MAKE) --no-print-directory eco-picture eco-wire || status=1; \
	exit $$status
endif
