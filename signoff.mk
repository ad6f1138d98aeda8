# the whole sign-off: the layout from a clean checkout, the hand-off views, the sign-off
# command's full run, the project's own checks and the reports on the sign-off results
.PHONY: signoff own-signoff reports current-density ir-report

# the sign-off command's results of the layout
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(TOP)
export SIGNOFF_DIR := $(SIGNOFF_OUT)

signoff: layout handoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) -j $(THREADS) || status=1; \
	scripts/own_signoff.sh || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	exit $$status

own-signoff:
	scripts/own_signoff.sh

# supply reports from the ir run
REPORTS_DIR := $(BUILD_DIR)/reports
CORE_RAILS := VDD VSS
SUPPLY_LEFS := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(addprefix --lef ,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef)
IR_RESULTS := $(foreach rail,$(CORE_RAILS),$(addprefix $(SIGNOFF_OUT)/ir/$(rail).,log voltage.csv current.csv))
IR_PICTURES := $(foreach rail,$(CORE_RAILS),$(REPORTS_DIR)/ir_$(rail).png)

$(REPORTS_DIR)/ir.rpt $(IR_PICTURES) &: $(IR_RESULTS) $(SIGNOFF_OUT)/layout/final.def scripts/ir_report.py \
    scripts/check_current_density.py
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/ir_report.py $(SIGNOFF_OUT) --nets $(CORE_RAILS) $(SUPPLY_LEFS) --report $(REPORTS_DIR)/ir.rpt \
	  > $(REPORTS_DIR)/ir.log || { tail -n 5 $(REPORTS_DIR)/ir.log; exit 1; }
	@sed -n '/^rail  supply/,/^$$/p' $(REPORTS_DIR)/ir.rpt

# at 1.25 times workload power against 70% of the LEF limit; a failing run leaves its report in .new
$(REPORTS_DIR)/current_density.rpt: $(filter %.current.csv,$(IR_RESULTS)) $(SIGNOFF_OUT)/layout/final.def \
    scripts/check_current_density.py
	@mkdir -p $(@D)
	python3 scripts/check_current_density.py $(SIGNOFF_OUT) --nets $(CORE_RAILS) $(SUPPLY_LEFS) --report $@.new \
	  > $(REPORTS_DIR)/current_density.log || { grep -v '^ok ' $(REPORTS_DIR)/current_density.log | tail -n 20; exit 1; }
	mv -f $@.new $@
	@tail -n 1 $@

ir-report: $(REPORTS_DIR)/ir.rpt
current-density: $(REPORTS_DIR)/current_density.rpt
reports: ir-report current-density
