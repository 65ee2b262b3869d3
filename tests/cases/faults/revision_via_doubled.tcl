# Revision bit on both ties

# Put a via of V1 at the place kept for revision bit 0's other tie, so that
# the bit's wire reaches both ties, for the check of the revision wires to
# refuse.
source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow scripts revision_wire.tcl]
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set bit_net [$block findNet "u_ring_node.g_revision\\\[0\\\].u_revision_cell.value"]
if {$bit_net eq "NULL" || [$bit_net getWire] eq "NULL"} {
  error "revision_via_doubled: the database has no routed revision bit 0"
}
set property [odb::dbStringProperty_find $bit_net $::revision_other_via_property]
if {$property eq "NULL"} {
  error "revision_via_doubled: revision bit 0 has no kept via place"
}
lassign [$property getValue] x y via_name
set ops [revision_decode [$bit_net getWire]]
revision_encode [$bit_net getWire] [revision_add_via $ops [[ord::get_db_tech] findVia $via_name] $x $y]
write_db $::env(FAULT_ODB)
puts "revision_via_doubled: $via_name added at ($x, $y) on revision bit 0 in $::env(FAULT_ODB)"
