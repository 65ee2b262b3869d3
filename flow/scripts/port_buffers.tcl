# Port buffers

# Return the signal ports that meet logic directly
# An output counts as bare unless a buffer drives it alone, because the last
# flop of a chain also feeds its own logic.
proc bare_ports {} {
  set bare_list {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    set bare [expr {[$bterm getIoType] eq "OUTPUT" && [llength $iterms] > 1}]
    foreach iterm $iterms {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      lappend bare_list $bterm
    }
  }
  return $bare_list
}

# Buffer every bare port
# Scan stitching adds the scan ports after ORFS's buffer_ports, and timing
# repair may remove a port buffer, so the ports are checked again after each.
proc buffer_bare_ports {label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [bare_ports] {
    set net [$bterm getNet]
    set name port_buffer_[string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    # Keep the port on its own net, because the netlist writer names a
    # port's net after the port, and a moved port left its old net with the
    # same name (a loop through the buffer in the written netlist).
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    }

    # Put the buffer at the pin
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 982 "$label: $added port buffers added"
  return $added
}
