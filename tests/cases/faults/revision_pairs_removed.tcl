# Revision pairs removed

# Remove the sixteen revision cells, as the floorplan stage's dead-logic
# removal and tie repair would without the hook that keeps them, for the
# floorplan check to refuse the database. The hook's dont_touch is lifted
# first, since the database refuses to delete a dont_touch cell.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ring_node\.g_revision\\?\[\d+\\?\]\.u_revision_cell\.u_(high|low)$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch false
      }
    }
    $inst setDoNotTouch false
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 16} {
  error "revision_pairs_removed: the database had $removed revision cells, not 16"
}
write_db $::env(FAULT_ODB)
puts "revision_pairs_removed: $removed revision cells removed in $::env(FAULT_ODB)"
