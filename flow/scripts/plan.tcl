# Floorplan plan

# Keep what the hooks build and what check_floorplan.tcl checks in one place
namespace eval ::plan {
  variable utilization 0.53
  variable utilization_tolerance 0.015
  variable aspect_ratio 2.0
  variable aspect_tolerance 0.02
  variable row_height 0.270
  variable site_width 0.054
  variable scan_flop SDFHx1_ASAP7_75t
  variable halo 2.0
  variable min_row_band 14.0
  variable routing_layers {M2 M7}

  # Name the macros
  variable stream_master fakeregfile_128x64
  variable library_master fakeram7_256x32
  variable channel_width 10.0
  variable stream_share 0.30

  # Put pins on layers across their edge
  # Pins on the north and south edges use the vertical layers M5 and M7, and
  # pins on the east and west edges the horizontal layers M4 and M6, because
  # the pin placer snaps a pin on a layer along its edge to the die corner.
  # The layers alternate along an edge.
  variable edge_layers [dict create north {M5 M7} south {M5 M7} east {M4 M6} west {M4 M6}]
  variable pin_pitch 0.48
  variable min_pin_pitch 0.288
  variable edge_reach 20.0

  # Give each scan chain its clock
  variable chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk lnk_clk ring_clk}

  # Spare cells
  # The kit takes the functions that the synthesized netlist uses most, and
  # two plain flops. Islands are named spare_NN and their cells
  # spare_NN_FUNCTION_K. The check allows the grid some islands either way.
  variable spare_kit {
    flop  DFFHQNx1_ASAP7_75t_L 2
    inv   INVx1_ASAP7_75t_R    2
    buf   BUFx2_ASAP7_75t_R    2
    nand2 NAND2x1_ASAP7_75t_R  2
    nor2  NOR2x1_ASAP7_75t_R   2
    ao21  AO21x1_ASAP7_75t_R   2
    oa21  OA21x2_ASAP7_75t_R   1
    xor2  XOR2x2_ASAP7_75t_R   1
  }
  variable spare_tie_high TIEHIx1_ASAP7_75t_R
  variable spare_tie_low TIELOx1_ASAP7_75t_R
  variable spare_islands 60
  variable spare_island_tolerance 8
  variable spare_reach 20.0
  variable spare_pattern {^spare_[0-9]+_(flop|inv|buf|nand2|nor2|ao21|oa21|xor2|tiehi|tielo)(_[0-9]+)?$}
  variable spare_flop_pattern {^spare_[0-9]+_flop_[0-9]+$}
  variable revision_bits 8
}

# Return the pin channels between facing stream buffers, as {llx lly urx ury} in um
# Two stream buffers in one row with a gap between them face each other
# across it with their pins.
proc ::plan::stream_channels {} {
  variable stream_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $stream_master} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  foreach left $boxes {
    lassign $left llx lly urx ury
    set nearest ""
    foreach right $boxes {
      lassign $right rllx rlly rurx rury
      if {$rlly != $lly || $rllx < $urx} continue
      if {$nearest eq "" || $rllx < [lindex $nearest 0]} {
        set nearest $right
      }
    }
    if {$nearest eq "" || [lindex $nearest 0] - $urx < $dbu} continue
    set top [expr {max($ury, [lindex $nearest 3])}]
    lappend channels [list [expr {double($urx) / $dbu}] [expr {double($lly) / $dbu}] \
      [expr {double([lindex $nearest 0]) / $dbu}] [expr {double($top) / $dbu}]]
  }
  return $channels
}

# Find the clock port that reaches a clock pin, as {port gated}
# Every net on the way keeps its answer, since clock nets are large.
proc ::plan::clock_root {iterm} {
  variable clock_roots
  set net [$iterm getNet]
  set visited {}
  set gates 0
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[info exists clock_roots($name)]} {
      lassign $clock_roots($name) port beyond
      incr gates $beyond
      break
    }
    lappend visited $name $gates
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} break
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
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach {name before} $visited {
    set clock_roots($name) [list $port [expr {$gates > $before}]]
  }
  return [list $port [expr {$gates > 0}]]
}

