TOP := pseq_chip
THREADS ?= 8
BUILD_DIR ?= build
SOURCE_ROOT ?= .
SDC ?= constraints/pseq_chip.sdc
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

export TOP THREADS BUILD_DIR SOURCE_ROOT SDC PDK_ROOT PLATFORM_DIR

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place report picture check-floorplan check-floorplan-fails clean FORCE

all: place check-floorplan

SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SOURCE_ROOT)/design.json"))["files"]))')
COMMON := flow/settings.tcl flow/setup.tcl $(SDC) $(wildcard $(dir $(SDC))*.sdc)

# A stage reruns only when the sha256 of its inputs changes: the stamp is rewritten only then,
# so that a stage whose output comes out the same byte for byte stops the rebuild there.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(THREADS) $(SOURCE_ROOT) $(SDC) $(PDK_ROOT) $(PLATFORM_DIR)'; \
	  sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_SCRIPT) flow/settings.tcl $(SOURCE_ROOT)/design.json \
    $(addprefix $(SOURCE_ROOT)/,$(SOURCES)) $(SDC) $(wildcard $(dir $(SDC))*.sdc) FORCE
	$(stamp)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@printf '%s\n' $(SOURCES) > $(SYNTH_DIR)/sources.f
	SOURCE_LIST=$(SYNTH_DIR)/sources.f SYNTH_DIR=$(SYNTH_DIR) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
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

$(eval $(call layout_stage,floorplan,$(NETLIST) flow/pads.tcl flow/macros.tcl,flow/floorplan.tcl))
$(eval $(call layout_stage,pdn,$(call stage_def,floorplan),flow/pdn.tcl))
$(eval $(call layout_stage,scan,$(call stage_def,pdn),flow/scan_swap.tcl))
$(eval $(call layout_stage,global_place,$(call stage_def,scan),flow/global_place.tcl))
$(eval $(call layout_stage,repair_design,$(call stage_def,global_place),flow/repair_design.tcl))
$(eval $(call layout_stage,detail_place,$(call stage_def,repair_design),flow/detail_place.tcl))

floorplan: $(call stage_def,floorplan)
pdn: $(call stage_def,pdn)
scan: $(call stage_def,scan)
place: report picture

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

# floorplan and settings against the plan
check-floorplan: $(call stage_def,detail_place)
	python3 scripts/check_floorplan.py $< --settings flow/settings.tcl

# the check must reject a floorplan that breaks its rules
check-floorplan-fails:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def --settings flow/settings.tcl; then \
	  echo "the check passed a floorplan that breaks the rules"; exit 1; \
	else \
	  echo "the check rejected tests/cases/floorplan_bad.def as it should"; \
	fi

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/scan \
	  $(BUILD_DIR)/global_place $(BUILD_DIR)/repair_design $(BUILD_DIR)/detail_place \
	  $(BUILD_DIR)/reports $(PICTURE)

include ci.mk
