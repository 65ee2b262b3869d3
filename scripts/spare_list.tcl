# Spare cell list

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "spare_list: FAIL  $message"
  exit 1
}

set design_odb [setting SPARE_ODB [file join $root build pulse_sequencer results 6_final.odb]]
set list_file [setting SPARE_LIST [file join $root build handoff pulse_sequencer_spares.txt]]

# Name the kit of every island from the plan, in the order of the list
if {[catch {source [file join $root flow scripts plan.tcl]} message]} {
  give_up "cannot read the plan: $message"
}
set kit [concat $::plan::spare_kit [list tiehi $::plan::spare_tie_high 1 tielo $::plan::spare_tie_low 1]]
set functions {}
foreach {function master count} $kit {
  lappend functions $function
}
set name_pattern "^(spare_\[0-9\]+)_([join $functions |])(?:_(\[0-9\]+))?\$"

# Read the database
if {![file isfile $design_odb]} {
  give_up "no database at $design_odb"
}
puts "spare_list: reading [file tail $design_odb]"
read_db $design_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port and the nearest clock gate above a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate ungated
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "ungated"} {
        set gate [string map {\\ ""} [$inst getName]]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate]
}

# Convert database units to um
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Collect the spare cells by island
set problems {}
set islands {}
set statuses {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp $name_pattern $name -> island function index]} {
    lappend problems "$name does not follow spare_NN_FUNCTION_K"
    continue
  }
  dict lappend statuses [expr {[$inst isPlaced] ? [$inst getPlacementStatus] : "unplaced"}] $name
  set clock -
  set gate -
  if {$function eq "flop"} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      lappend problems "$name ([[$inst getMaster] getName]) has no CLK pin"
    } else {
      lassign [clock_source $clock_pin] clock gate
      if {$clock eq ""} {
        lappend problems "$name has a clock pin that reaches no clock port"
        set clock -
      }
    }
  }
  # A spare gate or flop is in use when its output drives a load, as after a
  # metal-only ECO; tie cells are counted with their island's kit only.
  set used 0
  if {$function ni {tiehi tielo}} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
  }
  set box [$inst getBBox]
  dict lappend islands $island [list $function [expr {$index eq "" ? 0 : $index}] $name \
    [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $clock $gate $used]
}
if {![dict size $islands]} {
  give_up "[file tail $design_odb] has no spare cells (spare_*)"
}
puts "spare_list: [tcl::mathop::+ {*}[lmap cells [dict values $islands] {llength $cells}]] spare cells\
  in [dict size $islands] islands"

# Require every cell FIXED
# The database has no FIXED status. DEF writes FIRM and LOCKED as FIXED.
dict for {status names} $statuses {
  if {$status ni {FIRM LOCKED}} {
    set names [lsort -dictionary $names]
    lappend problems "spare cells not FIXED, [llength $names] $status: [join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}]"
  }
}

# Order cells as in the kit
proc kit_order {a b} {
  set order [expr {[lsearch $::functions [lindex $a 0]] - [lsearch $::functions [lindex $b 0]]}]
  if {$order == 0} {
    set order [expr {[lindex $a 1] - [lindex $b 1]}]
  }
  return $order
}

# Check each island's kit
foreach island [dict keys $islands] {
  set cells [dict get $islands $island]
  foreach {function master count} $kit {
    set members [lsort -command kit_order [lsearch -all -inline -index 0 $cells $function]]
    set indexes [lmap cell $members {lindex $cell 1}]
    set wanted {}
    for {set k 0} {$k < $count} {incr k} {
      lappend wanted $k
    }
    if {![llength $members]} {
      lappend problems "$island has no $function cell, the kit has $count"
    } elseif {$indexes ne $wanted} {
      lappend problems "$island has $function cells [join [lmap cell $members {lindex $cell 2}] {, }],\
        the kit has $count numbered from 0"
    }
    foreach cell $members {
      if {[lindex $cell 3] ne $master} {
        lappend problems "[lindex $cell 2] is [lindex $cell 3], the kit has $master"
      }
    }
  }
}

# List every cell
set island_names [lsort -dictionary [dict keys $islands]]
set lines [list "# Generated by scripts/spare_list.tcl (make handoff). Do not edit by hand." "# The copy in views/ is refreshed by make views." ""]
lappend lines "Spare cells, lower-left corner in um"
lappend lines [format "%-9s %-17s %-8s %-22s %9s %9s  %-9s %s" island instance function master x y clock gate]
set cell_count 0
set flop_clocks {}
set in_use {}
foreach island $island_names {
  foreach cell [lsort -command kit_order [dict get $islands $island]] {
    lassign $cell function index name master llx lly urx ury clock gate used
    set line [format "%-9s %-17s %-8s %-22s %9s %9s  %-9s %s" $island $name $function $master \
      [um $llx] [um $lly] $clock $gate]
    if {$used} {
      append line "  in use"
      lappend in_use $name
    }
    lappend lines $line
    incr cell_count
    if {$function eq "flop"} {
      dict incr flop_clocks $clock
    }
  }
}

# Sum up each island
lappend lines "" "Islands, bounding box in um"
lappend lines [format "%-9s %5s %5s %9s %9s %9s %9s  %-9s %s" island cells flops llx lly urx ury clock gate]
foreach island $island_names {
  set cells [dict get $islands $island]
  set flops [lsearch -all -inline -index 0 $cells flop]
  set clocks [lsort -unique [lmap cell $flops {lindex $cell 8}]]
  set gates [lsort -unique [lmap cell $flops {lindex $cell 9}]]
  lappend lines [format "%-9s %5d %5d %9s %9s %9s %9s  %-9s %s" $island [llength $cells] [llength $flops] \
    [um [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 4}]]] \
    [um [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 5}]]] \
    [um [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 6}]]] \
    [um [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 7}]]] \
    [join $clocks ,] [join $gates ,]]
}
set clock_counts [join [lmap {clock count} $flop_clocks {string cat "$count on $clock"}] ", "]
set total "[llength $island_names] islands, $cell_count cells, [tcl::mathop::+ 0 {*}[dict values $flop_clocks]] flops ($clock_counts)"
lappend lines "" "$total"
# Only a list with spare cells in use, after a metal-only ECO, has this line
if {[llength $in_use]} {
  lappend lines "[llength $in_use] of them in use: [join $in_use {, }]"
}

# Write the list only if every cell passes
# A failing run removes the old list, so that no stale list is taken for
# the database's own.
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "spare_list: FAIL  $problem"
  }
  file delete $list_file
  give_up "no list written, problems found: [llength $problems]"
}
file mkdir [file dirname $list_file]
set output [open $list_file w]
puts $output [join $lines "\n"]
close $output
puts "spare_list: PASS  $total, every cell FIXED and every island's kit complete, [llength $in_use] in use"
puts "spare_list: wrote $list_file"
