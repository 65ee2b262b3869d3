# Floorplan check

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow scripts plan.tcl]
source [file join $root flow scripts revision_wire.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set placed_odb [setting PLACED_ODB [file join $root build pulse_sequencer placed.odb]]
set synth_odb [setting SYNTH_ODB [file join $root build pulse_sequencer results asap7 pulse_sequencer base 1_synth.odb]]
set flow_config [setting FLOW_CONFIG [file join $root flow config.mk]]

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "check_floorplan: pass  $name: $detail"
  } else {
    puts "check_floorplan: FAIL  $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the flow settings
proc config_value {file name} {
  set value ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
      set value $found
    }
  }
  close $handle
  return $value
}
set min_layer [config_value $flow_config MIN_ROUTING_LAYER]
set max_layer [config_value $flow_config MAX_ROUTING_LAYER]
lassign $::plan::routing_layers planned_min planned_max
verdict "routing layers in the flow" [expr {$min_layer eq $planned_min && $max_layer eq $planned_max}] \
  "MIN_ROUTING_LAYER = $min_layer, MAX_ROUTING_LAYER = $max_layer in [file tail $flow_config] (planned $planned_min to $planned_max)"

# Read the placed database
if {![file exists $placed_odb]} {
  puts "check_floorplan: FAIL  no placed database at $placed_odb"
  exit 1
}
puts "check_floorplan: reading $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

set layer_names [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  [$tech findRoutingLayer $level] getName
}]
verdict "routing layers in the database" [expr {$layer_names eq [list $planned_min $planned_max]}] \
  "set_routing_layers gave [join $layer_names { to }]"

# Check the outline
set die_width [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
  set aspect [expr {$width / $height}]
  set error [expr {abs($aspect / $::plan::aspect_ratio - 1)}]
  verdict "$name aspect" [expr {$error <= $::plan::aspect_tolerance}] \
    [format "%.3f x %.3f um, %.4f:1 (%.2f %% from %.0f:1)" $width $height $aspect [expr {100 * $error}] $::plan::aspect_ratio]
}

# Check the utilization as derived, every flop at scan-flop area
set scan_area ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match $::plan::scan_flop* [$master getName]]} {
      set scan_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      break
    }
  }
  if {$scan_area ne ""} break
}
set core_area [expr {$core_width * $core_height}]
if {[file exists $synth_odb]} {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_odb
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^DFF[HL]QN} [$master getName]]} {
      set area $scan_area
    }
    set synth_area [expr {$synth_area + $area}]
  }
  set utilization [expr {$synth_area / $core_area}]
  verdict "utilization" [expr {abs($utilization - $::plan::utilization) <= $::plan::utilization_tolerance}] \
    [format "%.2f %% of the core (%.1f um2 of synthesized cells with scan flops and macros in %.1f um2), planned %.1f +- %.1f" \
      [expr {100 * $utilization}] $synth_area $core_area [expr {100 * $::plan::utilization}] [expr {100 * $::plan::utilization_tolerance}]]
} else {
  verdict "utilization" 0 "no synthesized database at $synth_odb"
}

# Report the placed utilization
set placed_area 0.0
set cell_count 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    incr cell_count
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
puts [format "check_floorplan: note  placed cells and macros fill %.2f %% of the core (%d cells, taps left out)" \
  [expr {100 * $placed_area / $core_area}] $cell_count]

# Check the share of SLVT cells
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
verdict "SLVT share" [expr {$slvt <= 0.35 * $cell_count}] \
  [format "%d of %d cells (%.1f %%, at most 35 %%)" $slvt $cell_count [expr {100.0 * $slvt / max($cell_count, 1)}]]

