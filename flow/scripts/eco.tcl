# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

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

# Report slack at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      utl::info FLW 971 [format "eco: %s %-4s %-5s worst slack %8.1f ps  total negative slack %10.1f ps" $label \
        $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}

extract_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
report_corners "before"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

# Record each instance and each net's pins
# The comparison after repair finds the nets whose wires no longer fit.
proc instance_key {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [instance_key $inst] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair on the extracted wires
# Fill is taken out first, so that new buffers find room near their nets.
# Nets that the repair changes are estimated from placement. With the source
# left unset, the resizer built their wires from the stored route guides and
# stopped on a net whose guides reach one of its nine pins (RSZ-0074).
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before.spef
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(ECO_REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
source [file join [file dirname [file normalize [info script]]] port_buffers.tcl]
buffer_bare_ports eco

# Legalize new and resized cells only
# Cells that kept their master and place are locked, so that the routed
# neighbourhood stays as it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} continue
  lassign [dict get $instances_before $name] key status
  if {$key eq [instance_key $inst] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set changed_instances {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] || [lindex [dict get $instances_before $name] 0] ne [instance_key $inst]} {
    dict set changed_instances $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_instances [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 972 "eco: [dict size $changed_instances] instances new, resized or moved, $rerouted nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Fill again and check the result on new wires
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
extract_corners $::env(RESULTS_DIR)/5_4_eco_after.spef
report_corners "after"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
