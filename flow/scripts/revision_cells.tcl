# Revision cells

# Keep the revision ties and their nets
# Dead-logic removal would delete the unused tie of each pair, and tie
# fan-out repair would replace the used one with a new cell beside its load,
# so a metal fix could no longer move a bit to the other tie.
set block [ord::get_db_block]
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_ring_node.g_revision*.u_revision_cell.u_*} [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 16} {
  utl::error FLW 941 "revision_cells: found [llength $revision_cells] revision cells, expected 16"
}

set kept_nets 0
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $net setDoNotTouch 1
      incr kept_nets
    }
  }
}
utl::info FLW 942 "revision_cells: 16 cells and $kept_nets nets kept from dead-logic removal and tie repair"
