# Markers of the router's checker and the edges of its tiles
#
# drt::check_drc checks the die in tiles of seven global-routing cells, and
# a marker where two tiles meet can be false: sign-off's routing check leaves
# such markers out. On run U's routed database the checker gave 569 markers
# over the whole die; 567 of them lay within 0.05 um of the lines that run
# 3.5 cells and then every 7 cells from the gcell grid's origin (1.995 um and
# every 3.99 um on this grid), and the two others were the marker of net25215
# against VDD on M4 that sign-off's routing check judged on run S. Sourced by
# route_markers.tcl and metal_eco_check.tcl, which route again only the
# markers off those lines.

namespace eval router_tiles {
  variable tile_cells 7
  variable offset_cells 3.5
  variable tolerance_um 0.05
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
proc router_tiles::on_edge {xl yl xh yh} {
  variable origin_x
  variable origin_y
  variable tolerance
  foreach x [list $xl $xh] {
    if {[distance $x $origin_x] <= $tolerance} {
      return 1
    }
  }
  foreach y [list $yl $yh] {
    if {[distance $y $origin_y] <= $tolerance} {
      return 1
    }
  }
  return 0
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
proc router_tiles::marker_on_edge {marker dbu} {
  lassign [dict get $marker box] xl yl xh yh
  return [on_edge [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]]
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
