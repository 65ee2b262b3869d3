# Clock insertion and wire report

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "clock_report: FAIL  $message"
  exit 1
}

# Check the settings and inputs
set corner [setting CLOCK_CORNER ""]
if {$corner ni {slow fast}} {
  give_up "set CLOCK_CORNER to slow or fast, one corner a session"
}
set design_odb [setting CLOCK_ODB [file join $root build pulse_sequencer results 6_final.odb]]
set spef [setting CLOCK_SPEF [file join $root build handoff pulse_sequencer_$corner.spef]]
set parasitics [setting CLOCK_PARASITICS spef]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
if {$parasitics ni {spef placement global_routing}} {
  give_up "set CLOCK_PARASITICS to spef, placement or global_routing"
}
set files [list $design_odb]
if {$parasitics eq "spef"} {
  lappend files $spef
}
foreach file $files {
  if {![file isfile $file]} {
    give_up "no file $file"
  }
}

# Read the corner and the database
if {[catch {source [file join $root flow scripts read_corner.tcl]} message]} {
  give_up $message
}
puts "clock_report: reading [file tail $design_odb]"
read_db $design_odb
set block [ord::get_db_block]

# Tell the tree builder's buffers and dummy loads from the trunk's
proc tree_cell {inst} {
  return [regexp {^clk(buf|load)} [$inst getName]]
}

# Walk a clock network from its port
# Returns the sink pins, the clock gates and the nets with their groups. A
# clock has a trunk when its port drives a clock gate or a buffer that the
# tree builder did not make. A net is a trunk net when that port, a trunk
# buffer or a gate on the trunk drives it, a leaf net when it reaches a
# register or macro clock pin, and an upper tree net otherwise.
proc walk_clock {clock} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "$clock is not a connected port"
  }
  set trunk 0
  foreach iterm [[$port getNet] getITerms] {
    set instance [$iterm getInst]
    set master [$instance getMaster]
    if {[string match ICG* [$master getName]] || ([regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && ![tree_cell $instance])} {
      set trunk 1
    }
  }
  set queue [list [list [$port getNet] $trunk 0]]
  set sinks {}
  set gates {}
  set nets {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net trunk inverted
    set queue [lrange $queue 1 end]
    set group [expr {$trunk ? "trunk" : "upper"}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set instance [$iterm getInst]
      set master [$instance getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set output [[$instance findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set flip [regexp {INV} [$master getName]]
        set from_trunk [expr {$trunk && ![tree_cell $instance]}]
        lappend queue [list $output $from_trunk [expr {$inverted ^ $flip}]]
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        set output [[$instance findITerm GCLK] getNet]
        if {$output eq "NULL"} {
          give_up "gate [$instance getName] drives nothing"
        }
        lappend gates [$instance getName]
        lappend queue [list $output $trunk $inverted]
      } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {$inverted} {
          give_up "[$instance getName]/$pin sees $clock inverted, which this report does not time"
        }
        lappend sinks [list "[$instance getName]/$pin" [$master isBlock]]
        if {!$trunk} {
          set group leaf
        }
      } else {
        give_up "$clock reaches [$instance getName]/$pin ([$master getName]), which is no buffer, gate, register or macro clock pin"
      }
    }
    lappend nets $net $group
  }
  if {![llength $sinks]} {
    give_up "$clock reaches no register or macro clock pin"
  }
  return [list $sinks $gates $nets]
}

# Find the sinks, gates and nets of every clock
set clock_nets {}
set sinks {}
set gates {}
foreach clock {core_clk lnk_clk ring_clk} {
  lassign [walk_clock $clock] clock_sinks clock_gates nets
  dict set sinks $clock $clock_sinks
  dict set gates $clock [llength $clock_gates]
  set trunk_count 0
  dict for {net group} $nets {
    dict set clock_nets $net $group
    if {$group eq "trunk"} {
      incr trunk_count
    }
  }
  puts "clock_report: $clock reaches [llength $clock_sinks] sinks through [llength $clock_gates] clock gates, $trunk_count trunk nets"
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets $net]} {
    give_up "clock net [$net getName] is reached from no clock port"
  }
}
puts "clock_report: [dict size $clock_nets] clock nets from the three clock ports"

