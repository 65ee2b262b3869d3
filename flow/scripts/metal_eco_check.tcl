# Metal-only ECO: check the spliced wiring

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "metal_eco_check: set $name"
  }
  return $default
}

proc say {message} {
  puts "metal_eco_check: $message"
}

set spliced_odb [setting ECO_CHECK_ODB]
set changed_file [setting ECO_CHANGED_NETS]
set drc_report [setting ECO_DRC_REPORT]
set margin [setting ECO_CHECK_MARGIN 2.0]

read_db $spliced_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the area of the changed nets
set changed {}
set input [open $changed_file r]
foreach name [split [string trim [read $input]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco_check: changed net $name is not in [file tail $spliced_odb]"
  }
  lappend changed $name
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
close $input
set extra [expr {round($margin * $dbu)}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $extra}] [expr {[tcl::mathfunc::min {*}$ys] - $extra}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $extra}] [expr {[tcl::mathfunc::max {*}$ys] + $extra}]]
say "checking [llength $changed] changed nets in ([join [lmap value $area {format %.3f [expr {double($value) / $dbu}]}] {, }]) um"

# Check the area with the router's own rules
# The scratch session held the other nets as special wiring, against which
# the router does not apply the corner spacing rule of M2 and M3, so the
# result is checked again here with every net as a regular net.
if {[$block getGCellGrid] eq "NULL"} {
  error "metal_eco_check: [file tail $spliced_odb] has no gcell grid"
}
source [file join [file dirname [file normalize [info script]]] router_tiles.tcl]
say [router_tiles::setup $block]

# Count the markers that touch a changed net
# The checker runs twice, the second time with its tiles moved
# (router_tiles.tcl). A marker that one run alone finds on its own tile
# edges is counted apart and not judged; every other marker is. The report
# keeps the judged markers on changed nets, which the guard step reads; the
# checker's own reports stay beside it (.checker and .moved).
set runs [router_tiles::check_twice $block $area $drc_report metal_eco]
set found 0
set others 0
set edge 0
set judged {}
foreach marker [router_tiles::sort_markers $runs $dbu] {
  set touched 0
  foreach name [dict get $marker nets] {
    if {$name in $changed} {
      set touched 1
    }
  }
  if {[dict get $marker verdict] eq "tile-edge"} {
    incr edge
  } elseif {$touched} {
    incr found
    lappend judged $marker
    say "marker [dict get $marker type] [dict get $marker layer] ([join [dict get $marker box] { }]) found [dict get $marker run]: [join [dict get $marker nets] { }]"
  } else {
    incr others
  }
}
router_tiles::write_markers $drc_report $judged
say "$found markers on changed nets, $others on untouched wiring in the area, $edge found by one run on its tile edges"
if {$found > 0} {
  error "metal_eco_check: the spliced wiring has $found markers on changed nets, see [file tail $drc_report]"
}
say "PASS: no marker on a changed net"
