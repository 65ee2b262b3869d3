# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
# The flow passes the routed database after its marker repair
load_design $::env(ROUTED_INPUT_ODB) 5_1_grt.sdc
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] port_buffers.tcl]

# Read the constraints again against the routed tree
# The port budgets count from the mean clock arrival of the routed clocks.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extract the routed wires into both corners
# The ASAP7 rules hold a single RC model, so both corners read one SPEF.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Report slack and electrical misses
# Returns the number of misses of every kind.
proc report_misses {label} {
  set misses 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      utl::info FLW 971 [format "eco: %s %-4s %-5s worst slack %8.1f ps  total negative slack %10.1f ps" $label \
        $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      if {$worst < 0} {
        incr misses
      }
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set ports [llength [bare_ports]]
  utl::info FLW 973 "eco: $label $slew slew, $capacitance capacitance misses, $ports bare ports"
  return [expr {$misses + $slew + $capacitance + $ports}]
}

extract_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
set misses [report_misses "before"]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

# Pass a clean design through unchanged
# The database is copied, not written from this session: extraction drops
# the router's patches from the wires, and run E's ECO, which wrote its
# database after extracting, lost them all (28,503 M2 minimum-area and
# 28,014 V1 enclosure errors at sign-off).
if {$misses == 0} {
  utl::info FLW 974 "eco: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/$::env(ROUTED_INPUT_ODB) $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Pass the design through with its misses when repair is off
if {!$::env(ECO_REPAIR)} {
  utl::warn FLW 975 "eco: $misses misses left unrepaired, since ECO_REPAIR is 0"
  file copy -force $::env(RESULTS_DIR)/$::env(ROUTED_INPUT_ODB) $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Record each instance
set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair on the extracted wires
# Fill is taken out first, so that new buffers find room near their nets.
# Nets that the repair changes are estimated from placement. With the source
# that global_route -start_incremental sets, the resizer built their wires
# from the stored route guides and stopped on a net whose guides reach one of
# its nine pins (RSZ-0074).
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before.spef
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(ECO_REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
buffer_bare_ports eco

# Legalize new and resized cells only
# Cells that kept their master and place are locked, so that their
# neighbourhood stays as it was timed.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    incr changed
    continue
  }
  lassign [dict get $instances_before $name] master location status
  if {$master eq [$inst getMaster] && $location eq [$inst getLocation] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route every signal net again from its guides
# The detailed router reads a stored wire as a second route of its net, and
# began run C's ECO with 2.4 million markers when only the changed nets had
# lost their wires.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
utl::info FLW 972 "eco: $changed instances new, resized or moved; $nets nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Fill again, write the database while its wires still hold their patches,
# and check the result on new wires
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
report_misses "after"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
