TOP := pseq_chip
THREADS ?= 8

# the die: standard (release 3.0's, signed off at both grades) or 2k (2048-word buffers, 100 MHz);
# each has its design file, build folder and levels
DIE ?= standard
ifeq ($(DIE),standard)
DESIGN_FILE := design.json
BUILD_DIR ?= build
LEVELS := pseq_chip pseq_chip_125
SPEED_GRADE ?= 125
SRAM_LARGE := RM_IHPSG13_1P_1024x64_c2_bm_bist
else ifeq ($(DIE),2k)
DESIGN_FILE := design_2k.json
BUILD_DIR ?= build/2k
LEVELS := pseq_chip_2k
# 100 MHz only, also when a make of the standard die above it exports its own grade
override SPEED_GRADE := 100
SRAM_LARGE := RM_IHPSG13_1P_2048x64_c2_bm_bist
DIE_SETTINGS := flow/die_2k.tcl
else
$(error DIE is standard or 2k, not $(DIE))
endif
SOURCE_ROOT ?= .
SDC ?= constraints/pseq_chip.sdc
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

export TOP THREADS BUILD_DIR SOURCE_ROOT SDC PDK_ROOT PLATFORM_DIR SPEED_GRADE DIE DESIGN_FILE SRAM_LARGE

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: handoff pinout all synth floorplan pdn scan place report picture check-floorplan check-floorplan-fails clean FORCE \
  stitch cts global-route route gds gds-density layout route-report route-picture die-paths pad-figures

all: place check-floorplan

design_key = $(shell python3 -c 'import json; value = json.load(open("$(SOURCE_ROOT)/$(DESIGN_FILE)")).get("$(1)") or []; \
  print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))')
SOURCES := $(call design_key,files)
DEFINES := $(call design_key,defines)
COMMON := flow/settings.tcl $(DIE_SETTINGS) flow/setup.tcl $(SDC) $(wildcard $(dir $(SDC))*.sdc)

# A stage reruns only when the sha256 of its inputs changes: the stamp is rewritten only then,
# so that a stage whose output comes out the same byte for byte stops the rebuild there.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(THREADS) $(SOURCE_ROOT) $(SDC) $(SPEED_GRADE) $(PDK_ROOT) $(PLATFORM_DIR) $(DIE)'; \
	  sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_SCRIPT) flow/settings.tcl $(DIE_SETTINGS) $(SOURCE_ROOT)/$(DESIGN_FILE) \
    $(addprefix $(SOURCE_ROOT)/,$(SOURCES)) $(SDC) $(wildcard $(dir $(SDC))*.sdc) FORCE
	$(stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@printf '%s\n' $(SOURCES) > $(SYNTH_DIR)/sources.f
	SOURCE_LIST=$(SYNTH_DIR)/sources.f SYNTH_DEFINES='$(DEFINES)' SYNTH_DIR=$(SYNTH_DIR) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 scripts/cell_count.py $@ > $(SYNTH_DIR)/cells.rpt
	@head -n 9 $(SYNTH_DIR)/cells.rpt

synth: $(NETLIST)

# layout stages: name, inputs beside the common ones, script
define layout_stage
$(BUILD_DIR)/$(1)/inputs.sha256: $(2) $(3) $(COMMON) FORCE
	$$(stamp)

$(BUILD_DIR)/$(1)/$(TOP).def: $(BUILD_DIR)/$(1)/inputs.sha256
	NETLIST=$(NETLIST) $$(PNR_RUN) $(3) > $(BUILD_DIR)/$(1)/run.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$(1)/run.log; exit 1; }
endef

stage_def = $(BUILD_DIR)/$(1)/$(TOP).def

$(eval $(call layout_stage,floorplan,$(NETLIST) flow/pads.tcl flow/macros.tcl flow/spares.tcl flow/pad_flops.tcl,flow/floorplan.tcl))
$(eval $(call layout_stage,pdn,$(call stage_def,floorplan),flow/pdn.tcl))
$(eval $(call layout_stage,scan,$(call stage_def,pdn),flow/scan_swap.tcl))
$(eval $(call layout_stage,global_place,$(call stage_def,scan),flow/global_place.tcl))

# scan chains, stitched by placement; until their script exists the stage passes its input on
STITCH_SCRIPT := $(wildcard flow/scan_stitch.tcl)

