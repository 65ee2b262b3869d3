# Find the router's markers on a routed database and name the nets to route again
#
# Detailed routing can end with no marker of its own and still leave wiring
# that the router's checker, run afresh over the finished database, marks:
# run S ended detailed routing with 0 violations, and sign-off's routing
# check then found a signal net 1 nm short of its M4 spacing to a VDD shape.
# This script runs the checker over the whole die and writes
#   MARKER_REPORT   every marker with its type, layer, box and nets, and
#                   whether it lies on an edge of the checker's tiles
#   MARKER_PATCH    a patch of the metal-only ECO stage with one
#                   'reroute NET' line for each signal net in a marker off
#                   the tile edges
# Markers on the tile edges (router_tiles.tcl) are counted and listed but not
# routed again. The script fails when a marker off the edges names no signal
# net, since routing again cannot remove it, and with MARKER_EXPECT_NONE = 1
# when any marker off the edges is left.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "route_markers: set $name"
  }
  return $default
}

proc say {message} {
  puts "route_markers: $message"
}

source [file join [file dirname [file normalize [info script]]] router_tiles.tcl]

set odb_file [setting MARKER_ODB]
set report_file [setting MARKER_REPORT]
set patch_file [setting MARKER_PATCH]
set expect_none [setting MARKER_EXPECT_NONE 0]

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "[file tail $odb_file]: [router_tiles::setup $block]"

# Check the whole die
set die [$block getDieArea]
set raw_report "$report_file.checker"
file delete $raw_report
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $raw_report -marker_name route_markers
if {![file exists $raw_report]} {
  error "route_markers: the checker wrote no report"
}
set markers [router_tiles::read_markers $raw_report]

# Sort the markers
set supply {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    dict set supply [$net getName] 1
  }
}
set reroute {}
set judged 0
set edge 0
set unmovable 0
set output [open $report_file w]
puts $output "# Router markers on [file tail $odb_file], written by flow/scripts/route_markers.tcl"
foreach marker $markers {
  set on_edge [router_tiles::marker_on_edge $marker $dbu]
  set line [format "%s %s %s (%s) nets: %s%s" [expr {$on_edge ? "tile-edge" : "judged"}] [dict get $marker type] \
    [dict get $marker layer] [join [dict get $marker box] " "] [join [dict get $marker nets] " "] \
    [expr {[llength [dict get $marker others]] ? " other: [join [dict get $marker others] { }]" : ""}]]
  puts $output $line
  if {$on_edge} {
    incr edge
    continue
  }
  incr judged
  say "marker $line"
  set signal {}
  foreach name [dict get $marker nets] {
    if {![dict exists $supply $name] && $name ni $signal} {
      lappend signal $name
    }
  }
  if {[llength $signal] == 0} {
    incr unmovable
    continue
  }
  foreach name $signal {
    if {$name ni $reroute} {
      lappend reroute $name
    }
  }
}
close $output

set output [open $patch_file w]
puts $output "# Route again the signal nets in the router's markers on [file tail $odb_file]"
puts $output "# Written by flow/scripts/route_markers.tcl"
foreach name $reroute {
  puts $output "reroute $name"
}
close $output
say "[llength $markers] markers: $edge on tile edges, $judged off them; [llength $reroute] signal nets to route again, $unmovable markers off the edges on no signal net; wrote [file tail $report_file] and [file tail $patch_file]"

if {$unmovable > 0} {
  error "route_markers: $unmovable markers name no signal net, which routing again cannot remove"
}
if {$expect_none && $judged > 0} {
  error "route_markers: $judged markers off the tile edges are left on [file tail $odb_file]"
}
