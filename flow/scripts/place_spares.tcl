# Spare cells and revision cells

source [file join [file dirname [file normalize [info script]]] plan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_pitch [expr {round($::plan::row_height * $dbu)}]
set ::spare_row_pitch $row_pitch
set site_pitch [expr {round($::plan::site_width * $dbu)}]

# Collect the keep-outs
# Each macro keeps its halo, and the pin channel between two facing stream
# buffers stays free for their pins' wires.
set halo [expr {round($::plan::halo * $dbu)}]
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach channel [::plan::stream_channels] {
  lassign $channel llx lly urx ury
  lappend ::spare_keepouts [list [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]]
}

# Index the rows and the cells that cannot move
set ::spare_rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::spare_fixed_at {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_pitch} {
    dict lappend ::spare_fixed_at $y [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {llx lly urx ury box} {
  lassign $box bllx blly burx bury
  return [expr {$llx < $burx && $urx > $bllx && $lly < $bury && $ury > $blly}]
}

# Return the row orientation at y if a row spans llx to urx, else ""
proc row_span {y llx urx} {
  if {![dict exists $::spare_rows_at $y]} {
    return ""
  }
  foreach span [dict get $::spare_rows_at $y] {
    lassign $span row_llx row_urx orient
    if {$llx >= $row_llx && $urx <= $row_urx} {
      return $orient
    }
  }
  return ""
}

# Place cells side by side from x in the row at y, stepping over fixed cells
# Returns the places as {inst x orient}, or "" if the row runs out.
proc pack_row {insts x y limit} {
  set places {}
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      if {[dict exists $::spare_fixed_at $y]} {
        foreach span [dict get $::spare_fixed_at $y] {
          lassign $span span_llx span_urx
          if {$x < $span_urx && $x + $width > $span_llx} {
            set x $span_urx
            set moved 1
          }
        }
      }
    }
    set orient [row_span $y $x [expr {$x + $width}]]
    if {$orient eq "" || $x + $width > $limit} {
      return ""
    }
    lappend places [list $inst $x $orient]
    dict lappend ::spare_fixed_at $y [list $x [expr {$x + $width}]]
    incr x $width
  }
  return $places
}

# Return true if a box of width by two rows at x y is free of keep-outs
proc island_fits {x y width} {
  set ury [expr {$y + 2 * $::spare_row_pitch}]
  foreach box $::spare_keepouts {
    if {[overlaps $x $y [expr {$x + $width}] $ury $box]} {
      return 0
    }
  }
  return [expr {[row_span $y $x [expr {$x + $width}]] ne "" &&
                [row_span [expr {$y + $::spare_row_pitch}] $x [expr {$x + $width}]] ne ""}]
}

# Make a tie cell and its net
proc make_tie {name master_name port} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block [regsub {_tie(hi|lo)$} $name {_}][expr {$port eq "H" ? "high" : "low"}]]
  [$inst findITerm $port] connect $net
  return [list $inst $net]
}

# Lay out the grid of islands
# The pitch gives about the planned number of islands over the free area,
# and a grid point in a keep-out moves to the nearest place that fits.
set kit_width [expr {[[$db findMaster $::plan::spare_tie_high] getWidth] + [[$db findMaster $::plan::spare_tie_low] getWidth]}]
foreach {function master count} $::plan::spare_kit {
  incr kit_width [expr {$count * [[$db findMaster $master] getWidth]}]
}
set island_width [expr {($kit_width / 2 / $site_pitch + 24) * $site_pitch}]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_width [expr {[$core xMax] - $core_llx}]
set core_height [expr {[$core yMax] - $core_lly}]
set free_area [expr {double($core_width) * $core_height}]
foreach box $::spare_keepouts {
  lassign $box llx lly urx ury
  set free_area [expr {$free_area - double($urx - $llx) * ($ury - $lly)}]
}
set pitch [expr {sqrt($free_area / $::plan::spare_islands)}]
set columns [expr {max(1, round($core_width / $pitch))}]
set grid_rows [expr {max(1, round($core_height / $pitch))}]
set step_x [expr {double($core_width) / $columns}]
set step_y [expr {double($core_height) / $grid_rows}]
utl::info FLW 951 [format "place_spares: grid of %d by %d points at %.2f by %.2f um" \
  $columns $grid_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]