$(BUILD_DIR)/stitch/inputs.sha256: $(call stage_def,global_place) $(STITCH_SCRIPT) $(COMMON) FORCE
	$(stamp)

$(call stage_def,stitch): $(BUILD_DIR)/stitch/inputs.sha256
ifneq ($(STITCH_SCRIPT),)
	NETLIST=$(NETLIST) $(PNR_RUN) $(STITCH_SCRIPT) > $(BUILD_DIR)/stitch/run.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/stitch/run.log; exit 1; }
else
	cp $(BUILD_DIR)/global_place/$(TOP).odb $(BUILD_DIR)/stitch/$(TOP).odb
	cp $(BUILD_DIR)/global_place/$(TOP).def $@
endif

$(eval $(call layout_stage,repair_design,$(call stage_def,stitch),flow/repair_design.tcl))
$(eval $(call layout_stage,detail_place,$(call stage_def,repair_design),flow/detail_place.tcl))

# clock tree and routing
ROUTED_HOOKS := $(FLOW_HOOKS)/routed_repair.tcl $(FLOW_HOOKS)/repair_design.tcl

$(eval $(call layout_stage,cts,$(call stage_def,detail_place) $(FLOW_HOOKS)/clock_tree.tcl,flow/cts.tcl))
$(eval $(call layout_stage,post_cts,$(call stage_def,cts) $(FLOW_HOOKS)/repair_design.tcl,flow/post_cts.tcl))
$(eval $(call layout_stage,global_route,$(call stage_def,post_cts) $(FLOW_HOOKS)/repair_design.tcl,flow/global_route.tcl))
$(eval $(call layout_stage,detail_route,$(call stage_def,global_route) $(ROUTED_HOOKS),flow/detail_route.tcl))

# logic cells beyond the spares' reach moved in on the routed layout, their nets routed again
$(eval $(call layout_stage,spare_reach,$(call stage_def,detail_route),flow/spare_reach.tcl))

# fillers and the checks of the routed layout, into the files that sign-off reads
PNR_DIR := $(BUILD_DIR)/pnr
FINAL_DEF := $(PNR_DIR)/final.def

$(PNR_DIR)/inputs.sha256: $(call stage_def,spare_reach) flow/finish.tcl $(FLOW_HOOKS)/wiring_check.tcl \
    $(COMMON) FORCE
	$(stamp)

$(FINAL_DEF): $(PNR_DIR)/inputs.sha256
	$(PNR_RUN) flow/finish.tcl > $(PNR_DIR)/run.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/run.log; exit 1; }
	@cat $(PNR_DIR)/checks.rpt

# stream with the cells' layouts, then the kit's seal ring around the die and fill inside it
GDS_DIR := $(BUILD_DIR)/gds
GDS := $(GDS_DIR)/$(TOP).gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(GDS_DIR)/inputs.sha256: $(FINAL_DEF) flow/gds_merge.py flow/fill.py FORCE
	$(stamp)

$(GDS): $(GDS_DIR)/inputs.sha256
	$(LAYOUT_RUN) -r flow/gds_merge.py -rd def_file=$(FINAL_DEF) -rd output=$(GDS_DIR)/merged.gds \
	  > $(GDS_DIR)/merge.log 2>&1 && test -s $(GDS_DIR)/merged.gds || { tail -n 20 $(GDS_DIR)/merge.log; exit 1; }
	size=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {print $$7 / units}' $(FINAL_DEF)); \
	$(LAYOUT_RUN) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$size -rd height=$$size \
	  -rd input=$(GDS_DIR)/merged.gds -rd output=$(GDS_DIR)/sealed.gds > $(GDS_DIR)/seal_ring.log 2>&1 \
	  && test -s $(GDS_DIR)/sealed.gds || { tail -n 20 $(GDS_DIR)/seal_ring.log; exit 1; }
	rm -f $@.new
	$(LAYOUT_RUN) -r flow/fill.py -rd input=$(GDS_DIR)/sealed.gds -rd output=$@.new \
	  > $(GDS_DIR)/fill.log 2>&1 && test -s $@.new || { tail -n 20 $(GDS_DIR)/fill.log; exit 1; }
	mv -f $@.new $@
	@tail -n 9 $(GDS_DIR)/fill.log

