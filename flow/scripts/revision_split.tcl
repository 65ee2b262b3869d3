# Revision pairs: leave one via between the bit's wire and its tie

# revision_join.tcl routed each revision bit's net to both ties of its pair.
# Here the via of V1 onto the tie that does not drive the bit is taken out of
# the net's wire, and that tie gets its own net (.high or .low) back. The
# wire stays over both ties, so that a metal fix flips the bit by moving that
# one via. Every other shape of the wire is kept as the router drew it, and
# the M2 box of the via is kept as a patch at both places, so no new shape
# meets another net and a flip leaves M2 as it was. The via's M1 box, which
# can reach a few nanometres past the tie's pin, stays as the only wire of
# the unused tie's own net, so a flip hands it from one net to the other and
# leaves M1 as it was too. The log says for each bit whether the boxes lie
# inside the pins' shapes.
#
# The wire is decoded and written again without the via (revision_wire.tcl).
# A pair whose ties do not carry exactly one via each stops the run. The
# via's place and kind stay on the bit's net as the property
# revision_other_via ("x y via"), where the metal-only ECO's patch reader
# finds it.

set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] revision_wire.tcl]

set split 0
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_ring_node.g_revision\\\[$bit\\\].u_revision_cell"
  set bit_net [$block findNet $prefix.value]
  if {$bit_net eq "NULL" || [$bit_net getWire] eq "NULL"} {
    utl::error FLW 992 "revision_split: revision bit $bit has no routed net $prefix.value"
  }
  # The unused tie is the one whose own net exists, left empty by
  # revision_join.tcl.
  set unused {}
  set used {}
  foreach side {high low} pin {H L} {
    set iterm [[$block findInst $prefix.u_$side] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$bit_net getName]} {
      utl::error FLW 993 "revision_split: revision bit $bit: the $side tie is not on the bit's net"
    }
    set own_net [$block findNet $prefix.$side]
    if {$own_net ne "NULL"} {
      lappend unused [list $iterm $own_net $side]
    } else {
      lappend used [list $iterm $side]
    }
  }
  if {[llength $unused] != 1} {
    utl::error FLW 994 "revision_split: revision bit $bit has [llength $unused] ties with a net of their own, expected 1"
  }
  lassign [lindex $unused 0] unused_iterm own_net unused_side
  lassign [lindex $used 0] used_iterm used_side

  # Find the one via onto each tie
  set ops [revision_decode [$bit_net getWire]]
  set on_unused {}
  set on_used {}
  foreach via [revision_v1_vias $ops] {
    lassign $via index x y
    if {[revision_inside [$unused_iterm getBBox] $x $y]} {
      lappend on_unused $via
    } elseif {[revision_inside [$used_iterm getBBox] $x $y]} {
      lappend on_used $via
    }
  }
  if {[llength $on_unused] != 1 || [llength $on_used] != 1} {
    utl::error FLW 995 "revision_split: revision bit $bit has [llength $on_used] vias onto its $used_side tie\
      and [llength $on_unused] onto its $unused_side tie, expected one each"
  }
  # Take the via out and keep its place on the net for a metal fix
  lassign [lindex $on_unused 0] index x y
  set tech_via [lindex [lindex $ops $index] 1]
  if {[lindex [lindex $ops $index] 0] ne "tech_via"} {
    utl::error FLW 996 "revision_split: revision bit $bit: the via onto its $unused_side tie is not a technology via"
  }
  lassign [lindex $on_used 0] - used_x used_y
  set used_via [lindex [lindex $ops [lindex [lindex $on_used 0] 0]] 1]
  set kept [revision_remove_via $ops [lindex $on_unused 0]]
  set kept [revision_add_m2_patch $kept $tech_via $x $y]
  set kept [revision_add_m2_patch $kept $used_via $used_x $used_y]
  revision_encode [$bit_net getWire] $kept
  set after [revision_decode [$bit_net getWire]]
  set left [llength [revision_v1_vias $after]]
  if {$left != [llength [revision_v1_vias $ops]] - 1} {
    utl::error FLW 997 "revision_split: revision bit $bit: the wire holds $left vias of V1 after the split"
  }
  if {[list $x $y] ni [revision_m2_points $after [$unused_iterm getBBox]]} {
    utl::error FLW 989 "revision_split: revision bit $bit: the wire no longer reaches ($x, $y) on M2 over its $unused_side tie"
  }
  set property [odb::dbStringProperty_find $bit_net $::revision_other_via_property]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  odb::dbStringProperty_create $bit_net $::revision_other_via_property "$x $y [$tech_via getName]"

  # Give the unused tie its own net back
  set inst [$unused_iterm getInst]
  foreach object [list $inst $own_net $bit_net] {
    $object setDoNotTouch 0
  }
  $unused_iterm disconnect
  $unused_iterm connect $own_net
  revision_set_m1_patch $own_net $tech_via $x $y
  foreach object [list $inst $own_net $bit_net] {
    $object setDoNotTouch 1
  }
  set m1_used [expr {[revision_m1_inside_pin $used_via $used_x $used_y $used_iterm] ? "inside" : "not inside"}]
  set m1_unused [expr {[revision_m1_inside_pin $tech_via $x $y $unused_iterm] ? "inside" : "not inside"}]
  utl::info FLW 998 [format "revision_split: bit %d reads its %s tie through V1 at (%d, %d), M1 box %s the pin; via onto its %s tie taken out at (%d, %d), M1 box %s the pin" \
    $bit $used_side $used_x $used_y $m1_used $unused_side $x $y $m1_unused]
  incr split
}
utl::info FLW 999 "revision_split: $split revision nets reach one tie through one via of V1"
