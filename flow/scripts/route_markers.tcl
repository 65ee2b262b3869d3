# Find the router's markers on a routed database and name the nets to route again
#
# Detailed routing can end with no marker of its own and still leave wiring
# that the router's checker, run afresh over the finished database, marks:
# run S ended detailed routing with 0 violations, and sign-off's routing
# check then found a signal net 1 nm short of its M4 spacing to a VDD shape.
# This script runs the checker over the whole die and writes
#   MARKER_REPORT   every marker with its verdict, the runs that found it,
#                   its type, layer, box and nets
#   MARKER_PATCH    a patch of the metal-only ECO stage with one
#                   'reroute NET' line for each signal net in a judged marker
# The checker runs twice, the second time with its tiles moved
# (router_tiles.tcl): a marker that both runs find is judged, and one that a
# single run finds on its own tile edges is counted and listed but not
# routed again. The script fails when a judged marker names no signal net,
# since routing again cannot remove it, and with MARKER_EXPECT_NONE = 1 when
# any judged marker is left.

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

# Check the whole die, with the tiles in place and moved
set die [$block getDieArea]
set runs [router_tiles::check_twice $block [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $report_file route_markers]
say "the checker found [llength [lindex $runs 0]] markers with the tiles in place and [llength [lindex $runs 1]] with them moved"
set markers [router_tiles::sort_markers $runs $dbu]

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
  set on_edge [expr {[dict get $marker verdict] eq "tile-edge"}]
  set line [format "%s %s %s %s (%s) nets: %s%s" [dict get $marker verdict] [dict get $marker run] [dict get $marker type] \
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
say "[llength $markers] markers: $edge found by one run on its tile edges, $judged judged; [llength $reroute] signal nets to route again, $unmovable judged markers on no signal net; wrote [file tail $report_file] and [file tail $patch_file]"

if {$unmovable > 0} {
  error "route_markers: $unmovable judged markers name no signal net, which routing again cannot remove"
}
if {$expect_none && $judged > 0} {
  error "route_markers: $judged judged markers are left on [file tail $odb_file]"
}
