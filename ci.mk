# checks that CI runs on every landing; scripts/ci.sh calls them one by one
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CHECKS_OTHER ?= lock,design,bench

.PHONY: ci ci-bench ci-flow ci-flow-check ci-equiv ci-early ci-own-checks orders orders-fails \
  spi-late spi-late-fails sram-standin sram-standin-fails gating-equiv gating-equiv-fails \
  gating-reference mutant-proofs mutant-proofs-fails

ci:
	scripts/ci.sh

# the bench of each level through the sign-off command, with coverage and mutants at the
# standard die's 100 MHz level, whose draw the other levels would only repeat on the same RTL
ci-bench:
	$(SIGNOFF) run signoff/pseq_chip.toml --only $(CI_CHECKS) --out $(BUILD_DIR)/signoff_ci/pseq_chip -j $(THREADS)

ci-bench-%:
	$(SIGNOFF) run signoff/pseq_chip_$*.toml --only $(CI_CHECKS_OTHER) --out $(BUILD_DIR)/signoff_ci/pseq_chip_$* \
	  -j $(THREADS)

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

# constraints in every mode at each of the die's levels on the placed design
ci-early: $(call stage_def,detail_place)
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --early $< --out $(BUILD_DIR)/signoff_early/$$level -j $(THREADS) \
	    || status=1; \
	done; \
	exit $$status

# orders that SPI frames cannot place: a host STOP with a stop on fail, a START with a late stop
orders:
	$(ORDERS_RUN)

# the same test on scratch copies of the register block with a deliberate fault
orders-fails:
	tests/cases/orders_bad/run.sh

# SPI writes with the frame-end synchronizer resolving at the first edge or one edge later, the
# case that the testbench cannot make, with spi_sclk left running between frames and with write
# frames across a chip reset
spi-late:
	$(SPI_LATE_RUN)

# the same test on scratch copies of the SPI side, the clock block and the fail log with a
# deliberate fault
spi-late-fails:
	tests/cases/spi_late_bad/run.sh

# the testbench's stand-in for the 2K die's buffer macro against the kit's model, with and
# without a planted bit
sram-standin:
	$(SRAM_STANDIN_RUN)

# the same test on scratch copies of the stand-in with a deliberate fault
sram-standin-fails:
	tests/cases/standin_bad/run.sh

# the gated units against release 1.1's RTL, register by register from reset, in functional mode
gating-equiv:
	$(GATING_EQUIV_RUN)

# the same proof on scratch copies of the parallel sequencer with a fault in its gating
gating-equiv-fails:
	tests/cases/gating_bad/run.sh

# release 1.1's copies of the changed units, written again from git
gating-reference:
	tests/gating/update_reference.sh

# the surviving mutants (27, 28, 33 and 92 of the draw, the same four at the 2K level) proved equal
# to the RTL at the pins, and the parallel sequencer's sampling of the ready flags that the proofs
# of 33 and 92 rest on, on each die with the defines of its design file
MUTANT_PROOFS := slot_fill repeat_sweep compare_on more ready_sampling
MUTANT_PROOF_DESIGNS := design.json design_2k.json
MUTANT_PROOF_JOBS ?= 4

mutant-proofs:
	@status=0; for design in $(MUTANT_PROOF_DESIGNS); do \
	  printf '%s\n' $(MUTANT_PROOFS) | DESIGN_FILE=$$design xargs -P $(MUTANT_PROOF_JOBS) -I @ \
	    bash tests/mutants/@/run.sh || status=1; \
	done; exit $$status

# each of those proofs with its hold taken away, which must fail
mutant-proofs-fails:
	@status=0; for design in $(MUTANT_PROOF_DESIGNS); do \
	  printf '%s\n' $(MUTANT_PROOFS) | DESIGN_FILE=$$design xargs -P $(MUTANT_PROOF_JOBS) -I @ \
	    bash tests/mutants/@/run.sh --without-hold || status=1; \
	done; exit $$status

# the project's own checks, each also shown failing on a bad input
ci-own-checks: check-floorplan-fails orders orders-fails spi-late spi-late-fails sram-standin \
    sram-standin-fails gating-equiv gating-equiv-fails mutant-proofs mutant-proofs-fails
	tests/cases/current_density_bad/run.sh
	tests/cases/ir_report_bad/run.sh
	tests/cases/handoff_bad/run.sh
	tests/cases/tm2_spacing_bad/run.sh
	tests/cases/spare_bad/run.sh
	$(XCHECK_RUN) 1