if {$parasitics eq "spef"} {
  # Sum the routed length of each group by layer
  # Lengths run along the wire centre lines, as the detailed router counts
  # them. Summing the shapes would add a wire width for every segment.
  set dbu [$block getDbUnitsPerMicron]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set counts {}
  set rules {}
  dict for {net group} $clock_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      give_up "clock net [$net getName] has no routed wire"
    }
    dict incr counts $group
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict incr rules $group
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set point [$path cget -point]
      while {[$paths getNextShape $path_shape]} {
        set next [$path_shape cget -point]
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          incr length($group,[[$shape getTechLayer] getName]) \
            [expr {abs([$next getX] - [$point getX]) + abs([$next getY] - [$point getY])}]
        }
        set point $next
      }
    }
  }

  # Read the extraction
  puts "clock_report: reading [file tail $spef]"
  read_spef $spef

  # Check it against the database
  # The tree builder's dummy loads and the open outputs of spare gates have
  # no output net, and a spare or revision tie cell's unused output has a net
  # without a load and so without wire. Those drivers are the only ones that
  # a matching SPEF leaves without parasitics.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [string trim [sta::redirect_string_end]] "\n"]
  set dummy_drivers 0
  foreach line $annotation {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
    set instance [$block findInst [file dirname $line]]
    if {$instance eq "NULL"} {
      give_up "unexpected line in the annotation report: $line"
    }
    set output [$instance findITerm [file tail $line]]
    set loaded 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set loaded [expr {[llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]] > 0}]
    }
    if {$output eq "NULL" || $loaded} {
      give_up "$line drives a net that [file tail $spef] does not annotate"
    }
    incr dummy_drivers
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
      || $unannotated != $dummy_drivers || $partial != 0} {
    give_up "cannot read the annotation report"
  }
  puts "clock_report: every driver annotated except $dummy_drivers without a loaded output net (dummy loads, spare outputs, unused ties)"
} else {
  # Estimate the wires of an unrouted database, clock wires on M5 as the flow does
  source [file join $flow_home platforms asap7 setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -$parasitics
  puts "clock_report: wires estimated from $parasitics, so no routed length is measured"
}

# Time the clocks through the tree
set ::clock_tree_built 1
read_sdc [file join $root flow constraints flow.sdc]
set_propagated_clock [all_clocks]

# Measure the insertion delay at each sink
# Skew is taken over the late arrivals alone, as in the trunk report. Spare
# flops count as sinks of the clock that their pin is on.
puts "clock_report: timing the sinks at $corner"
puts [format "clock_report: %-9s %6s %6s %6s %6s %9s %9s %8s   (%s, ps)" clock sinks macros spares gates earliest latest skew $corner]
foreach clock {core_clk lnk_clk ring_clk} {
  set arrivals {}
  set macros 0
  set spares 0
  foreach sink [dict get $sinks $clock] {
    lassign $sink name macro
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      give_up "$name has no clock arrival at $corner"
    }
    lappend arrivals $arrival
    incr macros $macro
    incr spares [regexp {^spare_[0-9]+_flop_[0-9]+/} $name]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock_report: %-9s %6d %6d %6d %6d %9.1f %9.1f %8.1f" $clock [llength $arrivals] $macros $spares \
    [dict get $gates $clock] $earliest $latest [expr {$latest - $earliest}]]
}

if {$parasitics eq "spef"} {
  # Print each group
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers [$layer getName]
    }
  }
  foreach group {trunk upper leaf} {
    set total 0
    foreach layer $layers {
      if {[info exists length($group,$layer)]} {
        incr total $length($group,$layer)
      }
    }
    if {$total == 0} {
      give_up "no routed wire on the $group nets"
    }
    set ruled [expr {[dict exists $rules $group] ? [dict get $rules $group] : 0}]
    puts [format "clock_report: %s nets %d (%d with a non-default rule), routed %.1f um" $group \
      [dict get $counts $group] $ruled [expr {double($total) / $dbu}]]
    foreach layer $layers {
      if {![info exists length($group,$layer)]} continue
      puts [format "clock_report:   %-3s %9.1f um  %5.1f %%" $layer [expr {double($length($group,$layer)) / $dbu}] \
        [expr {100.0 * $length($group,$layer) / $total}]]
    }
  }
}
puts "clock_report: done at $corner"
