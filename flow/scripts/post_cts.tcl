# After the clock tree

set block [ord::get_db_block]

# Return the buffers of a tree that drive register clock pins
proc leaf_drivers {net_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $net_name]]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {!$leaf} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Y"} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

# Hang the macro clock pins on the register trees
# Each pin joins the leaf buffer nearest to it, so that it is clocked with
# the registers around it.
foreach entry $::clock_trunk_macro_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_drivers $net_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $net_name]
    utl::warn FLW 961 "post_cts: $inst_name/$pin_name has no register tree below $net_name and goes back to its root"
    continue
  }
  $iterm connect [[$best findITerm Y] getNet]
  utl::info FLW 962 [format "post_cts: %s/%s on %s, %.1f um away" $inst_name $pin_name \
    [[[$best findITerm Y] getNet] getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Split wide leaf nets
# A few leaf nets of run C spread their sinks over up to 151 um, and their
# farthest clock pins saw 96 ps of slew at TT against sign-off's 60 ps. Each
# leaf net wider than CTS_LEAF_SPAN (half perimeter of its sinks) gets a
# second buffer for the sinks beyond the median along its longer side.
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set span_limit [expr {round($::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set split_count 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span_limit} continue

    # Move the far half to a new buffer
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    incr split_count
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_leaf_split_$split_count]
    set far_net [odb::dbNet_create $block clknet_leaf_split_$split_count]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach sink [lrange $sorted $half end] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $far_net
    }

    # Put each buffer at the middle of its sinks
    foreach {driver group} [list $inst [lrange $sorted 0 [expr {$half - 1}]] $buffer [lrange $sorted $half end]] {
      set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]]] / [llength $group])}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }
    utl::info FLW 965 [format "post_cts: %s split, %d sinks over %.1f um" [$net getName] [llength $sinks] \
      [expr {double($width + $height) / [$block getDbUnitsPerMicron]}]]
    incr split
  }
  if {$split == 0} break
}

# Return the register clock pins of a tree
proc tree_sinks {net_name} {
  set block [ord::get_db_block]
  set queue [list [$block findNet $net_name]]
  set sinks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk rclk}} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Return the middle of a region's clock arrivals, in ps
proc arrival_middle {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# Balance the branches
# The local trees differ in depth, so a branch whose registers are clocked
# early gets delay buffers ahead of its tree until the middle of its
# arrivals is within CTS_BALANCE_STEP of the latest region's before balancing.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set region_sinks {}
dict for {region branch} $::clock_trunk_branches {
  dict set region_sinks $region [tree_sinks [lindex $branch 1]]
}
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
for {set round 1} {$round <= $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set middles [dict map {region pins} $region_sinks {arrival_middle $pins}]
  if {$round == 1} {
    set latest [tcl::mathfunc::max {*}[dict values $middles]]
  }
  utl::info FLW 964 "post_cts: round $round, middles [join [lmap {region middle} $middles {format %s=%.0f $region $middle}]] ps"
  set added 0
  dict for {region middle} $middles {
    if {$latest - $middle < $::env(CTS_BALANCE_STEP)} continue
    lassign [dict get $::clock_trunk_branches $region] last_name local_name
    set last [$block findInst $last_name]
    set net [odb::dbNet_create $block clock_trunk_net_${region}_delay$round]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master clock_trunk_${region}_delay$round]
    [$last findITerm Y] disconnect
    [$last findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [$block findNet $local_name]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::clock_trunk_branches $region [list [$buffer getName] $local_name]
    incr added
  }
  if {$added == 0} break
  estimate_parasitics -placement
}

# Buffer the scan ports
source [file join [file dirname [file normalize [info script]]] port_buffers.tcl]
buffer_bare_ports post_cts

# Read the constraints again against the tree
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# Report slack at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      utl::info FLW 963 [format "post_cts: %s %-4s %-5s worst slack %8.1f ps  total negative slack %10.1f ps" $label \
        $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}
report_corners "before repair"

# Keep the tree before repair
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Repair setup, then hold
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(CTS_TNS_END_PERCENT) \
  -max_passes $::env(CTS_REPAIR_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
