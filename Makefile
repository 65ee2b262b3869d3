# Pulse sequencer slice

SIGNOFF_CONFIG := signoff/pulse_sequencer.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci ci-checks ci-flow bench mutants coverage review-cases early check-floorplan floorplan-faults routed-faults signoff record release feed-points clean

all: place

# Flow stages (synth, floorplan, place, route, final)
include flow/flow.mk

# Metal-only ECO on the released routed design (make eco-trial)
include flow/metal_eco.mk

# Check the RTL, the bench and the lock
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Run the review benches at RTL, each also on its faulty copy
review-cases:
	scripts/review_cases --faults

# Check the placed database against the constraints and the floorplan
early: placed
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

check-floorplan: place
	$(OPENROAD_CHECK_FLOORPLAN)

# Show the floorplan check failing on faulty copies of the placed database
# Each script in tests/cases/faults/*.tcl writes one copy with a fault the
# check must refuse; the target fails if the check passes any of them.
FLOORPLAN_FAULTS := spare_flop_renamed revision_pair_split revision_pairs_removed
FAULT_WORK := build/floorplan_faults

# $(1) is the target's name, $(2) the faults and $(3) the good database
define run_faults
	mkdir -p $(FAULT_WORK)
	status=0; \
	for fault in $(2); do \
	  GOOD_ODB=$(abspath $(3)) FAULT_ODB=$(abspath $(FAULT_WORK))/$$fault.odb \
	    $(OPENROAD_BATCH) tests/cases/faults/$$fault.tcl > $(FAULT_WORK)/$$fault.make.log 2>&1 || \
	    { echo "$(1): $$fault: no faulty copy written"; tail -5 $(FAULT_WORK)/$$fault.make.log; status=1; continue; }; \
	  if PLACED_ODB=$(abspath $(FAULT_WORK))/$$fault.odb SYNTH_ODB=$(SYNTH_ODB) FLOW_CONFIG=$(abspath flow/config.mk) \
	      $(OPENROAD_BATCH) scripts/check_floorplan.tcl > $(FAULT_WORK)/$$fault.check.log 2>&1; then \
	    echo "$(1): $$fault: the check passed a faulty database"; status=1; \
	  else \
	    echo "$(1): $$fault: refused"; grep -h FAIL $(FAULT_WORK)/$$fault.check.log | head -5; \
	  fi; \
	done; \
	exit $$status
endef

floorplan-faults: place
	$(call run_faults,floorplan-faults,$(FLOORPLAN_FAULTS),$(PLACED_ODB))

# Show the check of the revision wires failing on faulty copies of the
# routed database
ROUTED_FAULTS := revision_via_doubled revision_via_unprepared

routed-faults: final
	$(call run_faults,routed-faults,$(ROUTED_FAULTS),$(FINAL_ODB))

# Run what CI runs on every landing
# The checks of the RTL and the bench run beside synthesis and placement, and
# the checks of the netlist and of the placed design side by side.
# Each half prints its run time, so that a slow CI run shows where it spent it.
ci:
	@echo "ci: $$(nproc) cores on the machine, NUM_CORES=$(NUM_CORES)"
	$(MAKE) -j2 ci-checks ci-flow

ci-checks:
	@start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci && \
	  scripts/review_cases --faults && \
	  tclsh tests/cases/early_merge.tcl; \
	status=$$?; echo "ci: RTL and bench checks took $$(( $$(date +%s) - start )) s"; exit $$status

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j4 --output-sync=target place early; \
	status=$$?; echo "ci: synthesis, placement and the placed checks took $$(( $$(date +%s) - start )) s"; exit $$status

# Run the whole sign-off and the project's own checks on the final design
# Every check runs even when one before it fails, and the target fails if
# any of them did.
FINAL_ODB := build/pulse_sequencer/results/6_final.odb
OWN_CHECKS := build/own_checks

signoff: handoff
	mkdir -p $(OWN_CHECKS)
	status=0; \
	for corner in slow fast; do \
	  TRUNK_ODB=$(abspath $(FINAL_ODB)) TRUNK_CORNER=$$corner TRUNK_SPEF=$(abspath $(HANDOFF_DIR))/pulse_sequencer_$$corner.spef \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD_BATCH) scripts/trunk_report.tcl > $(OWN_CHECKS)/trunk_$$corner.txt || status=1; \
	  grep trunk_report: $(OWN_CHECKS)/trunk_$$corner.txt; \
	  CLOCK_ODB=$(abspath $(FINAL_ODB)) CLOCK_CORNER=$$corner CLOCK_SPEF=$(abspath $(HANDOFF_DIR))/pulse_sequencer_$$corner.spef \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD_BATCH) scripts/clock_report.tcl > $(OWN_CHECKS)/clocks_$$corner.txt || status=1; \
	  grep clock_report: $(OWN_CHECKS)/clocks_$$corner.txt; \
	done; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full || status=1; \
	scripts/scan_flush --odb $(FINAL_ODB) --work $(OWN_CHECKS)/scan_flush || status=1; \
	scripts/four_state_reset --netlist $(HANDOFF_DIR)/pulse_sequencer.v --work $(OWN_CHECKS)/four_state_reset || status=1; \
	scripts/slvt_share $(FINAL_ODB) --work $(OWN_CHECKS)/slvt_share || status=1; \
	scripts/review_cases --faults --work $(OWN_CHECKS)/review_cases || status=1; \
	scripts/idle_power --work $(OWN_CHECKS)/idle_power || status=1; \
	PLACED_ODB=$(abspath $(FINAL_ODB)) SYNTH_ODB=$(SYNTH_ODB) FLOW_CONFIG=$(abspath flow/config.mk) \
	  $(OPENROAD_BATCH) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory floorplan-faults || status=1; \
	$(MAKE) --no-print-directory routed-faults || status=1; \
	exit $$status

# Renew runs/signoff.csv after a change that moves the figures
# It judges what make signoff built, and make signoff compares its figures
# with the committed file.
record:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/record

# Judge the release bars on what make signoff built: nothing may be open
release:
	signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release

# List the supply feed points of the final design for the sign-off configuration
feed-points: final
	FEED_ODB=$(abspath $(FINAL_ODB)) $(OPENROAD_BATCH) scripts/feed_points.tcl

clean:
	rm -rf build/pulse_sequencer build/signoff
