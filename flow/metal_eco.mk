# Metal-only ECO on the released routed design

ECO_NAME      ?= trial
ECO_DIR       := $(FLOW_ROOT)/eco/$(ECO_NAME)
ECO_WORK      ?= build/eco_$(ECO_NAME)
ECO_BASE_ODB  ?= $(FLOW_RESULTS)/6_final.odb
ECO_BASE_DEF  ?= $(FLOW_RESULTS)/6_final.def
ECO_BASE_SDC  ?= $(patsubst %.odb,%.sdc,$(ECO_BASE_ODB))
ECO_PATCH     ?= $(ECO_DIR)/connections.eco
ECO_BAD_PATCH ?= $(FLOW_ROOT)/tests/cases/eco_bad_patch.txt
ECO_BENCH     ?= eco_trial_bench
ECO_CONFIG    ?= signoff/eco_$(ECO_NAME).toml

ECO_VARIANT   := eco_$(ECO_NAME)
ECO_PATH      := $(abspath $(ECO_WORK))
ECO_SOURCES   := $(ECO_PATH)/src
ECO_FLOW      := $(ECO_PATH)/flow
ECO_RESULTS   := $(ECO_FLOW)/results/asap7/pulse_sequencer/$(ECO_VARIANT)
ECO_LOGS      := $(ECO_PATH)/logs
ECO_HANDOFF   := $(ECO_PATH)/handoff
ECO_VERILOG    = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv))
ECO_TECH_LEF  := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  FLOORPLAN_SIZE_FILE=$(ECO_FLOW)/floorplan_size.mk \
  NUM_CORES=$(NUM_CORES)
ECO_DEF_TOOL = python3 $(FLOW_SCRIPTS)/metal_eco_def.py
eco_time = /usr/bin/time -f "metal_eco: $(1) took %e s"

.PHONY: eco-trial eco-sources eco-synth eco-bench eco-bad-patch eco-route eco-final eco-compare eco-handoff \
  eco-bench-netlist eco-views eco-signoff

eco-trial: eco-bad-patch eco-bench eco-synth eco-compare eco-handoff eco-bench-netlist eco-views eco-signoff

