# Markers of the router's checker and the edges of its tiles
#
# drt::check_drc checks the die in tiles of seven global-routing cells, and
# a marker where two tiles meet can be false: sign-off's routing check leaves
# such markers out. On run U's routed database the checker gave 569 markers
# over the whole die; 567 of them lay within 0.05 um of the lines that run
# 3.5 cells and then every 7 cells from the gcell grid's origin (1.995 um and
# every 3.99 um on this grid), and the two others were the marker of net25215
# against VDD on M4 that sign-off's routing check judged on run S.
#
# Distance from those lines alone cannot tell a false marker from a real one
# next to a line: in the ECO trial of run W a real corner-spacing marker lay
# 0.02 um from one. check_twice therefore runs the checker a second time
# with the gcell grid's origin moved by two cells (1.14 um), which moves
# every tile edge by as much, and sort_markers judges each marker that the
# two runs share. A marker found by one run alone is taken as false when it
# lies within the tolerance of that run's own tile edges, and is judged
# otherwise. The tolerance is 0.1 um: the markers that one run alone found
# on run U's databases lay up to 0.039 um from the first run's edges and up
# to 0.050 um (an end-of-line keep-out on M6) from the moved run's, and the
# two runs' edges lie 1.14 um apart. Sourced by route_markers.tcl and
# metal_eco_check.tcl.

namespace eval router_tiles {
  variable tile_cells 7
  variable offset_cells 3.5
  variable tolerance_um 0.1
  variable move_cells 2
  variable move
  variable origin_x
  variable origin_y
  variable pitch
  variable tolerance
}

# Read the gcell grid of the block; call once after the database is read
proc router_tiles::setup {block} {
  variable tile_cells
  variable offset_cells
  variable tolerance_um
  variable origin_x
  variable origin_y
  variable pitch
  variable tolerance
  variable move_cells
  variable move
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "router_tiles: the block has no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "router_tiles: the gcell grid has fewer than two lines"
  }
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  foreach list [list $xs $ys] {
    for {set i 1} {$i < [llength $list] - 1} {incr i} {
      if {[lindex $list $i+1] - [lindex $list $i] != $step} {
        error "router_tiles: the gcell grid is not uniform ([lindex $list $i] to [lindex $list $i+1] against $step)"
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {$tile_cells * $step}]
  set origin_x [expr {[lindex $xs 0] + round($offset_cells * $step)}]
  set origin_y [expr {[lindex $ys 0] + round($offset_cells * $step)}]
  set tolerance [expr {round($tolerance_um * $dbu)}]
  set move [expr {$move_cells * $step}]
  return [format "tiles of %d cells (%.3f um), edges from %.3f um in x and %.3f um in y, within %.3f um" \
    $tile_cells [expr {double($pitch) / $dbu}] [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] $tolerance_um]
}

# Distance from a coordinate to the nearest edge line
proc router_tiles::distance {value origin} {
  variable pitch
  set offset [expr {($value - $origin) % $pitch}]
  return [expr {min($offset, $pitch - $offset)}]
}

# 1 when a marker's box (in database units) touches a tile edge
# With moved = 1 the edges are those of the second run of check_twice.
proc router_tiles::on_edge {xl yl xh yh {moved 0}} {
  variable origin_x
  variable origin_y
  variable tolerance
  variable move
  set x0 [expr {$origin_x + ($moved ? $move : 0)}]
  set y0 [expr {$origin_y + ($moved ? $move : 0)}]
  foreach x [list $xl $xh] {
    if {[distance $x $x0] <= $tolerance} {
      return 1
    }
  }
  foreach y [list $yl $yh] {
    if {[distance $y $y0] <= $tolerance} {
      return 1
    }
  }
  # A box that spans a line touches it too
  foreach {lo hi origin} [list $xl $xh $x0 $yl $yh $y0] {
    if {[spans $lo $hi $origin]} {
      return 1
    }
  }
  return 0
}

# 1 when an edge line lies between lo and hi
proc router_tiles::spans {lo hi origin} {
  variable pitch
  set below [expr {$lo - (($lo - $origin) % $pitch)}]
  return [expr {$below + $pitch <= $hi || $below == $lo}]
}

# Read a report of the checker
# Each marker is a 'violation type:' line, a 'srcs:' line and a 'bbox' line
# with its layer. Any other non-empty line is an error, so that a change of
# the format cannot pass as no marker. Returns dicts with type, nets, others,
# box (um) and layer.
proc router_tiles::read_markers {path} {
  set markers {}
  set input [open $path r]
  set lines [split [read $input] "\n"]
  close $input
  set marker {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq ""} continue
    if {[regexp {^violation type: (.*)$} $text - type]} {
      if {$marker ne ""} {
        error "router_tiles: [file tail $path]: marker without a box before: $text"
      }
      set marker [dict create type [string trim $type] nets {} others {}]
    } elseif {[regexp {^srcs: ?(.*)$} $text - sources]} {
      if {$marker eq ""} {
        error "router_tiles: [file tail $path]: sources without a marker: $text"
      }
      set nets {}
      set others {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        } else {
          lappend others $source
        }
      }
      dict set marker nets $nets
      dict set marker others $others
    } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} $text \
        - bx0 by0 bx1 by1 layer]} {
      if {$marker eq ""} {
        error "router_tiles: [file tail $path]: box without a marker: $text"
      }
      dict set marker box [list $bx0 $by0 $bx1 $by1]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      error "router_tiles: [file tail $path]: unread line: $text"
    }
  }
  if {$marker ne ""} {
    error "router_tiles: [file tail $path]: marker without a box"
  }
  return $markers
}

