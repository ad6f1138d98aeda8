# the whole sign-off: both dies' layouts from a clean checkout, their hand-off views, the sign-off
# command's full run at each of the three levels, the project's own checks and the reports on
# the sign-off results
.PHONY: signoff signoff-die signoff-levels own-signoff reports pin-frame pin-frame-fails current-density ir-report scan-sims bist-sims netlist-sims \
  scan-sims-fails bist-sims-fails spare-report spare-distance

# The standard die is signed off at the 100 MHz grade (pseq_chip) and the 125 MHz grade
# (pseq_chip_125), the 2K die at 100 MHz (pseq_chip_2k); the Makefile gives each die's levels.
signoff_out = $(BUILD_DIR)/signoff/$(1)
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
# Each level's run holds about 12 GB, and without the release bars the kit's extra rule decks
# add about 4 GB a deck, so two runs side by side take four jobs each: at eight each they ran
# out of the machine's 47 GB (run record30). Three levels run two at a time.
SIGNOFF_JOBS ?= 4

# the 2K die's build folder beside the standard die's
die_build = $(if $(filter 2k,$(1)),$(BUILD_DIR)/2k,$(BUILD_DIR))
level_die = $(if $(filter pseq_chip_2k,$(1)),2k,standard)

ifeq ($(DIE),standard)
# Both dies, at most two heavy steps at a time: the two layouts, then each level as soon as its
# die's layout is done and a slot is free, the 2K level first, and each die's own checks and
# reports once its levels are done. Every step runs even after another fails, leaves its verdict
# in build/steps, and the run fails at the end if any step did.
# The steps are not declared phony, since make takes no pattern rule for a phony target; none
# of them names a file, so each runs whenever it is asked for.
STEPS_DIR := $(BUILD_DIR)/steps
step_run = mkdir -p $(STEPS_DIR); start=$$(date +%s); if $(1); then verdict=passed; else verdict=FAILED; fi; \
  echo "$$verdict $$(( $$(date +%s) - start ))" > $(STEPS_DIR)/$(2); echo "=== $(2) $$verdict"