# Return the size of a master in microns
proc ::plan::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "plan: no master $name is loaded"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# List the macros of a master by name
proc ::plan::macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Return every macro's slot as {name x y orientation}
# Stream buffers 0 to 3 form the south row and 4 to 7 the north row of the
# west 30 %. In each pair the first has its pins on its east edge and the
# second on its west edge, so both face the channel between them. North row
# macros are flipped so that their clock pins face the middle of the core.
# Envelope libraries alternate north and south in the east third, each at
# the east end of its own slot with its engine to the west of it.
proc ::plan::macro_slots {} {
  variable stream_master
  variable library_master
  variable channel_width
  variable stream_share
  variable site_width

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_llx [expr {double([$core xMin]) / $dbu}]
  set core_lly [expr {double([$core yMin]) / $dbu}]
  set core_urx [expr {double([$core xMax]) / $dbu}]
  set core_ury [expr {double([$core yMax]) / $dbu}]
  set core_width [expr {$core_urx - $core_llx}]

  set stream_buffers [macros_of $stream_master]
  set libraries [macros_of $library_master]
  if {[llength $stream_buffers] != 8} {
    error "plan: expected 8 $stream_master, found [llength $stream_buffers]"
  }
  if {[llength $libraries] < 1} {
    error "plan: no $library_master found"
  }
  lassign [master_size $stream_master] stream_width stream_height
  lassign [master_size $library_master] library_width library_height

  set slots {}
  set pair_width [expr {2 * $stream_width + $channel_width}]
  if {2 * $pair_width > $stream_share * $core_width + 1e-6} {
    error [format "plan: the stream buffers need %.2f um, more than %.0f %% of the core width %.2f um" \
      [expr {2 * $pair_width}] [expr {100 * $stream_share}] $core_width]
  }
  foreach name $stream_buffers index {0 1 2 3 4 5 6 7} {
    set north [expr {$index >= 4}]
    set pair [expr {($index % 4) / 2}]
    set second [expr {$index % 2}]
    set x [expr {$core_llx + $pair * $pair_width + $second * ($stream_width + $channel_width)}]
    set y [expr {$north ? $core_ury - $stream_height : $core_lly}]
    if {$north} {
      set orientation [expr {$second ? "MX" : "R180"}]
    } else {
      set orientation [expr {$second ? "R0" : "MY"}]
    }
    lappend slots [list $name $x $y $orientation]
  }

  set count [llength $libraries]
  set slot_width [expr {$core_width / 3.0 / $count}]
  if {$slot_width < $library_width + 2.0} {
    error "plan: the east third is too narrow for $count libraries"
  }
  set slot_start [expr {$core_urx - $core_width / 3.0}]
  set index 0
  foreach name $libraries {
    set north [expr {$index % 2 == 0}]
    set x [expr {$slot_start + ($index + 1) * $slot_width - $library_width}]
    set y [expr {$north ? $core_ury - $library_height : $core_lly}]
    lappend slots [list $name $x $y [expr {$north ? "MX" : "R0"}]]
    incr index
  }

  # Snap every slot to the site grid
  set snapped {}
  foreach slot $slots {
    lassign $slot name x y orientation
    set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
    lappend snapped [list $name $x $y $orientation]
  }
  return $snapped
}

# Return the pins of each edge, from its south or west end
# West: stream pins around core_clk, which sits at the middle of the edge,
# with lnk_clk next to it. East: measurement inputs, then drive outputs.
# South: scan, then the ring pins around ring_clk.
proc ::plan::edge_pins {} {
  set bits {}
  foreach {name width} {stream_tdata 64 stream_tdest 5 drive_0_i 14 drive_0_q 14 drive_1_i 14 drive_1_q 14
                         meas_valid 32 meas_result 32 ring_in_data 8 ring_out_data 8 scan_in 10 scan_out 10} {
    for {set i 0} {$i < $width} {incr i} {
      dict lappend bits $name "$name\[$i\]"
    }
  }

  set west_south [concat [lreverse [lrange [dict get $bits stream_tdata] 0 31]] \
    [lreverse [dict get $bits stream_tdest]] {stream_tready stream_tvalid lnk_clk}]
  set west_north [concat [lrange [dict get $bits stream_tdata] 32 63] {lnk_rst_n core_rst_n}]
  set west [concat $west_south {core_clk} $west_north]

  set measurements {}
  foreach valid [dict get $bits meas_valid] result [dict get $bits meas_result] {
    lappend measurements $valid $result
  }
  set east [concat $measurements [dict get $bits drive_1_q] [dict get $bits drive_1_i] \
    [dict get $bits drive_0_q] [dict get $bits drive_0_i]]

  set south [concat {scan_en scan_mode} [dict get $bits scan_in] [dict get $bits scan_out] \
    {ring_rst_n ring_in_frame} [dict get $bits ring_in_data] {ring_clk} \
    [dict get $bits ring_out_data] {ring_out_frame}]

  return [dict create west $west east $east south $south north {}]
}