# the kit's density rules on the filled stream
gds-density: $(GDS)
	rm -rf $(GDS_DIR)/density
	$(LAYOUT_PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$(GDS) --topcell=$(TOP) --density_only \
	  --density_thr=$(THREADS) --run_dir=$(GDS_DIR)/density > $(GDS_DIR)/density.log 2>&1 \
	  || { tail -n 20 $(GDS_DIR)/density.log; exit 1; }
	python3 flow/count_markers.py $(GDS_DIR)/density

floorplan: $(call stage_def,floorplan)
pdn: $(call stage_def,pdn)
scan: $(call stage_def,scan)
place: report picture
stitch: $(call stage_def,stitch)
cts: $(call stage_def,post_cts)
global-route: $(call stage_def,global_route)
route: $(FINAL_DEF)
gds: $(GDS)
layout: gds-density route-report route-picture

# reports and picture at placement
REPORT := $(BUILD_DIR)/reports/place.rpt
PICTURE := $(BUILD_DIR)/$(TOP)_placed.png

$(REPORT): $(call stage_def,detail_place) flow/report_place.tcl
	@mkdir -p $(@D)
	$(PNR_RUN) flow/report_place.tcl > $(BUILD_DIR)/reports/place.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/reports/place.log; exit 1; }
	@cat $@

$(PICTURE): $(call stage_def,detail_place) flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(VIEWER_RUN) flow/picture.tcl > $(BUILD_DIR)/reports/picture.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

report: $(REPORT)
picture: $(PICTURE)

# timing of the routed layout, one session for each mode and corner as sign-off times them
TIMING_SCENES := func_slow func_fast shift_slow shift_fast
ROUTE_REPORT := $(BUILD_DIR)/reports/route.rpt
ROUTE_PICTURE := $(BUILD_DIR)/$(TOP)_routed.png

$(BUILD_DIR)/reports/timing_%.rpt: $(FINAL_DEF) flow/report_timing.tcl $(FLOW_HOOKS)/timing_parasitics.tcl
	@mkdir -p $(@D)
	SCENE=$* $(PNR_RUN) flow/report_timing.tcl > $(BUILD_DIR)/reports/timing_$*.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/reports/timing_$*.log; exit 1; }

$(ROUTE_REPORT): $(foreach scene,$(TIMING_SCENES),$(BUILD_DIR)/reports/timing_$(scene).rpt) \
    flow/route_summary.py
	python3 flow/route_summary.py --build $(BUILD_DIR) --scenes $(TIMING_SCENES) > $@
	@cat $@