# Check the macros against their slots
set halo [expr {round($::plan::halo * [$block getDbUnitsPerMicron])}]
set slots [::plan::macro_slots]
set planned_names [lmap slot $slots {lindex $slot 0}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getName] ni $planned_names} {
      verdict "macro [$inst getName]" 0 "no slot is planned for it"
    }
  }
}
foreach slot $slots {
  lassign $slot name x y orientation
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set offset [expr {max(abs([um [$box xMin]] - $x), abs([um [$box yMin]] - $y))}]
  set on_slot [expr {$offset <= 0.1}]
  set turned [expr {[$inst getOrient] eq $orientation}]
  verdict "macro $name" [expr {$inside && $placed && $on_slot && $turned}] \
    [format "%s at (%.3f, %.3f), %s, planned %s at (%.3f, %.3f)%s%s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [$inst getPlacementStatus] $orientation $x $y [expr {$inside ? "" : ", outside the core"}] \
      [expr {$on_slot ? "" : [format ", %.3f um off its slot" $offset]}]]
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      verdict "macro overlap" 0 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Look for cells inside a macro halo
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend intruders "[$inst getName] near [$macro getName]"
      break
    }
  }
}
verdict "macro halos" [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells inside a $::plan::halo um halo, such as [lindex $intruders 0]" : "no cell within $::plan::halo um of a macro"}]

# Check pin edges and layers
set edge_pins [::plan::edge_pins]
set wrong {}
set count 0
dict for {edge names} $edge_pins {
  set layers [dict get $::plan::edge_layers $edge]
  foreach name $names {
    incr count
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend wrong "$name is not a port"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
      lappend wrong "$name has no pin shape"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      switch $edge {
        west  { set touches [expr {[$box xMin] == [$die xMin]}] }
        east  { set touches [expr {[$box xMax] == [$die xMax]}] }
        south { set touches [expr {[$box yMin] == [$die yMin]}] }
        north { set touches [expr {[$box yMax] == [$die yMax]}] }
      }
      if {!$touches || $layer ni $layers} {
        lappend wrong "$name on $layer off the $edge edge"
      }
    }
  }
}
set planned_pins [concat {*}[dict values $edge_pins]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned_pins} {
    lappend wrong "[$bterm getName] is not in the plan"
  }
}
verdict "pins" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] misplaced, such as [lindex $wrong 0]" : "$count pins on their planned edges and layers"}]

set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_offset [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2 - ([$die yMin] + [$die yMax]) / 2}]]
verdict "core_clk pin" [expr {abs($clock_offset) <= 1.0}] [format "%.3f um from the middle of the west edge" $clock_offset]

# Check the supply connections
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply connections" [expr {[llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] supply pins not on VDD or VSS, such as [lindex $loose 0]" : "every supply pin is on VDD or VSS"}]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  verdict "power grid $net" [expr {!$failed}] [expr {$failed ? $message : "connected"}]
  set bterm [$block findBTerm $net]
  set pin_layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  verdict "supply pins $net" [expr {[dict keys $pin_layers] eq {M7}}] "block pins on [join [dict keys $pin_layers] {, }]"
}

# Check the placement
set failed [catch {check_placement} message]
verdict "placement" [expr {!$failed}] [expr {$failed ? $message : "check_placement is clean"}]

# Count the flops
# Spare flops are plain flops off the chains, so they are counted apart.
set counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {kind pattern} {scan {^SDF[HL]x} plain {^DFF[HL]Q} asynchronous {^DFFASR}} {
    if {[regexp $pattern $name]} {
      if {$kind eq "plain" && [regexp $::plan::spare_flop_pattern [$inst getName]]} {
        set kind spare
      }
      dict incr counts $kind
    }
  }
}
foreach kind {scan plain asynchronous spare} {
  if {![dict exists $counts $kind]} {
    dict set counts $kind 0
  }
}
verdict "scan flops" [expr {[dict get $counts plain] == 0 && [dict get $counts scan] > 0}] \
  "[dict get $counts scan] scan flops, [dict get $counts plain] flops without scan outside the spares, [dict get $counts asynchronous] with asynchronous set or reset"

