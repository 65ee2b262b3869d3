# Revision pairs: join both ties to the bit's net for detailed routing

# Each revision bit's net is routed to both ties of its pair, so that the
# detailed router draws a legal wire to either tie. The hook runs before
# detailed routing; the router extends the net's global-route guides to the
# second tie, which abuts the first. revision_split.tcl, after detailed
# routing, takes out the via onto the tie that does not drive the bit and
# gives that tie its own net back. The bit's wire then ends over both ties
# and reaches one of them through one via of V1: a metal fix moves that via
# and changes no other layer.
#
# The unused tie's own net keeps its name (the pair's .high or .low net) and
# is left without terminals until revision_split.tcl connects it again.
set block [ord::get_db_block]
set joined 0
for {set bit 0} {$bit < 8} {incr bit} {
  set prefix "u_ring_node.g_revision\\\[$bit\\\].u_revision_cell"
  set bit_net [$block findNet $prefix.value]
  if {$bit_net eq "NULL"} {
    utl::error FLW 944 "revision_join: revision bit $bit has no net $prefix.value"
  }
  set used {}
  set unused {}
  foreach side {high low} pin {H L} {
    set inst [$block findInst $prefix.u_$side]
    if {$inst eq "NULL"} {
      utl::error FLW 945 "revision_join: revision bit $bit has lost its $side tie"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq [$bit_net getName]} {
      lappend used $iterm
    } else {
      lappend unused [list $iterm $net $side]
    }
  }
  if {[llength $used] != 1 || [llength $unused] != 1} {
    utl::error FLW 946 "revision_join: revision bit $bit has [llength $used] ties on its net, expected 1"
  }
  lassign [lindex $unused 0] iterm own_net side
  if {$own_net eq "NULL" || [$own_net getName] ne "$prefix.$side" || [llength [$own_net getITerms]] != 1} {
    utl::error FLW 947 "revision_join: revision bit $bit: the $side tie does not drive its own net $prefix.$side alone"
  }
  # The cells and nets are dont_touch, which the database enforces on
  # connection changes, so the mark is lifted around the change.
  set inst [$iterm getInst]
  foreach object [list $inst $own_net $bit_net] {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $bit_net
  foreach object [list $inst $own_net $bit_net] {
    $object setDoNotTouch 1
  }
  incr joined
}
utl::info FLW 948 "revision_join: $joined revision nets routed to both ties of their pair"