$(ROUTE_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(BUILD_DIR)/reports
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIRES=1 $(VIEWER_RUN) flow/picture.tcl \
	  > $(BUILD_DIR)/reports/route_picture.log 2>&1
	@test -s $@ || { echo "no picture written"; exit 1; }

# each macro's read and inputs, every channel's flags into the parallel sequencer and the compare
# pins' way to pass_fail, on sign-off's parasitics of the die's first level once it has run
DIE_PATH_SCENES := func_slow func_fast bist_slow bist_fast
die_path_spef = $(wildcard $(BUILD_DIR)/signoff/$(firstword $(LEVELS))/parasitics/$(if $(filter %_slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef)

$(BUILD_DIR)/reports/die_paths_%.rpt: $(FINAL_DEF) flow/report_die_paths.tcl
	@mkdir -p $(@D)
	SCENE=$* $(if $(call die_path_spef,$*),PATHS_SPEF=$(call die_path_spef,$*)) $(PNR_RUN) flow/report_die_paths.tcl \
	  > $(BUILD_DIR)/reports/die_paths_$*.log 2>&1 || { tail -n 20 $(BUILD_DIR)/reports/die_paths_$*.log; exit 1; }
	@sed -n '1,/^$$/p' $@ | head -n 40

die-paths: $(foreach scene,$(DIE_PATH_SCENES),$(BUILD_DIR)/reports/die_paths_$(scene).rpt)

route-report: $(ROUTE_REPORT)
route-picture: $(ROUTE_PICTURE)

# floorplan and settings against the plan, the die and its pads against the die's committed figures:
# release 2.2's on the standard die, the 2K die's own from its routed layout
PAD_FIGURES := $(if $(filter 2k,$(DIE)),scripts/pads_2k.txt,scripts/release22_pads.txt)

check-floorplan: $(call stage_def,detail_place)
	python3 scripts/check_floorplan.py $< --settings flow/settings.tcl --pads $(PAD_FIGURES)

# the 2K die's figures again, once its layout has moved a pad or changed the die
pad-figures: $(FINAL_DEF) scripts/pad_figures.py
	@if [ "$(DIE)" != 2k ]; then echo "the standard die keeps release 2.2's figures"; exit 1; fi
	python3 scripts/pad_figures.py $< --settings flow/settings.tcl --title '2K die' \
	  --command 'make DIE=2k pad-figures' > $(PAD_FIGURES).new
	mv -f $(PAD_FIGURES).new $(PAD_FIGURES)

# the check must reject a floorplan that breaks its rules, and the placed layout with one pad moved
# 10 um along its side, for that pad alone; on the 2K die the miss follows its figures of ld_clk
PAD_MOVED_DEF := $(BUILD_DIR)/floorplan_pad_moved.def
ifeq ($(DIE),2k)
PAD_MOVED_MISS := $(shell awk '$$1 == "pad" && $$6 == "ld_clk" { \
  printf "MISS pad %d (ld_clk) bond pad centre is at (%.3f, %.3f), not (%.3f, %.3f)", $$2, $$4 + 10, $$5, $$4, $$5}' \
  $(PAD_FIGURES))
else
PAD_MOVED_MISS := MISS pad 13 (ld_clk) bond pad centre is at (1930.000, 3136.000), not (1920.000, 3136.000)
endif

# the rule-breaking case takes the die's buffer macro, so that the macro has a view to be judged by
check-floorplan-fails: $(call stage_def,detail_place)
	@sed 's/RM_IHPSG13_1P_1024x64_c2_bm_bist/$(SRAM_LARGE)/' tests/cases/floorplan_bad.def > $(BUILD_DIR)/floorplan_bad.def
	@python3 scripts/check_floorplan.py $(BUILD_DIR)/floorplan_bad.def --settings flow/settings.tcl --pads $(PAD_FIGURES) \
	  > $(BUILD_DIR)/floorplan_bad.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "the check passed a floorplan that breaks the rules"; exit 1; \
	elif ! grep -q "^MISS u_macro_flipped is FS, not R0" $(BUILD_DIR)/floorplan_bad.log \
	  || ! grep -q "^MISS pin clk is on the east side, not the west" $(BUILD_DIR)/floorplan_bad.log; then \
	  echo "the check failed on tests/cases/floorplan_bad.def for another reason:"; \
	  tail -n 5 $(BUILD_DIR)/floorplan_bad.log; exit 1; \
	else \
	  echo "the check rejected tests/cases/floorplan_bad.def as it should"; \
	fi
	@python3 tests/cases/floorplan_pad_moved.py $< $(PAD_MOVED_DEF)
	@python3 scripts/check_floorplan.py $(PAD_MOVED_DEF) --settings flow/settings.tcl --pads $(PAD_FIGURES) \
	  > $(BUILD_DIR)/floorplan_pad_moved.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "the check passed a layout with a pad moved"; exit 1; \
	elif [ "$$(grep -c '^MISS' $(BUILD_DIR)/floorplan_pad_moved.log)" != 1 ] \
	  || ! grep -qxF '$(PAD_MOVED_MISS)' $(BUILD_DIR)/floorplan_pad_moved.log; then \
	  echo "the check failed on the moved pad for another reason:"; \
	  grep '^MISS' $(BUILD_DIR)/floorplan_pad_moved.log | head -n 5; exit 1; \
	else \
	  echo "the check rejected the layout with the ld_clk pad moved as it should"; \
	fi

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/scan \
	  $(BUILD_DIR)/global_place $(BUILD_DIR)/stitch $(BUILD_DIR)/repair_design \
	  $(BUILD_DIR)/detail_place $(BUILD_DIR)/cts $(BUILD_DIR)/post_cts $(BUILD_DIR)/global_route \
	  $(BUILD_DIR)/detail_route $(BUILD_DIR)/spare_reach $(PNR_DIR) $(GDS_DIR) $(BUILD_DIR)/reports $(PICTURE) $(ROUTE_PICTURE) \
	  $(HANDOFF_DIR) $(BUILD_DIR)/scan_sim $(BUILD_DIR)/bist_sim $(BUILD_DIR)/gate_sim

include ci.mk

# hand-off views of the released layout
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func bist shift
HANDOFF_GRADES := $(if $(filter 2k,$(DIE)),100,100 125)
MONITOR_VIEWS := $(notdir $(wildcard views/process_monitor/*))
KEEPOUT := $(shell sed -n 's/^set keepout {\(.*\)}/\1/p' flow/settings.tcl)

# timing model, parasitics and delays of one corner, in a session with only that corner's
# libraries; the delays then fitted to the logic netlist
$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).%.spef $(HANDOFF_DIR)/$(TOP).%.sdf: $(FINAL_DEF) \
    flow/handoff_corner.tcl flow/handoff_sdf.py $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v \
    flow/settings.tcl $(SDC) $(wildcard $(dir $(SDC))*.sdc)
	@mkdir -p $(HANDOFF_DIR)
	CORNER=$* $(PNR_RUN) flow/handoff_corner.tcl > $(HANDOFF_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$*.log; exit 1; }
	python3 flow/handoff_sdf.py --top $(TOP) $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v \
	  $(HANDOFF_DIR)/$(TOP).$*.sdf > $(HANDOFF_DIR)/$*_sdf.log \
	  || { rm -f $(HANDOFF_DIR)/$(TOP).$*.sdf; tail -n 5 $(HANDOFF_DIR)/$*_sdf.log; exit 1; }
	@grep '^$(TOP)' $(HANDOFF_DIR)/$*_sdf.log

# the SDFs are read only by the netlist simulations, which would otherwise have make delete them
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).sdf)

# netlists, abstract and each mode's constraints
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v $(HANDOFF_DIR)/$(TOP).lef \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).$(grade).sdc))

$(HANDOFF_VIEWS) &: $(FINAL_DEF) flow/handoff_views.tcl flow/settings.tcl $(SDC) $(wildcard $(dir $(SDC))*.sdc)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_GRADES='$(HANDOFF_GRADES)' $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_DIR)/views.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/views.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/process_monitor/%: views/process_monitor/%
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(TOP).gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP).$(corner).spef) \
  $(addprefix $(HANDOFF_DIR)/process_monitor/,$(MONITOR_VIEWS))

# each view read back: the logic netlist, constraints, parasitics and models in a fresh session,
# then counts and corners compared against the layout
$(HANDOFF_DIR)/readback.log: $(HANDOFF_FILES) flow/handoff_check.tcl
	HANDOFF_GRADES='$(HANDOFF_GRADES)' $(PNR_RUN) flow/handoff_check.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv -f $@.new $@

$(HANDOFF_DIR)/check.rpt: $(HANDOFF_DIR)/readback.log scripts/check_handoff.py
	python3 scripts/check_handoff.py --top $(TOP) --def $(FINAL_DEF) --gds $(HANDOFF_DIR)/$(TOP).gds \
	  --netlist $(HANDOFF_DIR)/$(TOP).v --physical-netlist $(HANDOFF_DIR)/$(TOP)_physical.v \
	  --physical-cells 'sg13g2_fill_*' 'sg13g2_decap_*' sg13g2_antennanp 'sg13g2_Filler*' sg13g2_Corner bondpad_70x70 \
	  --signal-ports 61 --lef $(HANDOFF_DIR)/$(TOP).lef \
	  --slow-lib $(HANDOFF_DIR)/$(TOP)_slow.lib --fast-lib $(HANDOFF_DIR)/$(TOP)_fast.lib \
	  --slow-spef $(HANDOFF_DIR)/$(TOP).slow.spef --fast-spef $(HANDOFF_DIR)/$(TOP).fast.spef \
	  --sdc $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).$(grade).sdc)) \
	  --readback $(HANDOFF_DIR)/readback.log --allow 'has no (pin|node) (IO_BOND_|ANTENNA_)' 'in an earlier library too' \
  --open-outputs 'u_core.spare_*' 'u_core.revision_cells.*' \
	  --monitor $(HANDOFF_DIR)/process_monitor --keepout $(KEEPOUT) --report $@.new > /dev/null \
	  || { grep -v '^pass' $@.new; exit 1; }
	mv -f $@.new $@
	@tail -n 1 $@

handoff: $(HANDOFF_DIR)/check.rpt

# the Integration Notes' pinout table of the die, from its routed layout; each die has its own
# marked region
ifeq ($(DIE),2k)
PINOUT_OPTIONS := --region 'pinout table of the 2K die' --source "the 2K die's routed DEF" --command 'make DIE=2k pinout'
endif

pinout: $(FINAL_DEF) scripts/pinout.py
	python3 scripts/pinout.py $(FINAL_DEF) $(PINOUT_OPTIONS) --update doc/integration.rst

include signoff.mk