# Report where the fetch unit sits
set fetch_x 0.0
set fetch_y 0.0
set fetch_count 0
foreach inst [$block getInsts] {
  if {[string match u_fetch.* [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    set fetch_x [expr {$fetch_x + $x}]
    set fetch_y [expr {$fetch_y + $y}]
    incr fetch_count
  }
}
if {$fetch_count > 0} {
  puts [format "check_floorplan: note  the %d fetch cells centre at (%.1f, %.1f) um in a %.1f x %.1f um die" $fetch_count \
    [um [expr {$fetch_x / $fetch_count}]] [um [expr {$fetch_y / $fetch_count}]] $die_width $die_height]
}

# Check the clock gates
# The RTL has one for fetch, four for the frame banks, one for the
# configuration registers, one for each engine and a write gate for each
# stream buffer.
set gates {}
set resized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates [$inst getName]
    if {$master ne "ICGx2_ASAP7_75t_R" || ![string match *u_icg [$inst getName]]} {
      lappend resized "[$inst getName] ($master)"
    }
  }
}
set expected [expr {6 + [llength [::plan::macros_of $::plan::library_master]] + [llength [::plan::macros_of $::plan::stream_master]]}]
verdict "clock gates" [expr {[llength $gates] == $expected && [llength $resized] == 0}] \
  [expr {[llength $resized] ? "[llength $resized] changed, such as [lindex $resized 0]" : "[llength $gates] ICGx2_ASAP7_75t_R gates named u_icg, $expected planned"}]

# Trace the scan chains, once stitched
# Each chain is followed from its scan_out pin back to scan_in, through
# buffers and inverters.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc trace_back {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list other $master]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

set tied 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set found [trace_back [[$inst findITerm SI] getNet]]
    if {[lindex $found 0] eq "other" && [string match TIELO* [lindex $found 1]]} {
      incr tied
    }
  }
}
if {$tied == [dict get $counts scan]} {
  puts "check_floorplan: note  scan chains are not stitched yet ($tied scan inputs tied low)"
} else {
  set chained 0
  set broken {}
  foreach index {0 1 2 3 4 5 6 7 8 9} clock $::plan::chain_clocks {
    set length 0
    set end ""
    lassign [trace_back [[$block findBTerm "scan_out\[$index\]"] getNet]] kind item
    while {$kind eq "flop" && $length <= [dict get $counts scan]} {
      if {$length == 0} {
        set end [$item getName]
      }
      set root [lindex [::plan::clock_root [$item findITerm CLK]] 0]
      if {$root ne $clock} {
        lappend broken "chain $index holds [$item getName] on $root"
      }
      incr length
      lassign [trace_back [[$item findITerm SI] getNet]] kind item
    }
    if {$kind ne "port" || $item ne "scan_in\[$index\]"} {
      lappend broken "chain $index starts at $kind $item, not at scan_in\[$index\]"
    }
    if {[string match *first_stage* $end]} {
      lappend broken "chain $index ends on $end"
    }
    puts "check_floorplan: note  chain $index on $clock has $length flops"
    incr chained $length
  }
  if {$chained != [dict get $counts scan]} {
    lappend broken "$chained of [dict get $counts scan] scan flops are on a chain"
  }
  verdict "scan chains" [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? "[llength $broken] faults, such as [lindex $broken 0]" : "10 chains hold all $chained scan flops"}]
}

