# Port buffers

# Buffer every signal port that meets logic directly
# Scan stitching adds the scan ports after ORFS's buffer_ports, and timing
# repair may remove a port buffer, so the ports are checked again after each.
# An output buffer drives the port alone, because the last flop of a chain
# also feeds its own logic.
proc buffer_bare_ports {label} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    set bare [expr {[$bterm getIoType] eq "OUTPUT" && [llength $iterms] > 1}]
    foreach iterm $iterms {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue

    # Insert the buffer at the pin
    set name port_buffer_[string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm connect $buffered
    } else {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffered
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 982 "$label: $added port buffers added"
  return $added
}
