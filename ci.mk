# checks that CI runs on every landing; scripts/ci.sh calls them one by one
SIGNOFF ?= signoff
CONFIG := signoff/pseq_chip.toml
CI_CHECKS ?= lock,design,bench,goals,coverage,mutants,placement,power,slack

.PHONY: ci ci-bench ci-flow ci-flow-check ci-equiv ci-early ci-own-checks orders orders-fails \
  gating-equiv gating-equiv-fails gating-reference ci-eco-early mutant-proofs mutant-proofs-fails

ci:
	scripts/ci.sh

# release 2.2's bench on the patched RTL, through the sign-off command, with coverage and mutants;
# the goals read the changed layout's cells against release 2.1's, its power at the workload
# and its timing, so the base is routed and the change made first. The changed layout's netlist
# is compared with the patched RTL's synthesis and with the patched RTL, register by register.
# The equivalence checker of the placed netlist's proof, given the stitched and routed netlist,
# paired no register across the 49 lock-up latches and ended with no answer.
ECO_CI_CHECKS ?= $(CI_CHECKS),frozen,equiv,rtl

ci-bench: eco-route
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(ECO_DIR) -D base=$(BUILD_DIR) --only $(ECO_CI_CHECKS) \
	  --out $(BUILD_DIR)/signoff_ci -j $(THREADS)

# the flow through placement, with the floorplan check
ci-flow: all

# legal placement and whole supply nets on the placed design
ci-flow-check: $(call stage_def,detail_place)
	@mkdir -p $(BUILD_DIR)/reports
	$(PNR_CHECKED) $(PLACE_CHECK_SCRIPT) > $(BUILD_DIR)/reports/check_place.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/reports/check_place.log; exit 1; }
	@grep -h "^Check\|run ends" $(BUILD_DIR)/reports/check_place.log

# the netlist after global placement, scan flops in and chains not yet stitched, against the
# RTL; sign-off's own equivalence checks take the final netlist
$(BUILD_DIR)/global_place/$(TOP).v: $(call stage_def,global_place) flow/write_netlist.tcl
	STAGE=global_place NETLIST_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $(BUILD_DIR)/global_place/netlist.log 2>&1

ci-equiv: $(BUILD_DIR)/global_place/$(TOP).v
	$(EQUIV_RUN) $< global_place

# constraints in every mode on the placed design
ci-early: $(call stage_def,detail_place)
	$(SIGNOFF) run $(CONFIG) --early $< --out $(BUILD_DIR)/signoff_early -j $(THREADS)

# orders that SPI frames cannot place: a host STOP with a stop on fail, a START with a late stop
orders:
	$(ORDERS_RUN)

# the same test on scratch copies of the register block with a deliberate fault
orders-fails:
	tests/cases/orders_bad/run.sh

# the gated units against release 1.1's RTL, register by register from reset, in functional mode
gating-equiv:
	$(GATING_EQUIV_RUN)

# the same proof on scratch copies of the parallel sequencer with a fault in its gating
gating-equiv-fails:
	tests/cases/gating_bad/run.sh

# release 1.1's copies of the changed units, written again from git
gating-reference:
	tests/gating/update_reference.sh

# release 2.1's surviving mutants (27, 28, 32 and 91) proved equal to the RTL at the pins, the
# parallel sequencer's sampling of the ready flags that the proofs of 32 and 91 rest on, and
# release 2.2's survivors 23 and 24 at the spare flip-flops' SCD pins on the patched RTL
MUTANT_PROOFS := slot_fill repeat_sweep compare_on more ready_sampling spare_scan_input
MUTANT_PROOF_JOBS ?= 4

mutant-proofs:
	@printf '%s\n' $(MUTANT_PROOFS) | xargs -P $(MUTANT_PROOF_JOBS) -I @ bash tests/mutants/@/run.sh

# each of those proofs with its hold taken away, which must fail
mutant-proofs-fails:
	@printf '%s\n' $(MUTANT_PROOFS) | xargs -P $(MUTANT_PROOF_JOBS) -I @ bash tests/mutants/@/run.sh --without-hold

# the project's own checks, each also shown failing on a bad input
ci-own-checks: check-floorplan-fails orders orders-fails gating-equiv gating-equiv-fails \
    mutant-proofs mutant-proofs-fails
	tests/cases/current_density_bad/run.sh
	tests/cases/ir_report_bad/run.sh
	tests/cases/handoff_bad/run.sh
	tests/cases/tm2_spacing_bad/run.sh
	tests/cases/spare_bad/run.sh
	tests/cases/masks_bad/run.sh
	$(XCHECK_RUN) 1