signoff:
	@rm -rf $(STEPS_DIR)
	@$(MAKE) --no-print-directory -j 2 die-checks-2k die-checks-standard
	@echo "step                      verdict   seconds"; \
	for step in die-layout-standard die-layout-2k die-level-pseq_chip_2k die-level-pseq_chip \
	    die-level-pseq_chip_125 die-checks-2k die-checks-standard; do \
	  read -r verdict seconds < $(STEPS_DIR)/$$step 2>/dev/null || { verdict=MISSING; seconds=0; }; \
	  printf '%-25s %-9s %7s\n' $$step $$verdict $$seconds; \
	done
	@! grep -L '^passed' $(STEPS_DIR)/* | grep -q . && [ $$(ls $(STEPS_DIR) | wc -l) -eq 7 ]

die-layout-%:
	@$(call step_run,$(MAKE) --no-print-directory DIE=$* BUILD_DIR=$(call die_build,$*) layout handoff,$@)
	@sha256sum $(call die_build,$*)/synth/$(TOP).v $(call die_build,$*)/pnr/final.def

die-level-pseq_chip_2k: die-layout-2k
die-level-pseq_chip die-level-pseq_chip_125: die-layout-standard
# Left to itself, make gave the second slot to the 125 MHz level once both layouts were done, and
# the 2K level, the longest, waited an hour (run release-40).
die-level-pseq_chip_125: | die-level-pseq_chip_2k
die-level-%:
	@$(call step_run,$(MAKE) --no-print-directory DIE=$(call level_die,$*) \
	  BUILD_DIR=$(call die_build,$(call level_die,$*)) signoff-level-$*,$@)

die-checks-2k: die-level-pseq_chip_2k
die-checks-standard: die-level-pseq_chip die-level-pseq_chip_125
die-checks-%:
	@$(call step_run,DIE=$* BUILD_DIR=$(call die_build,$*) scripts/own_signoff.sh \
	  && $(MAKE) --no-print-directory DIE=$* BUILD_DIR=$(call die_build,$*) reports,$@)
else
signoff: signoff-die
endif

# one die: its layout, its levels side by side, its own checks and reports
signoff-die: layout handoff
	@status=0; \
	$(MAKE) --no-print-directory -j 2 $(addprefix signoff-level-,$(LEVELS)) || status=1; \
	scripts/own_signoff.sh || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	exit $$status

# each level's run in its own folder, the two side by side
signoff-level-%: $(FINAL_DEF)
	@mkdir -p $(BUILD_DIR)/signoff
	@status=0; \
	$(SIGNOFF) run signoff/$*.toml -D build=$(BUILD_DIR) --out $(call signoff_out,$*) -j $(SIGNOFF_JOBS) \
	  $(SIGNOFF_FLAGS) > $(BUILD_DIR)/signoff/$*.log 2>&1 || status=1; \
	grep -v '^PASS\|^N/A' $(BUILD_DIR)/signoff/$*.log | tail -n 40; \
	exit $$status

own-signoff:
	scripts/own_signoff.sh

# supply reports from the ir run
REPORTS_DIR := $(BUILD_DIR)/reports
CORE_RAILS := VDD VSS
SUPPLY_LEFS := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(addprefix --lef ,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/$(SRAM_LARGE).lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef)
ir_results = $(foreach rail,$(CORE_RAILS),$(addprefix $(1)/ir/$(rail).,log voltage.csv current.csv))

# Once most registers are gated, the BIST run draws more from the core rails than the sustained
# workload (all ten SRAMs every cycle), so the supply reports take both runs' currents at each
# grade. The BIST run's power and ir come from the same command with that run as its workload.
$(foreach level,$(LEVELS),$(call ir_results,$(call signoff_out,$(level)_bist))) \
  $(foreach level,$(LEVELS),$(call signoff_out,$(level)_bist)/layout/final.def) &: $(FINAL_DEF) \
    $(foreach level,$(LEVELS),signoff/$(level).toml) signoff/pseq_chip_common.toml
	@mkdir -p $(BUILD_DIR)/signoff
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -D build=$(BUILD_DIR) -D power_workload=+test=bist --only power,ir \
	    --out $(BUILD_DIR)/signoff/$${level}_bist -j $(SIGNOFF_JOBS) > $(BUILD_DIR)/signoff/$${level}_bist.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/signoff/$${level}_bist.log; exit 1; }; \
	done

# drop and current density of one run's ir results: sign-off's folder, then the reports' folder
define supply_reports
$(2)/ir.rpt &: $(call ir_results,$(1)) $(1)/layout/final.def scripts/ir_report.py
	@mkdir -p $(2)
	python3 scripts/ir_report.py $(1) --nets $(CORE_RAILS) $(SUPPLY_LEFS) --report $(2)/ir.rpt \
	  > $(2)/ir.log || { tail -n 5 $(2)/ir.log; exit 1; }
	@sed -n '/^rail  supply/,/^$$$$/p' $(2)/ir.rpt

# at 1.25 times the run's power against 70% of the LEF limit; a failing run leaves its report in .new
$(2)/current_density.rpt: $(filter %.current.csv,$(call ir_results,$(1))) $(1)/layout/final.def \
    scripts/check_current_density.py
	@mkdir -p $(2)
	python3 scripts/check_current_density.py $(1) --nets $(CORE_RAILS) $(SUPPLY_LEFS) --report $$@.new \
	  > $(2)/current_density.log || { grep -v '^ok ' $(2)/current_density.log | tail -n 20; exit 1; }
	mv -f $$@.new $$@
	@tail -n 1 $$@
endef

# reports/LEVEL for the sustained workload and reports/LEVEL/bist for the BIST run
$(foreach level,$(LEVELS),$(eval $(call supply_reports,$(call signoff_out,$(level)),$(REPORTS_DIR)/$(level))))
$(foreach level,$(LEVELS),$(eval $(call supply_reports,$(call signoff_out,$(level)_bist),$(REPORTS_DIR)/$(level)/bist)))

ir-report: $(foreach level,$(LEVELS),$(REPORTS_DIR)/$(level)/ir.rpt $(REPORTS_DIR)/$(level)/bist/ir.rpt)
current-density: $(foreach level,$(LEVELS),$(REPORTS_DIR)/$(level)/current_density.rpt \
  $(REPORTS_DIR)/$(level)/bist/current_density.rpt)

# clock arrival of the port registers against their clock's mean, for the port budgets
$(REPORTS_DIR)/clock_arrival_%.rpt: $(FINAL_DEF) flow/report_clock_arrival.tcl $(SDC)
	@mkdir -p $(@D)
	SCENE=$* $(PNR_RUN) flow/report_clock_arrival.tcl > $(REPORTS_DIR)/clock_arrival_$*.log 2>&1 \
	  || { tail -n 20 $(REPORTS_DIR)/clock_arrival_$*.log; exit 1; }
	@head -n 6 $@

# flip-flops and duty of each register gate in the workload run's activity of the die's last level
DUTY_ACTIVITY := $(call signoff_out,$(lastword $(LEVELS)))/activity/activity.tcl

$(REPORTS_DIR)/gate_duty.rpt: $(NETLIST) $(DUTY_ACTIVITY) scripts/gate_duty.py
	@mkdir -p $(@D)
	python3 scripts/gate_duty.py $(NETLIST) $(DUTY_ACTIVITY) > $@.new
	mv -f $@.new $@
	@tail -n 1 $@

# spare and revision cells of the final layout against their floorplan places, ties and budgets
SPARE_REPORT := $(REPORTS_DIR)/spare_cells.rpt
SPARE_FLOORPLAN := $(call stage_def,floorplan)

$(SPARE_REPORT): $(FINAL_DEF) $(SPARE_FLOORPLAN) scripts/spare_report.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 scripts/spare_report.py $(SPARE_FLOORPLAN) $(FINAL_DEF) --settings flow/settings.tcl \
	  --report $@.new > $(REPORTS_DIR)/spare_cells.log || { grep '^MISS' $(REPORTS_DIR)/spare_cells.log; exit 1; }
	mv -f $@.new $@
	@tail -n 1 $@

spare-report: $(SPARE_REPORT)

# the specification's derivation of the spares' distance, timed at the slow corner
spare-distance:
	sta -exit scripts/spare_wire_delay.tcl | grep ' um:'

# classes of the BIST simulations' timing-check violations, failing on one that fits no class; the
# rule follows the simulations, whose passed marks it needs
BIST_VIOLATIONS := $(REPORTS_DIR)/bist_violations.rpt

reports: ir-report current-density $(REPORTS_DIR)/clock_arrival_func_slow.rpt $(REPORTS_DIR)/gate_duty.rpt \
  $(SPARE_REPORT) $(BIST_VIOLATIONS)

# the final netlist in the simulator with each corner's extracted delays: scan shift through
# every chain at its own period, and BIST of the ten macros with faults planted at the periods of
# the die's grades (8 and 10 ns on the standard die, 10 ns on the 2K die); the system testbench's
# own BIST test at zero delay, since its pin checks expect outputs to change at the clock edge
SIM_CORNERS := slow fast
BIST_PERIODS := $(if $(filter 2k,$(DIE)),10,8 10)
BIST_RUNS := $(foreach corner,$(SIM_CORNERS),$(foreach period,$(BIST_PERIODS),$(corner)_$(period)ns))
FINAL_NETLIST := $(HANDOFF_DIR)/$(TOP).v
CHAINS := $(BUILD_DIR)/stitch/chains.txt
# the die's design file gives the simulations its defines and the kit's models of its macros
SIM_INPUTS := $(SOURCE_ROOT)/$(DESIGN_FILE) scripts/design_inputs.py
SCAN_PASSED := $(foreach corner,$(SIM_CORNERS),$(BUILD_DIR)/scan_sim/$(corner)/passed)
BIST_PASSED := $(foreach run,$(BIST_RUNS),$(BUILD_DIR)/bist_sim/$(run)/passed) $(BUILD_DIR)/gate_sim/bist/passed

$(BUILD_DIR)/scan_sim/%/passed: $(FINAL_NETLIST) $(HANDOFF_DIR)/$(TOP).%.sdf $(CHAINS) tests/scan/run.sh \
    tests/scan/pseq_scan_tb.sv tests/scan/chain_module.py $(GATE_SIM) $(SIM_INPUTS)
	@rm -f $@
	@mkdir -p $(@D)
	SCAN_SIM_DIR=$(@D) tests/scan/run.sh $(FINAL_NETLIST) $(CHAINS) $* $(HANDOFF_DIR)/$(TOP).$*.sdf \
	  > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }
	@touch $@

# one BIST run a corner and period, in bist_sim/CORNER_PERIODns
define bist_run
$(BUILD_DIR)/bist_sim/$(1)_%ns/passed: $(FINAL_NETLIST) $(HANDOFF_DIR)/$(TOP).$(1).sdf tests/bist/run.sh \
    tests/bist/pseq_bist_tb.sv tests/bist/plant_module.py $(GATE_SIM) $(SIM_INPUTS)
	@rm -f $$@
	@mkdir -p $$(@D)
	tests/bist/run.sh --period $$* $(FINAL_NETLIST) $$(@D) $(1) $(HANDOFF_DIR)/$(TOP).$(1).sdf > $$(@D).log 2>&1 \
	  || { tail -n 20 $$(@D).log; exit 1; }
	@touch $$@
endef
$(foreach corner,$(SIM_CORNERS),$(eval $(call bist_run,$(corner))))

$(BUILD_DIR)/gate_sim/bist/passed: $(FINAL_NETLIST) $(BENCH_NETLIST_RUN) $(SIM_INPUTS) $(shell python3 -c 'import json; \
    print(" ".join("$(SOURCE_ROOT)/" + name for name in json.load(open("$(SOURCE_ROOT)/$(DESIGN_FILE)"))["bench"]["files"]))')
	@rm -f $@
	@mkdir -p $(@D)
	$(BENCH_NETLIST_RUN) $(FINAL_NETLIST) bist > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }
	@touch $@

# key lines of every run, for the run records
$(REPORTS_DIR)/netlist_sims.log: $(SCAN_PASSED) $(BIST_PASSED) scripts/sim_excerpt.sh
	@mkdir -p $(@D)
	BIST_PERIODS='$(BIST_PERIODS)' scripts/sim_excerpt.sh $(BUILD_DIR) $(SIM_CORNERS) > $@
	@cat $@

scan-sims: $(SCAN_PASSED)
bist-sims: $(BIST_PASSED)
netlist-sims: $(REPORTS_DIR)/netlist_sims.log

$(BIST_VIOLATIONS): $(BIST_PASSED) scripts/bist_violation_classes.py
	@mkdir -p $(@D)
	python3 scripts/bist_violation_classes.py $(BUILD_DIR) --periods $(BIST_PERIODS) > $@.new \
	  || { tail -n 20 $@.new; exit 1; }
	mv -f $@.new $@
	@grep -v ' 0 / 0$$' $@ | tail -n 4

# the benches must reject a chain description with a flop missing and a planted fault not seen
scan-sims-fails: $(FINAL_NETLIST) $(CHAINS)
	tests/scan/bad_chain.sh $(FINAL_NETLIST) $(CHAINS)

bist-sims-fails: $(FINAL_NETLIST)
	@mkdir -p $(BUILD_DIR)/bist_sim
	tests/bist/bad_plant.sh $(FINAL_NETLIST)

# the vector pins' windows against the clk pin's edges, on sign-off's parasitics at each grade
PIN_FRAME := $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(REPORTS_DIR)/$(level)/pin_frame_$(corner).rpt))
pin_grade = $(if $(filter pseq_chip_125,$(1)),125,100)

$(REPORTS_DIR)/%/pin_frame_slow.rpt $(REPORTS_DIR)/%/pin_frame_fast.rpt: $(FINAL_DEF) flow/report_pin_frame.tcl \
    constraints/pin_frame.sdc
	@mkdir -p $(@D)
	for corner in slow fast; do \
	  SPEED_GRADE=$(call pin_grade,$*) PIN_CORNER=$$corner PIN_REPORT=$(@D)/pin_frame_$$corner.rpt \
	    PIN_SPEF=$(call signoff_out,$*)/parasitics/$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C).spef \
	    $(PNR_RUN) flow/report_pin_frame.tcl > $(@D)/pin_frame_$$corner.log 2>&1 \
	    || { tail -n 5 $(@D)/pin_frame_$$corner.log; exit 1; }; \
	  cat $(@D)/pin_frame_$$corner.rpt; \
	done

pin-frame: $(PIN_FRAME)

# the same check with both windows tighter than the margin of the die's last level must fail:
# 3 ns at 125 MHz, 5 ns at 100 MHz, whose drive budget is 4 ns longer
PIN_FAIL_LEVEL := $(lastword $(LEVELS))
PIN_FAIL_EXTRA := $(if $(filter 125,$(call pin_grade,$(PIN_FAIL_LEVEL))),3.0,5.0)

pin-frame-fails: $(FINAL_DEF)
	@mkdir -p $(REPORTS_DIR)
	@if SPEED_GRADE=$(call pin_grade,$(PIN_FAIL_LEVEL)) PIN_CORNER=slow PIN_REPORT=$(REPORTS_DIR)/pin_frame_bad.rpt \
	    PIN_FRAME_EXTRA=$(PIN_FAIL_EXTRA) PIN_SPEF=$(call signoff_out,$(PIN_FAIL_LEVEL))/parasitics/slow_1p08V_125C.spef \
	    $(PNR_RUN) flow/report_pin_frame.tcl > $(REPORTS_DIR)/pin_frame_bad.log 2>&1; then \
	  echo "the pin-frame check passed windows $(PIN_FAIL_EXTRA) ns too tight"; exit 1; \
	elif ! grep -q "misses its window" $(REPORTS_DIR)/pin_frame_bad.log; then \
	  echo "the pin-frame check failed for another reason:"; tail -n 5 $(REPORTS_DIR)/pin_frame_bad.log; exit 1; \
	else \
	  echo "the pin-frame check rejected windows $(PIN_FAIL_EXTRA) ns too tight, as it should"; \
	fi
