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

# Give each macro clock pin a leaf buffer of its own
# A macro clock pin loads its net with 25 fF, as much as about forty register
# clock pins. Hung on a register leaf it slowed the whole leaf: in run D two
# write clocks on one lnk_clk leaf with 19 registers saw 62.3 ps of clock slew
# at TT against sign-off's 60 ps, and in trial K of release 1.2 one read clock
# on a core leaf with 20 registers gave those registers 65.5 ps. Each pin now
# gets a copy of the leaf buffer nearest to it, driven from that leaf's input
# net and placed on it, so that it is clocked at the depth of the registers
# around it while no register shares its load.
set macro_buffers {}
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
  set input [[$best findITerm A] getNet]
  set name clkbuf_macro_[llength $macro_buffers]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $name
  utl::info FLW 962 [format "post_cts: %s/%s on %s (%s, beside %s), %.1f um away" $inst_name $pin_name $name \
    [[$best getMaster] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Move far sinks to a nearer leaf
# The tree builder can put a register on a leaf buffer far from it. In run C
# two leaves of the ungated tree spread over 135 and 151 um, and the farthest
# clock pins saw 96 ps of slew at TT against sign-off's 60 ps. A sink more
# than CTS_SINK_DISTANCE from its leaf buffer moves to the nearest leaf buffer
# of the same tree when that one is at most half as far. Macro clock pins
# keep the buffers given them above, and no register moves onto one.
# Splitting such a leaf instead gave a lone far sink a buffer of its own at
# the end of a long parent wire, 18 ps later than any other sink at global
# routing.
set sink_limit [expr {round($::env(CTS_SINK_DISTANCE) * [$block getDbUnitsPerMicron])}]
set moved 0
foreach tree $::clock_trunk_local_nets {
  set leaves [leaf_drivers $tree]
  foreach leaf $leaves {
    if {[$leaf getName] in $macro_buffers} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $sink_limit} continue
      set best $leaf
      set best_distance $distance
      foreach other $leaves {
        if {[$other getName] in $macro_buffers} continue
        lassign [$other getLocation] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_distance < $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {2 * $best_distance > $distance} continue
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      utl::info FLW 965 [format "post_cts: %s/%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$leaf getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}] \
        [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
      incr moved
    }
  }
}
utl::info FLW 966 "post_cts: $moved far sinks moved to a nearer leaf"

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

# Balance the branches of one clock
# The local trees differ in depth, so a branch whose registers are clocked
# early gets delay buffers ahead of its tree until the middle of its
# arrivals is within CTS_BALANCE_STEP of the latest branch's before balancing.
proc balance_branches {branches_name} {
  upvar #0 $branches_name branches
  set block [ord::get_db_block]
  set region_sinks {}
  dict for {region branch} $branches {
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
      lassign [dict get $branches $region] last_name local_name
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
      dict set branches $region [list [$buffer getName] $local_name]
      incr added
    }
    if {$added == 0} break
    estimate_parasitics -placement
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_branches ::clock_trunk_branches
balance_branches ::clock_trunk_lnk_branches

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
