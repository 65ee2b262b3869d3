# Revision bit without its kept via place

# Take away the place kept for revision bit 5's other tie, as on a routed
# database built without revision_split.tcl, for the check of the revision
# wires to refuse.
source [file join [file dirname [file dirname [file dirname [file dirname [file normalize [info script]]]]]] flow scripts revision_wire.tcl]
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set bit_net [$block findNet "u_ring_node.g_revision\\\[5\\\].u_revision_cell.value"]
if {$bit_net eq "NULL"} {
  error "revision_via_unprepared: the database has no revision bit 5"
}
set property [odb::dbStringProperty_find $bit_net $::revision_other_via_property]
if {$property eq "NULL"} {
  error "revision_via_unprepared: revision bit 5 has no kept via place to take away"
}
odb::dbProperty_destroy $property
write_db $::env(FAULT_ODB)
puts "revision_via_unprepared: kept via place of revision bit 5 removed in $::env(FAULT_ODB)"