# Check the spare islands
# Every island holds the kit, fixed in place, with its gates and ties
# dont_touch and its flops free for the tree builder.
set islands {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp $::plan::spare_pattern $name] || ![regexp {^(spare_[0-9]+)_(\w+?)(?:_[0-9]+)?$} $name -> island function]} {
    lappend misnamed $name
    continue
  }
  dict lappend islands $island [list $inst $function]
}
set kit [dict create tiehi [list $::plan::spare_tie_high 1] tielo [list $::plan::spare_tie_low 1]]
foreach {function master count} $::plan::spare_kit {
  dict set kit $function [list $master $count]
}
set spare_faults $misnamed
set spare_cells 0
set spare_clocks {}
dict for {island members} $islands {
  set found {}
  foreach member $members {
    lassign $member inst function
    set master [[$inst getMaster] getName]
    dict incr found $function
    incr spare_cells
    if {![dict exists $kit $function] || $master ne [lindex [dict get $kit $function] 0]} {
      lappend spare_faults "[$inst getName] is $master"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend spare_faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set is_flop [expr {$function eq "flop"}]
    if {[$inst isDoNotTouch] == $is_flop} {
      lappend spare_faults "[$inst getName] has dont_touch [$inst isDoNotTouch]"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lassign [::plan::clock_root $iterm] clock_port gated
        if {$clock_port eq ""} {
          lappend spare_faults "[$inst getName] has no clock"
        } else {
          dict incr spare_clocks $clock_port
        }
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match "${island}_tie*" [[$other getInst] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied in its island"
      }
    }
  }
  dict for {function entry} $kit {
    set have [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
    if {$have != [lindex $entry 1]} {
      lappend spare_faults "$island has $have $function, not [lindex $entry 1]"
    }
  }
}
set island_count [dict size $islands]
set islands_planned [expr {abs($island_count - $::plan::spare_islands) <= $::plan::spare_island_tolerance}]
verdict "spare islands" [expr {$islands_planned && [llength $spare_faults] == 0}] \
  [expr {[llength $spare_faults] ? "[llength $spare_faults] faults, such as [lindex $spare_faults 0]" : \
    "$island_count islands (plan $::plan::spare_islands) with $spare_cells spare cells"}]

set flops_expected [expr {$island_count * [lindex [dict get $kit flop] 1]}]
set ring_spares [expr {[dict exists $spare_clocks ring_clk] ? [dict get $spare_clocks ring_clk] : 0}]
verdict "spare flops" [expr {[dict get $counts spare] == $flops_expected && $flops_expected > 0 && $ring_spares > 0}] \
  "[dict get $counts spare] spare flops of $flops_expected expected, clocked from [join [lmap {port count} $spare_clocks {list $port $count}] {, }]"

# Check the revision pairs
# Each bit's tie-high and tie-low cells abut in one row, fixed and
# dont_touch, and the bit's net joins exactly one of them.
set pair_faults {}
set revision 0
for {set bit 0} {$bit < $::plan::revision_bits} {incr bit} {
  set prefix "u_ring_node.g_revision\\\[$bit\\\].u_revision_cell"
  set high [$block findInst $prefix.u_high]
  set low [$block findInst $prefix.u_low]
  set bit_net [$block findNet $prefix.value]
  if {$high eq "NULL" || $low eq "NULL" || $bit_net eq "NULL"} {
    lappend pair_faults "bit $bit has lost a cell or its net"
    continue
  }
  foreach inst [list $high $low] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
      lappend pair_faults "[$inst getName] is [$inst getPlacementStatus] with dont_touch [$inst isDoNotTouch]"
    }
  }
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    lappend pair_faults "bit $bit cells do not abut in one row"
  }
  set on_high [expr {[[$high findITerm H] getNet] eq $bit_net}]
  set on_low [expr {[[$low findITerm L] getNet] eq $bit_net}]
  if {$on_high + $on_low != 1} {
    lappend pair_faults "bit $bit net is on $on_high high and $on_low low ties"
  }
  set revision [expr {$revision | ($on_high << $bit)}]
}
verdict "revision pairs" [expr {[llength $pair_faults] == 0}] \
  [expr {[llength $pair_faults] ? "[llength $pair_faults] faults, such as [lindex $pair_faults 0]" : \
    [format "%d pairs, revision field 0x%02x" $::plan::revision_bits $revision]}]

