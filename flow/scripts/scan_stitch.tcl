# Scan chain stitching

source [file join [file dirname [file normalize [info script]]] plan.tcl]

# Move the write pointers to their buffers first, since chains are stitched by location
source [file join [file dirname [file normalize [info script]]] place_pointers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(5.4 * $dbu)}]
set chain_clocks $::plan::chain_clocks

# Return the net of a port, made if missing
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Gather scan flops by clock
set domains [dict create core_clk {} lnk_clk {} ring_clk {}]
set tail_candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  lassign [::plan::clock_root [$inst findITerm CLK]] root gated
  if {!$gated && ![string match *first_stage* [$inst getName]]} {
    dict set tail_candidates $inst $root
  }
  if {![dict exists $domains $root]} {
    utl::error FLW 931 "scan_stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst [expr {$y / $band_height}] $x]
}

# Order each domain along a serpentine and cut it into chains
# Bands alternate direction, so each chain covers one strip of the core.
proc serpentine {flops} {
  set ordered {}
  set bands {}
  foreach flop $flops {
    dict lappend bands [lindex $flop 1] $flop
  }
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 2 [dict get $bands $band]]
    if {$band % 2} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 0]
    }
  }
  return $ordered
}

set chains {}
foreach clock {core_clk lnk_clk ring_clk} {
  set ordered [serpentine [dict get $domains $clock]]
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  set total [llength $ordered]
  if {$total < $count} {
    utl::error FLW 932 "scan_stitch: $total $clock flops cannot fill $count chains"
  }
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend chains [lrange $ordered $first $last]
  }
}

# End each chain on a flop outside the clock gates
# OpenSTA loses a gated clock while scan_en holds the gate open, which would
# leave scan_out untimed in shift mode. A synchronizer's first stage must
# not end a chain either. The flop comes from the end of the chain or, if it
# has none, from the nearest place in another chain of the same clock.
set used {}
set fixed {}
foreach chain $chains clock $chain_clocks {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && (![dict exists $tail_candidates [lindex $chain $index]] || [dict exists $used [lindex $chain $index]])} {
    incr index -1
  }
  if {$index >= 0} {
    set tail [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $tail]]
  } else {
    lassign [[lindex $chain end] getLocation] x y
    set best ""
    set best_distance 0
    foreach {candidate root} $tail_candidates {
      if {$root ne $clock || [dict exists $used $candidate]} continue
      lassign [$candidate getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 935 "scan_stitch: no flop outside the clock gates can end a chain"
    }
    set tail $best
    lappend chain $tail
  }
  dict set used $tail 1
  lappend fixed $chain
}

# Remove each borrowed flop from the chain it came from
set chains {}
foreach chain $fixed {
  set kept {}
  set last [expr {[llength $chain] - 1}]
  set index 0
  foreach inst $chain {
    if {$index == $last || ![dict exists $used $inst]} {
      lappend kept $inst
    }
    incr index
  }
  lappend chains $kept
}

# Drop the tie-low cells that held the scan inputs
proc release_tie {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      lappend ties [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Return the net on a flop output, made if the output was unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains
# SDFHx1 has only QN, so every link inverts.
set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    release_tie $scan_input
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # Drive scan_out from the last flop in place of its tie-low cell
  set out_net [port_net "scan_out\[$index\]"]
  set loads {}
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
    set loads {}
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 933 "scan_stitch: scan_out\[$index\] is not tied off, so it cannot take a chain"
  }
  set bterms [$out_net getBTerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $previous
  }
  set tie [$driver getInst]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $out_net

  utl::info FLW 934 "scan_stitch: chain $index on [lindex $chain_clocks $index] has [llength $chain] flops"
  incr index
}

# Add the spare islands and fix the revision cells, off the chains
source [file join [file dirname [file normalize [info script]]] place_spares.tcl]
