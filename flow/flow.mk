# Flow stages for pulse_sequencer

FLOW_ROOT    := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FLOW_ROOT)/flow/outline.mk
include $(FLOW_ROOT)/flow/grt.mk
include $(FLOW_ROOT)/flow/eco.mk
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= build/pulse_sequencer
FLOW_VERILOG ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
# Runs repeat exactly only at one thread count, so the results in runs/ name
# the count they were made with.
NUM_CORES    ?= 11
export TMPDIR = /tmp

FLOW_WORK_PATH := $(abspath $(FLOW_WORK))
FLOW_RESULTS   := $(FLOW_WORK_PATH)/results/asap7/pulse_sequencer/base
FLOW_STAMPS    := $(FLOW_WORK_PATH)/stamps
SYNTH_ODB      := $(FLOW_RESULTS)/1_synth.odb
PLACED_ODB     := $(FLOW_WORK)/placed.odb
CTS_ODB        := $(FLOW_WORK)/cts.odb

# ORFS runs serially even under make -j. Its do- targets list the steps of a
# stage as goals, which a parallel make would start together.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK_PATH) \
  FLOORPLAN_SIZE_FILE=$(FLOW_WORK_PATH)/floorplan_size.mk \
  VERILOG_FILES="$(abspath $(FLOW_VERILOG))" \
  NUM_CORES=$(NUM_CORES)

OPENROAD_BATCH = openroad -exit -no_init -threads $(NUM_CORES)

CHECK_CONSTRAINTS = PROJECT_SDC_DIR=$(FLOW_ROOT)/flow/constraints FLOW_HOME=$(FLOW_HOME) \
  $(OPENROAD_BATCH) $(FLOW_ROOT)/flow/scripts/check_constraints.tcl

OPENROAD_CHECK_FLOORPLAN = PLACED_ODB=$(abspath $(PLACED_ODB)) SYNTH_ODB=$(SYNTH_ODB) \
  FLOW_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  $(OPENROAD_BATCH) $(FLOW_ROOT)/scripts/check_floorplan.tcl