set origins {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set center_x [expr {$core_llx + ($column + 0.5) * $step_x}]
    set center_y [expr {$core_lly + ($row + 0.5) * $step_y}]
    set best ""
    set best_distance 0
    set reach_x [expr {round($step_x / 2 / $site_pitch)}]
    set reach_y [expr {round($step_y / 2 / $row_pitch)}]
    for {set dy -$reach_y} {$dy <= $reach_y} {incr dy} {
      set y [expr {$core_lly + (round(($center_y - $core_lly) / $row_pitch) - 1 + $dy) * $row_pitch}]
      for {set dx -$reach_x} {$dx <= $reach_x} {incr dx 4} {
        set x [expr {$core_llx + (round(($center_x - $island_width / 2.0 - $core_llx) / $site_pitch) + $dx) * $site_pitch}]
        set distance [expr {hypot($x + $island_width / 2.0 - $center_x, $y + $row_pitch - $center_y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[island_fits $x $y $island_width]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      lappend origins $best
    }
  }
}

# Find each island's clock from the nearest functional flop
# A core flop gives its regional branch or the ungated core net, a lnk_clk
# flop gives lnk_clk itself, since the write gates open only for writes.
set ::spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lassign [::plan::clock_root $clock_pin] root gated
  lassign [$inst getLocation] x y
  set net [$clock_pin getNet]
  if {$root eq "lnk_clk"} {
    set net [[$block findBTerm lnk_clk] getNet]
  }
  lappend ::spare_flops [list $x $y $root $net]
}
proc nearest_flop {x y} {
  set best ""
  set best_distance 0
  foreach flop $::spare_flops {
    lassign $flop flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

set island_clocks {}
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach flop $::spare_flops {
  lassign $flop x y root
  if {$root eq "ring_clk"} {
    set ring_x [expr {$ring_x + $x}]
    set ring_y [expr {$ring_y + $y}]
    incr ring_count
  }
}
foreach origin $origins {
  lassign $origin x y
  lassign [nearest_flop [expr {$x + $island_width / 2}] [expr {$y + $row_pitch}]] - - root net
  lappend island_clocks [list $root $net]
}

# Give the island nearest the ring node ring_clk if no island has it
if {[lsearch -index 0 $island_clocks ring_clk] < 0 && $ring_count > 0} {
  set ring_x [expr {$ring_x / $ring_count}]
  set ring_y [expr {$ring_y / $ring_count}]
  set nearest 0
  set nearest_distance ""
  foreach origin $origins index [lsearch -all $origins *] {
    lassign $origin x y
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set ring_net [[$block findBTerm ring_clk] getNet]
  lset island_clocks $nearest [list ring_clk $ring_net]
}

proc wider_first {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

# Build and place each island
# Gates and ties are dont_touch. Flops stay free, so that the tree builder
# can connect their clock pins and the post-tree step can move their leaf.
set cell_count 0
set flop_count 0
foreach origin $origins clock $island_clocks index [lsearch -all $origins *] {
  lassign $origin x y
  lassign $clock root clock_net
  set island [format "spare_%02d" $index]
  lassign [make_tie ${island}_tielo $::plan::spare_tie_low L] tie_low low_net
  lassign [make_tie ${island}_tiehi $::plan::spare_tie_high H] tie_high -
  set cells [list $tie_high $tie_low]
  foreach {function master_name count} $::plan::spare_kit {
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${island}_${function}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          $iterm connect $low_net
        }
      }
      if {$function eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        incr flop_count
      }
      lappend cells $inst
    }
  }

  # Split the kit over two rows, flops first
  set first {}
  set second {}
  set first_width 0
  foreach inst [lsort -command wider_first $cells] {
    if {$first_width * 2 < $kit_width} {
      lappend first $inst
      incr first_width [[$inst getMaster] getWidth]
    } else {
      lappend second $inst
    }
  }
  set limit [expr {$x + $island_width}]
  set places [concat [pack_row $first $x $y $limit] [pack_row $second $x [expr {$y + $row_pitch}] $limit]]
  if {[llength $places] != [llength $cells]} {
    utl::error FLW 952 "place_spares: $island does not fit at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
  }
  foreach place $places {
    lassign $place inst cell_x orient
    set row_y [expr {[lsearch -exact $first $inst] >= 0 ? $y : $y + $row_pitch}]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  incr cell_count [llength $cells]
}
utl::info FLW 953 "place_spares: [llength $origins] islands, $cell_count spare cells, $flop_count spare flops"

# Place each revision pair beside the load of its bit
# The tie-high and tie-low cells abut in one row, so the bit's wire can move
# between them with a change of one layer.
set pairs 0
# The database keeps the escaped brackets of the hierarchical names.
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_ring_node.g_revision\\\[$bit\\\].u_revision_cell"
  set high [$block findInst $prefix.u_high]
  set low [$block findInst $prefix.u_low]
  set bit_net [$block findNet $prefix.value]
  if {$high eq "NULL" || $low eq "NULL" || $bit_net eq "NULL"} {
    utl::error FLW 954 "place_spares: revision bit $bit has lost a cell or its net"
  }
  set load_x 0
  set load_y 0
  set loads 0
  foreach iterm [$bit_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] lx ly
      incr load_x $lx
      incr load_y $ly
      incr loads
    }
  }
  if {$loads == 0} {
    utl::error FLW 955 "place_spares: revision bit $bit has no load"
  }
  set target_x [expr {$load_x / $loads}]
  set target_y [expr {$load_y / $loads}]
  set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set placed 0
  for {set reach 0} {$reach < 40 && !$placed} {incr reach} {
    for {set dy -$reach} {$dy <= $reach && !$placed} {incr dy} {
      set y [expr {$core_lly + (($target_y - $core_lly) / $row_pitch + $dy) * $row_pitch}]
      foreach dx [list [expr {-$reach * 4}] [expr {$reach * 4}]] {
        set x [expr {$core_llx + (($target_x - $core_llx) / $site_pitch + $dx) * $site_pitch}]
        set clear 1
        foreach box $::spare_keepouts {
          if {[overlaps $x $y [expr {$x + $pair_width}] [expr {$y + $row_pitch}] $box]} {
            set clear 0
          }
        }
        if {!$clear} continue
        set places [pack_row [list $high $low] $x $y [expr {$x + $pair_width}]]
        if {[llength $places] == 2} {
          foreach place $places {
            lassign $place inst cell_x orient
            $inst setOrient $orient
            $inst setLocation $cell_x $y
            $inst setPlacementStatus FIRM
          }
          set placed 1
          break
        }
      }
    }
  }
  if {!$placed} {
    utl::error FLW 956 "place_spares: no room for revision bit $bit near its load"
  }
  incr pairs
}
utl::info FLW 957 "place_spares: $pairs revision pairs placed beside their loads"

# Connect the supply pins of the kept cells
# global_connect skips dont_touch cells, so the mark is lifted around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