# 1 when a marker read by read_markers touches a tile edge
proc router_tiles::marker_on_edge {marker dbu {moved 0}} {
  lassign [dict get $marker box] xl yl xh yh
  return [on_edge [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}] $moved]
}

# Run the checker over a box twice, the second time with the tiles moved
# Writes REPORT.checker (tiles in place) and REPORT.moved (gcell grid's origin
# moved by move_cells cells in x and y, its count cut by as many, so that the
# grid stays on the die) and puts the grid back. Returns the markers of both
# runs as a list of two lists. A run that writes no report is an error.
proc router_tiles::check_twice {block box report name} {
  variable move
  variable move_cells
  set grid [$block getGCellGrid]
  if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "router_tiles: the gcell grid has more than one pattern"
  }
  lassign [$grid getGridPatternX 0] x0 xcount xstep
  lassign [$grid getGridPatternY 0] y0 ycount ystep
  file delete $report.checker $report.moved
  drt::check_drc -box $box -output_file $report.checker -marker_name $name
  $grid resetGrid
  $grid addGridPatternX [expr {$x0 + $move}] [expr {$xcount - $move_cells}] $xstep
  $grid addGridPatternY [expr {$y0 + $move}] [expr {$ycount - $move_cells}] $ystep
  set status [catch {drt::check_drc -box $box -output_file $report.moved -marker_name ${name}_moved} message]
  $grid resetGrid
  $grid addGridPatternX $x0 $xcount $xstep
  $grid addGridPatternY $y0 $ycount $ystep
  if {$status} {
    error "router_tiles: the checker failed with the tiles moved: $message"
  }
  foreach path [list $report.checker $report.moved] {
    if {![file exists $path]} {
      error "router_tiles: the checker wrote no [file tail $path]"
    }
  }
  return [list [read_markers $report.checker] [read_markers $report.moved]]
}

# A marker's identity: type, layer, box and sources
proc router_tiles::marker_key {marker} {
  return [list [dict get $marker type] [dict get $marker layer] [dict get $marker box] \
    [lsort [concat [dict get $marker nets] [dict get $marker others]]]]
}

# Sort the markers of check_twice
# Each marker gets 'run' (both, first or moved) and 'verdict': judged for a
# marker that both runs found, tile-edge for one that a single run found on
# its own tile edges, and judged for one that a single run found off them.
proc router_tiles::sort_markers {runs dbu} {
  lassign $runs first moved
  set keys {}
  foreach marker $moved {
    dict set keys [marker_key $marker] 1
  }
  set found {}
  set sorted {}
  foreach marker $first {
    set key [marker_key $marker]
    dict set found $key 1
    if {[dict exists $keys $key]} {
      dict set marker run both
      dict set marker verdict judged
    } else {
      dict set marker run first
      dict set marker verdict [expr {[marker_on_edge $marker $dbu 0] ? "tile-edge" : "judged"}]
    }
    lappend sorted $marker
  }
  foreach marker $moved {
    if {[dict exists $found [marker_key $marker]]} continue
    dict set marker run moved
    dict set marker verdict [expr {[marker_on_edge $marker $dbu 1] ? "tile-edge" : "judged"}]
    lappend sorted $marker
  }
  return $sorted
}

# Write markers back in the checker's format
proc router_tiles::write_markers {path markers} {
  set output [open $path w]
  foreach marker $markers {
    puts $output "violation type: [dict get $marker type]"
    puts $output "\tsrcs: [join [concat [lmap net [dict get $marker nets] {string cat net: $net}] [dict get $marker others]] { }]"
    lassign [dict get $marker box] xl yl xh yh
    puts $output "\tbbox = ($xl, $yl) - ($xh, $yh) on Layer [dict get $marker layer]"
  }
  close $output
}