# List the inputs of each stage
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
STAGE_INPUTS_synth = $(FLOW_VERILOG) $(FLOW_ROOT)/flow/config.mk \
  $(wildcard $(FLOW_ROOT)/flow/constraints/*.sdc) $(FLOW_SCRIPTS)/check_constraints.tcl
STAGE_INPUTS_floorplan = $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/outline.mk \
  $(addprefix $(FLOW_SCRIPTS)/,plan.tcl floorplan_size.tcl revision_cells.tcl scan_swap.tcl place_pins.tcl place_macros.tcl pdn.tcl)
STAGE_INPUTS_place = $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/scripts/check_floorplan.tcl $(FLOW_SCRIPTS)/revision_wire.tcl \
  $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl place_pointers.tcl place_spares.tcl post_place.tcl report_placed.tcl)
STAGE_INPUTS_cts = $(FLOW_ROOT)/flow/route.mk $(wildcard $(FLOW_ROOT)/flow/constraints/*.sdc) \
  $(FLOW_ROOT)/scripts/trunk_report.tcl $(addprefix $(FLOW_SCRIPTS)/,clock_trunk.tcl post_cts.tcl port_buffers.tcl)
STAGE_INPUTS_grt = $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/grt.mk
STAGE_INPUTS_route = $(FLOW_ROOT)/flow/route.mk \
  $(addprefix $(FLOW_SCRIPTS)/,revision_join.tcl revision_split.tcl revision_wire.tcl)
STAGE_INPUTS_repair = $(FLOW_ROOT)/flow/metal_eco.mk \
  $(addprefix $(FLOW_SCRIPTS)/,route_markers.tcl router_tiles.tcl metal_eco_patch.tcl metal_eco_def.py metal_eco_route.tcl metal_eco_splice.tcl metal_eco_check.tcl revision_wire.tcl)
STAGE_INPUTS_eco   = $(FLOW_ROOT)/flow/route.mk $(FLOW_ROOT)/flow/eco.mk $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/port_buffers.tcl
STAGE_INPUTS_final = $(FLOW_ROOT)/flow/route.mk

.PHONY: synth floorplan placed place cts grt route repair eco final flow-force

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
placed: $(FLOW_STAMPS)/placed.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
repair: $(FLOW_STAMPS)/repair.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/final.done

# Stamp the inputs by content
# A stamp changes only when an input does, so a stage reruns on content
# and never on dates alone.
$(FLOW_STAMPS)/%.sha: flow-force
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

# Synthesize, then check the constraints against the netlist
# ORFS's own targets rebuild from file dates, so a source edited during a run
# would restart synthesis inside a later stage. Each stage here calls the
# do- targets, which run without looking at dates.
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_WORK)/results/1_synth.v
	touch $@

$(FLOW_STAMPS)/synth_check.done: $(FLOW_STAMPS)/synth.done
	CHECK_ODB=$(SYNTH_ODB) $(CHECK_CONSTRAINTS)
	touch $@

# Size the floorplan from the netlist and build it
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/synth.done $(FLOW_STAMPS)/floorplan.sha
	SYNTH_ODB=$(SYNTH_ODB) SIZE_MK=$(FLOW_WORK_PATH)/floorplan_size.mk SIZE_REPORT=$(FLOW_WORK_PATH)/floorplan_size.txt \
	  $(OPENROAD_BATCH) $(FLOW_SCRIPTS)/floorplan_size.tcl
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

# Place through detailed placement
$(FLOW_STAMPS)/placed.done: $(FLOW_STAMPS)/floorplan.done $(FLOW_STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $(FLOW_RESULTS)/3_place.odb $(PLACED_ODB)
	cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_WORK)/placed.sdc
	touch $@

# Report and check the placed design
# Each check reads the database alone, so make -j runs them side by side.
$(FLOW_STAMPS)/place_report.done: $(FLOW_STAMPS)/placed.done
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed \
	  PLACED_REPORT=$(FLOW_WORK_PATH)/placed_timing.txt PLACED_IMAGE=$(FLOW_WORK_PATH)/placed.png
	touch $@

$(FLOW_STAMPS)/place_constraints.done: $(FLOW_STAMPS)/placed.done
	CHECK_ODB=$(abspath $(PLACED_ODB)) $(CHECK_CONSTRAINTS)
	touch $@

$(FLOW_STAMPS)/place_floorplan.done: $(FLOW_STAMPS)/placed.done
	$(OPENROAD_CHECK_FLOORPLAN)
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/synth_check.done $(FLOW_STAMPS)/placed.done \
  $(FLOW_STAMPS)/place_report.done $(FLOW_STAMPS)/place_constraints.done $(FLOW_STAMPS)/place_floorplan.done
	touch $@

# Build the clock trunk and trees, repair, and report the trunk
# The report reads one corner a session, as sign-off does.
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/place.done $(FLOW_STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(FLOW_RESULTS)/4_cts.odb $(CTS_ODB)
	cp $(FLOW_RESULTS)/4_cts.sdc $(FLOW_WORK)/cts.sdc
	for corner in slow fast; do \
	  TRUNK_ODB=$(abspath $(CTS_ODB)) TRUNK_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_BATCH) $(FLOW_ROOT)/scripts/trunk_report.tcl > $(FLOW_WORK_PATH)/trunk_$$corner.txt; \
	  status=$$?; grep trunk_report: $(FLOW_WORK_PATH)/trunk_$$corner.txt; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done
	touch $@

# Route globally and report the trunk on the routed estimate
$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/cts.done $(FLOW_STAMPS)/grt.sha
	$(ORFS) clean_route
	$(ORFS) do-grt SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) \
	  SLEW_MARGIN=$(GRT_SLEW_MARGIN)
	for corner in slow fast; do \
	  TRUNK_ODB=$(FLOW_RESULTS)/5_1_grt.odb TRUNK_CORNER=$$corner TRUNK_PARASITICS=global_routing FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_BATCH) $(FLOW_ROOT)/scripts/trunk_report.tcl > $(FLOW_WORK_PATH)/trunk_grt_$$corner.txt; \
	  status=$$?; grep trunk_report: $(FLOW_WORK_PATH)/trunk_grt_$$corner.txt; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done
	touch $@

# Route in detail and fill
# revision_join.tcl joins each revision bit's net to both ties of its pair
# before detailed routing, so that the router draws a wire to either tie, and
# revision_split.tcl, after it, takes the via onto the unused tie out of the
# wire and gives that tie its own net back. Global routing and its repair
# stay as without the pairs' second tie: with the join before global routing
# (run Q) the cells and places were the same, but the routes moved and hold
# at FF fell from +6.9 to +5.9 ps on the flow's extraction.
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done $(FLOW_STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell PRE_DETAIL_ROUTE_TCL=$(FLOW_SCRIPTS)/revision_join.tcl \
	  POST_DETAIL_ROUTE_TCL=$(FLOW_SCRIPTS)/revision_split.tcl
	grep -h "revision_split:" $(FLOW_WORK_PATH)/logs/asap7/pulse_sequencer/base/5_2_route.log
	touch $@

# Route again the nets in the router's markers
# Detailed routing can end with no marker and leave one that the router's
# checker finds on the finished database: run S's sign-off failed on a
# signal net 1 nm short of its M4 spacing to a VDD shape. route_markers.tcl
# checks the whole die and writes a patch that names each signal net in a
# marker; the metal-only ECO stage's routing rounds route those nets again
# while every other wire is held, and the checker must then find no marker.
# With no marker the routed database goes on unchanged.
REPAIR_WORK := $(FLOW_WORK_PATH)/repair
REPAIR_ODB  := $(FLOW_RESULTS)/5_3_repair.odb
ROUTE_MARKERS = $(OPENROAD_BATCH) $(FLOW_SCRIPTS)/route_markers.tcl

$(FLOW_STAMPS)/repair.done: $(FLOW_STAMPS)/route.done $(FLOW_STAMPS)/repair.sha
	rm -rf $(REPAIR_WORK) $(REPAIR_ODB)
	mkdir -p $(REPAIR_WORK)/before $(REPAIR_WORK)/after
	MARKER_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb MARKER_REPORT=$(REPAIR_WORK)/before/markers.txt \
	  MARKER_PATCH=$(REPAIR_WORK)/repair.eco $(ROUTE_MARKERS) > $(REPAIR_WORK)/before.log 2>&1 || \
	  { tail -20 $(REPAIR_WORK)/before.log; exit 1; }
	grep -h -e '^route_markers:' -e 'took' $(REPAIR_WORK)/before.log
	if grep -q '^reroute ' $(REPAIR_WORK)/repair.eco; then \
	  $(MAKE) --no-print-directory eco-route ECO_NAME=repair ECO_WORK=$(REPAIR_WORK)/eco ECO_TOP_LAYER= \
	    ECO_BASE_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_BASE_SDC=$(FLOW_RESULTS)/5_1_grt.sdc \
	    ECO_PATCH=$(REPAIR_WORK)/repair.eco && \
	  cp $(REPAIR_WORK)/eco/flow/results/asap7/pulse_sequencer/eco_repair/5_route.odb $(REPAIR_ODB); \
	else \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(REPAIR_ODB); \
	fi
	MARKER_ODB=$(REPAIR_ODB) MARKER_REPORT=$(REPAIR_WORK)/after/markers.txt MARKER_PATCH=$(REPAIR_WORK)/after/left.eco \
	  MARKER_EXPECT_NONE=1 $(ROUTE_MARKERS) > $(REPAIR_WORK)/after.log 2>&1; \
	  status=$$?; grep -h -e '^route_markers:' -e 'took' $(REPAIR_WORK)/after.log; exit $$status
	touch $@

# Repair the last timing misses on the extracted wires
# eco.tcl reads 5_3_repair.odb and writes 5_route.odb, which the finishing
# stage reads in place of ORFS's plain copy.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/repair.done $(FLOW_STAMPS)/eco.sha
	rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_REPAIR=$(ECO_REPAIR) \
	  ROUTED_INPUT_ODB=$(notdir $(REPAIR_ODB))
	test -s $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-5_route.sdc
	grep -h "eco:" $(FLOW_WORK_PATH)/logs/asap7/pulse_sequencer/base/5_4_eco.log
	touch $@

# Fill, report and write the GDS
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/eco.done $(FLOW_STAMPS)/final.sha
	$(ORFS) clean_finish
	$(ORFS) do-finish do-gds
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/results/6_final.odb
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/results/6_final.gds
	touch $@

# Write the hand-off views and the spare cell list from the final database
# Each corner and each mode is read in its own session, because with both
# corners loaded write_timing_model gives the fast model the slow corner's
# clock-to-output times. The early session reads the fast SPEF and sets the
# fast model's clock-to-output tables to the earliest times. The mode
# sessions read the slow SPEF.
HANDOFF_DIR        ?= build/handoff
HANDOFF_ODB        ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS        ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_PARASITICS ?= extract
WRITE_VIEWS = VIEW_ODB=$(abspath $(HANDOFF_ODB)) VIEW_OUT=$(abspath $(HANDOFF_DIR)) \
  VIEW_PARASITICS=$(HANDOFF_PARASITICS) FLOW_HOME=$(FLOW_HOME) \
  $(OPENROAD_BATCH) $(FLOW_SCRIPTS)/write_views.tcl

.PHONY: handoff
handoff: $(FLOW_STAMPS)/final.done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR)_floored
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/pulse_sequencer.gds
	for session in slow fast early; do \
	  case $$session in early) setting="VIEW_CORNER=fast VIEW_MODE=early" ;; *) setting="VIEW_CORNER=$$session" ;; esac; \
	  env $$setting $(WRITE_VIEWS) > $(FLOW_WORK_PATH)/handoff_$$session.log 2>&1; \
	  status=$$?; grep -h -e '^write_views:' -e '^read_corner: reading' -e 'ERROR' -e '^Error' $(FLOW_WORK_PATH)/handoff_$$session.log; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done
	for mode in func shift; do \
	  VIEW_CORNER=slow VIEW_MODE=$$mode $(WRITE_VIEWS) > $(FLOW_WORK_PATH)/handoff_$$mode.log 2>&1; \
	  status=$$?; grep -h -e '^write_views:' -e '^read_corner:' -e 'ERROR' -e '^Error' $(FLOW_WORK_PATH)/handoff_$$mode.log; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done
	SPARE_ODB=$(abspath $(HANDOFF_ODB)) SPARE_LIST=$(abspath $(HANDOFF_DIR))/pulse_sequencer_spares.txt \
	  $(OPENROAD_BATCH) $(FLOW_ROOT)/scripts/spare_list.tcl > $(FLOW_WORK_PATH)/handoff_spares.log 2>&1; \
	  status=$$?; grep -h -e '^spare_list:' $(FLOW_WORK_PATH)/handoff_spares.log; exit $$status

# Refresh the committed views from the hand-off build
# Only this target writes views/. make handoff and make signoff leave it
# alone, so the rebuilt check compares the committed copies with a fresh
# build. A view without the generated-file header comes from an older
# write_views.tcl and is refused.
VIEW_FILES := pulse_sequencer.lef pulse_sequencer_slow.lib pulse_sequencer_fast.lib \
  pulse_sequencer_func.sdc pulse_sequencer_shift.sdc pulse_sequencer_spares.txt

.PHONY: views
views:
	@for file in $(VIEW_FILES); do \
	  if ! head -n 1 $(HANDOFF_DIR)/$$file 2>/dev/null | grep -q -e 'write_views.tcl (make handoff)' -e 'spare_list.tcl (make handoff)'; then \
	    echo "views: $(HANDOFF_DIR)/$$file is missing or has no generated-file header"; exit 1; \
	  fi; \
	done
	mkdir -p $(FLOW_ROOT)/views
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) $(FLOW_ROOT)/views/
	@echo "views: copied $(words $(VIEW_FILES)) views from $(HANDOFF_DIR)"