# Check the revision wires on a routed database
# Each bit's wire reaches its driving tie through one via of V1 and none onto
# the other tie, and reaches the place kept for the other tie's via on M2,
# where the other tie's net holds the via's M1 box (revision_split.tcl), so
# that a flip moves one via. A placed database has
# no wires, and this check is skipped on it.
set routed_bits 0
for {set bit 0} {$bit < $::plan::revision_bits} {incr bit} {
  set bit_net [$block findNet "u_ring_node.g_revision\\\[$bit\\\].u_revision_cell.value"]
  if {$bit_net ne "NULL" && [$bit_net getWire] ne "NULL"} {
    incr routed_bits
  }
}
if {$routed_bits == 0} {
  puts "check_floorplan: skip  revision wires: [file tail $placed_odb] has no wire on any revision bit"
} else {
  set wire_faults {}
  for {set bit 0} {$bit < $::plan::revision_bits} {incr bit} {
    set prefix "u_ring_node.g_revision\\\[$bit\\\].u_revision_cell"
    set bit_net [$block findNet $prefix.value]
    set high [$block findInst $prefix.u_high]
    set low [$block findInst $prefix.u_low]
    if {$bit_net eq "NULL" || $high eq "NULL" || $low eq "NULL" || [$bit_net getWire] eq "NULL"} {
      lappend wire_faults "bit $bit has no routed net or has lost a tie"
      continue
    }
    set driving {}
    set other {}
    foreach iterm [list [$high findITerm H] [$low findITerm L]] {
      if {[$iterm getNet] eq $bit_net} {
        lappend driving $iterm
      } else {
        lappend other $iterm
      }
    }
    if {[llength $driving] != 1} {
      lappend wire_faults "bit $bit net is on [llength $driving] ties"
      continue
    }
    set ops [revision_decode [$bit_net getWire]]
    set on_driving 0
    set on_other 0
    foreach via [revision_v1_vias $ops] {
      lassign $via - x y
      incr on_driving [revision_inside [[lindex $driving 0] getBBox] $x $y]
      incr on_other [revision_inside [[lindex $other 0] getBBox] $x $y]
    }
    if {$on_driving != 1 || $on_other != 0} {
      lappend wire_faults "bit $bit wire has $on_driving vias onto its driving tie and $on_other onto the other"
    }
    set property [odb::dbStringProperty_find $bit_net $::revision_other_via_property]
    if {$property eq "NULL"} {
      lappend wire_faults "bit $bit net has no kept place for the other tie's via"
      continue
    }
    lassign [$property getValue] x y via_name
    if {[list $x $y] ni [revision_m2_points $ops [[lindex $other 0] getBBox]]} {
      lappend wire_faults "bit $bit wire does not reach ($x, $y) on M2 over the other tie"
    }
    set other_net [[lindex $other 0] getNet]
    set tech_via [[ord::get_db_tech] findVia $via_name]
    if {$other_net eq "NULL" || $tech_via eq "NULL" || ![revision_has_m1_patch $other_net $tech_via $x $y]} {
      lappend wire_faults "bit $bit other tie's net does not hold the via's M1 box at ($x, $y)"
    }
  }
  verdict "revision wires" [expr {[llength $wire_faults] == 0}] \
    [expr {[llength $wire_faults] ? "[llength $wire_faults] faults, such as [lindex $wire_faults 0]" : \
      "$::plan::revision_bits bits reach one tie through one via of V1 and the other tie's via place on M2, whose M1 box the other tie's net holds"}]
}

# Measure the reach from the rows to the nearest island
# Rows are sampled every 2 um along every fourth row. Rows in the pin
# channels between facing stream buffers have no island by plan, so they are
# reported apart.
set centers {}
dict for {island members} $islands {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set box [[lindex $member 0] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centers [list [um [expr {$sum_x / [llength $members]}]] [um [expr {$sum_y / [llength $members]}]]]
}
set channels [::plan::stream_channels]
set reach 0.0
set reach_at ""
set channel_reach 0.0
set row_index 0
foreach row [$block getRows] {
  incr row_index
  if {$row_index % 4 && $row_index != [llength [$block getRows]]} continue
  set box [$row getBBox]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set xs {}
  for {set x [um [$box xMin]]} {$x < [um [$box xMax]]} {set x [expr {$x + 2.0}]} {
    lappend xs $x
  }
  lappend xs [um [$box xMax]]
  foreach x $xs {
    set nearest ""
    foreach center $centers {
      lassign $center cx cy
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} continue
    set in_channel 0
    foreach channel $channels {
      lassign $channel llx lly urx ury
      if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
        set in_channel 1
      }
    }
    if {$in_channel} {
      set channel_reach [expr {max($channel_reach, $nearest)}]
    } elseif {$nearest > $reach} {
      set reach $nearest
      set reach_at [format "(%.1f, %.1f)" $x $y]
    }
  }
}
verdict "spare reach" [expr {[llength $centers] > 0 && $reach <= $::plan::spare_reach}] \
  [format "every row within %.1f um of an island (plan %.1f um), farthest at %s; rows in the stream buffer pin channels within %.1f um" \
    $reach $::plan::spare_reach $reach_at $channel_reach]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
