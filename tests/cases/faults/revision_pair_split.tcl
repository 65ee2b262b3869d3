# Revision pair apart

# Move the tie-low cell of revision bit 3 one row up, for the floorplan check
# to refuse the pair.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set low [$block findInst "u_ring_node.g_revision\\\[3\\\].u_revision_cell.u_low"]
if {$low eq "NULL"} {
  error "revision_pair_split: the database has no revision bit 3"
}
lassign [$low getLocation] x y
$low setPlacementStatus PLACED
$low setLocation $x [expr {$y + 270}]
$low setPlacementStatus FIRM
write_db $::env(FAULT_ODB)
puts "revision_pair_split: bit 3 tie-low moved to ($x, [expr {$y + 270}]) in $::env(FAULT_ODB)"