# Copy the RTL and the testbench and apply the trial's patches
# rtl/ and tb/ stay as released; the patches apply to copies only.
$(ECO_SOURCES)/patched: $(wildcard $(FLOW_ROOT)/rtl/*.sv $(FLOW_ROOT)/tb/*.sv) $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(ECO_SOURCES)/
	patch -p1 -d $(ECO_SOURCES) -i $(ECO_DIR)/rtl.patch
	patch -p1 -d $(ECO_SOURCES) -i $(ECO_DIR)/bench.patch
	touch $@

eco-sources: $(ECO_SOURCES)/patched

# Synthesize the patched RTL for the equivalence check
$(ECO_PATH)/1_synth.v: $(ECO_SOURCES)/patched $(FLOW_ROOT)/flow/config.mk
	mkdir -p $(ECO_LOGS)
	$(call eco_time,synthesis) $(ECO_ORFS) WORK_HOME=$(ECO_PATH)/synth VERILOG_FILES="$(ECO_VERILOG)" \
	  do-yosys-canonicalize do-yosys > $(ECO_LOGS)/synth.log 2>&1 || (tail -20 $(ECO_LOGS)/synth.log; exit 1)
	tail -1 $(ECO_LOGS)/synth.log
	cp $(ECO_PATH)/synth/results/asap7/pulse_sequencer/base/1_2_yosys.v $@

eco-synth: $(ECO_PATH)/1_synth.v

# Show the bench case failing on the release RTL and passing on the trial's
eco-bench: $(ECO_SOURCES)/patched
	python3 $(FLOW_SCRIPTS)/metal_eco_bench.py --bench $(ECO_BENCH) --trial $(ECO_SOURCES)/rtl --work $(ECO_PATH)/bench

# Show the patch reader refusing a patch that names a missing pin and net
eco-bad-patch:
	mkdir -p $(ECO_LOGS)
	if ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_PATCH=$(ECO_BAD_PATCH) ECO_CHECK_ONLY=1 \
	    $(OPENROAD_BATCH) $(FLOW_SCRIPTS)/metal_eco_patch.tcl > $(ECO_LOGS)/bad_patch.log 2>&1; then \
	  echo "eco-bad-patch: $(notdir $(ECO_BAD_PATCH)) was accepted"; exit 1; \
	fi
	grep -e '^metal_eco_patch: ERROR' -e '^metal_eco_patch: FAIL' $(ECO_LOGS)/bad_patch.log
	@grep -q "no net u_ring_node.g_revision\[0\].u_revision_cell.value_eco" $(ECO_LOGS)/bad_patch.log && \
	  grep -q "has no pin Y" $(ECO_LOGS)/bad_patch.log || \
	  { echo "eco-bad-patch: the reader failed without naming the missing net and pin"; exit 1; }
	@echo "eco-bad-patch: $(notdir $(ECO_BAD_PATCH)) refused"

# Apply the connection patch to a copy of the routed database, route the changed nets and splice them back
# A flipped revision pair moves its via in the patch step and is held with
# the untouched nets; only the check below looks at it with the changed nets.
# The scratch routing session starts from the patched DEF, in which every
# untouched net is held as special wiring, and only the changed nets' new
# wiring leaves it, through changed_wires.def. When the router's markers
# name a held net, that net blocks a changed pin: it is released, its wires
# are removed with those of the changed nets, and the round runs again.
# The router keeps only the layer's spacing from special wiring, not the
# corner-to-corner spacing of M2 and M3, so the spliced design is checked
# again by the router with every net as a regular net (metal_eco_check.tcl).
# A held net that a changed net meets there keeps its wiring and is guarded
# in the next round: its wires are widened by the difference in the scratch
# design. The changed nets that no marker names are settled: the next round
# holds them with their wiring of this round, beside the untouched nets, and
# routes again only the changed nets in markers. A settled net that the
# router finds in a changed net's way is routed again, not released. The result stands as 5_route.odb of the ECO's own variant, so that
# ORFS's fill, report and GDS steps write the variant's 6_final as they do
# the block's.
ECO_ROUNDS    ?= 8
ECO_TOP_LAYER ?= M4

$(ECO_RESULTS)/5_route.odb: $(ECO_PATCH) $(ECO_BASE_ODB) $(ECO_BASE_SDC) $(FLOW_SCRIPTS)/metal_eco_patch.tcl $(FLOW_SCRIPTS)/revision_wire.tcl \
    $(FLOW_SCRIPTS)/metal_eco_def.py $(FLOW_SCRIPTS)/metal_eco_route.tcl $(FLOW_SCRIPTS)/metal_eco_splice.tcl \
    $(FLOW_SCRIPTS)/metal_eco_check.tcl $(FLOW_SCRIPTS)/router_tiles.tcl
	rm -rf $(ECO_PATH)/patch $(ECO_PATH)/route $(ECO_RESULTS)
	mkdir -p $(ECO_PATH)/patch $(ECO_PATH)/route $(ECO_RESULTS) $(ECO_LOGS)
	touch $(ECO_PATH)/patch/released_nets.txt $(ECO_PATH)/patch/guarded_nets.txt $(ECO_PATH)/patch/settled_nets.txt
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_route.sdc
	for round in $$(seq $(ECO_ROUNDS)); do \
	  echo "metal_eco: round $$round"; \
	  $(call eco_time,patch) env ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) ECO_PATCH=$(ECO_PATCH) ECO_OUT=$(ECO_PATH)/patch \
	    ECO_RELEASE=$(ECO_PATH)/patch/released_nets.txt $(OPENROAD_BATCH) $(FLOW_SCRIPTS)/metal_eco_patch.tcl \
	    > $(ECO_LOGS)/patch.log 2>&1 || { tail -20 $(ECO_LOGS)/patch.log; exit 1; }; \
	  grep -h -e '^metal_eco_patch:' -e 'took' $(ECO_LOGS)/patch.log; \
	  $(call eco_time,hold) $(ECO_DEF_TOOL) hold --def $(ECO_PATH)/patch/patched.def \
	    --changed $(ECO_PATH)/patch/changed_nets.txt --guarded $(ECO_PATH)/patch/guarded_nets.txt \
	    --settled $(ECO_PATH)/patch/settled_nets.txt --settled-def $(ECO_PATH)/route/settled_wires.def \
	    --lef $(ECO_TECH_LEF) --out $(ECO_PATH)/route/scratch.def || exit 1; \
	  rm -f $(ECO_PATH)/route/route_drc.rpt $(ECO_PATH)/route/check_drc.rpt; \
	  $(call eco_time,route) $(ECO_ORFS) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run \
	    RUN_SCRIPT=$(FLOW_SCRIPTS)/metal_eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	    ECO_SCRATCH_DEF=$(ECO_PATH)/route/scratch.def ECO_ROUTED_DEF=$(ECO_PATH)/route/routed.def \
	    ECO_DRC_REPORT=$(ECO_PATH)/route/route_drc.rpt ECO_CHANGED_NETS=$(ECO_PATH)/patch/changed_nets.txt \
	    ECO_TOP_LAYER=$(ECO_TOP_LAYER) > $(ECO_LOGS)/route_$$round.log 2>&1; \
	  status=$$?; grep -h -e '^metal_eco_route:' -e 'DRT-0199' -e 'took' -e '^Error' $(ECO_LOGS)/route_$$round.log; \
	  if [ $$status -ne 0 ]; then \
	    if [ $$round -eq $(ECO_ROUNDS) ] || [ ! -s $(ECO_PATH)/route/route_drc.rpt ]; then exit 1; fi; \
	    cp $(ECO_PATH)/route/route_drc.rpt $(ECO_PATH)/route/route_drc_$$round.rpt; \
	    $(ECO_DEF_TOOL) blockers --drc $(ECO_PATH)/route/route_drc.rpt --changed $(ECO_PATH)/patch/changed_nets.txt \
	      --released $(ECO_PATH)/patch/released_nets.txt --settled $(ECO_PATH)/patch/settled_nets.txt || exit 1; \
	    continue; \
	  fi; \
	  $(ECO_DEF_TOOL) extract --def $(ECO_PATH)/route/routed.def --changed $(ECO_PATH)/patch/changed_nets.txt \
	    --settled $(ECO_PATH)/patch/settled_nets.txt --settled-def $(ECO_PATH)/route/settled_wires.def \
	    --out $(ECO_PATH)/route/changed_wires.def || exit 1; \
	  $(call eco_time,splice) env ECO_PATCHED_ODB=$(ECO_PATH)/patch/patched.odb ECO_WIRES_DEF=$(ECO_PATH)/route/changed_wires.def \
	    ECO_RESULT_ODB=$(ECO_RESULTS)/5_route.odb $(OPENROAD_BATCH) $(FLOW_SCRIPTS)/metal_eco_splice.tcl \
	    > $(ECO_LOGS)/splice.log 2>&1 || { tail -20 $(ECO_LOGS)/splice.log; exit 1; }; \
	  grep -h -e '^metal_eco_splice: wrote' -e 'took' $(ECO_LOGS)/splice.log; \
	  cat $(ECO_PATH)/patch/changed_nets.txt $(ECO_PATH)/patch/flipped_nets.txt > $(ECO_PATH)/patch/checked_nets.txt; \
	  $(call eco_time,check) env ECO_CHECK_ODB=$(ECO_RESULTS)/5_route.odb ECO_CHANGED_NETS=$(ECO_PATH)/patch/checked_nets.txt \
	    ECO_DRC_REPORT=$(ECO_PATH)/route/check_drc.rpt $(OPENROAD_BATCH) $(FLOW_SCRIPTS)/metal_eco_check.tcl \
	    > $(ECO_LOGS)/check_$$round.log 2>&1; \
	  status=$$?; grep -h -e '^metal_eco_check:' -e 'took' -e '^Error' $(ECO_LOGS)/check_$$round.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  rm -f $(ECO_RESULTS)/5_route.odb; \
	  if [ $$round -eq $(ECO_ROUNDS) ] || [ ! -s $(ECO_PATH)/route/check_drc.rpt ]; then exit 1; fi; \
	  cp $(ECO_PATH)/route/check_drc.rpt $(ECO_PATH)/route/check_drc_$$round.rpt; \
	  $(ECO_DEF_TOOL) guard --drc $(ECO_PATH)/route/check_drc.rpt --changed $(ECO_PATH)/patch/changed_nets.txt \
	    --guarded $(ECO_PATH)/patch/guarded_nets.txt --settled $(ECO_PATH)/patch/settled_nets.txt || exit 1; \
	  cp $(ECO_PATH)/route/changed_wires.def $(ECO_PATH)/route/settled_wires.def; \
	done; \
	exit 1

eco-route: $(ECO_RESULTS)/5_route.odb

# Finish the spliced database: fill, report and GDS
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(call eco_time,fill report and GDS) $(ECO_ORFS) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-finish do-gds \
	  > $(ECO_LOGS)/final.log 2>&1 || (tail -30 $(ECO_LOGS)/final.log; exit 1)
	tail -1 $(ECO_LOGS)/final.log

eco-final: $(ECO_RESULTS)/6_final.gds

# Compare the result's wiring with the base, net by net
eco-compare: $(ECO_RESULTS)/6_final.gds
	$(ECO_DEF_TOOL) compare --base $(ECO_BASE_DEF) --eco $(ECO_RESULTS)/6_final.def \
	  --changed $(ECO_PATH)/patch/changed_nets.txt --released $(ECO_PATH)/patch/released_nets.txt \
	  --flipped $(ECO_PATH)/patch/flipped_nets.txt --lef $(ECO_TECH_LEF) --report $(ECO_PATH)/frozen.txt

# Write the hand-off views of the result
# The sessions are those of make handoff, on the ECO's database.
ECO_WRITE_VIEWS = VIEW_ODB=$(ECO_RESULTS)/6_final.odb VIEW_OUT=$(ECO_HANDOFF) VIEW_PARASITICS=extract \
  FLOW_HOME=$(FLOW_HOME) $(OPENROAD_BATCH) $(FLOW_SCRIPTS)/write_views.tcl

$(ECO_HANDOFF)/done: $(ECO_RESULTS)/6_final.gds $(FLOW_SCRIPTS)/write_views.tcl $(FLOW_ROOT)/scripts/spare_list.tcl
	rm -rf $(ECO_HANDOFF) $(ECO_HANDOFF)_floored
	mkdir -p $(ECO_HANDOFF) $(ECO_LOGS)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF)/pulse_sequencer.gds
	start=$$(date +%s); \
	for session in slow fast early func shift; do \
	  case $$session in slow|fast) setting="VIEW_CORNER=$$session" ;; early) setting="VIEW_CORNER=fast VIEW_MODE=early" ;; *) setting="VIEW_CORNER=slow VIEW_MODE=$$session" ;; esac; \
	  env $$setting $(ECO_WRITE_VIEWS) > $(ECO_LOGS)/handoff_$$session.log 2>&1; \
	  status=$$?; grep -h -e '^write_views:' -e 'ERROR' -e '^Error' $(ECO_LOGS)/handoff_$$session.log; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done; \
	SPARE_ODB=$(ECO_RESULTS)/6_final.odb SPARE_LIST=$(ECO_HANDOFF)/pulse_sequencer_spares.txt \
	  $(OPENROAD_BATCH) $(FLOW_ROOT)/scripts/spare_list.tcl > $(ECO_LOGS)/handoff_spares.log 2>&1; \
	status=$$?; grep -h -e '^spare_list:' $(ECO_LOGS)/handoff_spares.log; \
	if [ $$status -ne 0 ]; then exit $$status; fi; \
	echo "metal_eco: views took $$(( $$(date +%s) - start )) s"
	touch $@

eco-handoff: $(ECO_HANDOFF)/done

# Run the bench case on the ECO's hand-off netlist
eco-bench-netlist: $(ECO_HANDOFF)/done
	python3 $(FLOW_SCRIPTS)/metal_eco_bench.py --bench $(ECO_BENCH) --trial $(ECO_HANDOFF)/pulse_sequencer.v --trial-only \
	  --work $(ECO_PATH)/bench_netlist --timeout 3600

# Refresh the trial's committed views from its hand-off build
eco-views:
	@for file in $(VIEW_FILES); do \
	  if ! head -n 1 $(ECO_HANDOFF)/$$file 2>/dev/null | grep -q -e 'write_views.tcl (make handoff)' -e 'spare_list.tcl (make handoff)'; then \
	    echo "eco-views: $(ECO_HANDOFF)/$$file is missing or has no generated-file header"; exit 1; \
	  fi; \
	done
	mkdir -p $(ECO_DIR)/views
	cp $(addprefix $(ECO_HANDOFF)/,$(VIEW_FILES)) $(ECO_DIR)/views/
	@echo "eco-views: copied $(words $(VIEW_FILES)) views from $(ECO_HANDOFF)"

# Sign off the ECO's database in full
# ECO_SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# The configuration names the files under build/eco_trial, so the sign-off
# runs only with the default work folder.
eco-signoff: $(ECO_PATH)/1_synth.v $(ECO_HANDOFF)/done
	@if [ "$(ECO_WORK)" != "build/eco_$(ECO_NAME)" ]; then \
	  echo "eco-signoff: $(ECO_CONFIG) reads build/eco_$(ECO_NAME), not $(ECO_WORK)"; exit 1; \
	fi
	mkdir -p $(ECO_PATH)/base
	cp $(ECO_BASE_ODB) $(ECO_PATH)/base/6_final.odb
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(ECO_SIGNOFF_FLAGS) --out $(ECO_WORK)/signoff
