# Metal-only ECO: route the changed nets

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "metal_eco_route: set $name"
  }
  return $default
}

proc say {message} {
  puts "metal_eco_route: $message"
}

set scratch_def [setting ECO_SCRATCH_DEF]
set routed_def [setting ECO_ROUTED_DEF]
set drc_report [setting ECO_DRC_REPORT]
set changed_file [setting ECO_CHANGED_NETS]

# Read the held design
# The session starts from the DEF, in which every untouched net is special
# wiring. The router treats special wiring as fixed, so it routes only the
# changed nets and cannot move any other wire. Reading such a design from an
# .odb crashed the router.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [setting ADDITIONAL_LEFS " "] {
  read_lef $lef
}
read_def $scratch_def
set block [ord::get_db_block]

set changed {}
set input [open $changed_file r]
foreach name [split [string trim [read $input]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco_route: changed net $name is not in [file tail $scratch_def]"
  }
  lappend changed $net
}
close $input

set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
say "[llength [$block getNets]] nets, [llength $open_nets] to route: [lrange $open_nets 0 19]"

# Route globally, then in detail
# The changed nets stay at or below ECO_TOP_LAYER, so that the masks above
# it are those of the release.
set top_layer [setting ECO_TOP_LAYER $::env(MAX_ROUTING_LAYER)]
set tech [[ord::get_db] getTech]
set clock_bottom $::env(MIN_CLK_ROUTING_LAYER)

# Widen a one-layer clock range to the signal range
# set_routing_layers refuses a range of a single layer (ODB-0137), which
# MIN_CLK_ROUTING_LAYER = M4 gives with a top layer of M4.
if {[[$tech findLayer $clock_bottom] getRoutingLevel] >= [[$tech findLayer $top_layer] getRoutingLevel]} {
  set clock_bottom $::env(MIN_ROUTING_LAYER)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $clock_bottom-$top_layer
say "changed nets routed on $::env(MIN_ROUTING_LAYER) to $top_layer, clock nets on $clock_bottom to $top_layer"
global_route -verbose
detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Check that each changed net with two or more pins has wires
# A settled net is held as special wiring and keeps its wiring of the last
# round, so it needs special wires.
set missing {}
set settled 0
foreach net $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net isSpecial]} {
    if {$pins > 1 && [llength [$net getSWires]] == 0} {
      lappend missing [$net getName]
    }
    incr settled
    continue
  }
  set wire [$net getWire]
  if {$pins > 1 && $wire eq "NULL"} {
    lappend missing [$net getName]
  }
  if {$wire ne "NULL"} {
    say "routed [$net getName]: $pins pins"
  }
}
if {[llength $missing] > 0} {
  error "metal_eco_route: [llength $missing] changed nets have no wires: $missing"
}
say "$settled changed nets held with their settled wiring"

set markers 0
if {[file exists $drc_report]} {
  set input [open $drc_report r]
  set markers [regexp -all -line {^violation type} [read $input]]
  close $input
}
if {$markers > 0} {
  error "metal_eco_route: the router left $markers markers, see [file tail $drc_report]"
}

write_def $routed_def
say "wrote [file tail $routed_def], no router marker"
