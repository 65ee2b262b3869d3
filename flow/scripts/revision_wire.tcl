# Revision pairs: the wire of a revision bit

# Procedures shared by revision_split.tcl, which leaves each revision bit's
# wire on one tie after routing, and the metal-only ECO's patch reader, which
# moves that via to the other tie.
#
# A wire is decoded into a list of operations, edited and written back. The
# router writes paths, points (some with an extension), vias and patch
# rectangles; any other operation stops the run.

# Decode a wire into a list of operations
# The decoder's getRect has no Tcl binding, so a patch rectangle's four
# offsets are read from the wire's stored data: an opcode of 14 (in the low
# five bits) followed by three operands (11), in the decoder's order.
proc revision_decode {wire} {
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      set rect [list [$wire getData $i]]
      for {set j 1} {$j <= 3} {incr j} {
        if {([$wire getOpcode [expr {$i + $j}]] & 0x1f) != 11} {
          utl::error FLW 990 "revision_wire: a patch rectangle of [[$wire getNet] getName] is not stored as four values"
        }
        lappend rect [$wire getData [expr {$i + $j}]]
      }
      lappend rects $rect
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point_ext {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list tech_via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {[llength $rects] == 0} {
        utl::error FLW 990 "revision_wire: [[$wire getNet] getName] has more patch rectangles than stored"
      }
      lappend ops [list rect {*}[lindex $rects 0]]
      set rects [lrange $rects 1 end]
    } else {
      utl::error FLW 991 "revision_wire: wire opcode $op is not one the router writes"
    }
  }
  if {[llength $rects] != 0} {
    utl::error FLW 990 "revision_wire: [[$wire getNet] getName] has patch rectangles the decoder did not give"
  }
  return $ops
}

# Write a list of operations into a wire
proc revision_encode {wire ops} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    switch [lindex $op 0] {
      path { $encoder newPath [lindex $op 1] [lindex $op 2] }
      point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
      point_ext { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
      tech_via { $encoder addTechVia [lindex $op 1] }
      via { $encoder addVia [lindex $op 1] }
      rect { $encoder addRect {*}[lrange $op 1 4] }
    }
  }
  $encoder end
}

# Find the vias of V1 in a decoded wire
# Returns {index x y} for each via whose lower layer is M1, where index is
# the via's place in the list.
proc revision_v1_vias {ops} {
  set found {}
  set x 0
  set y 0
  set index 0
  foreach op $ops {
    switch [lindex $op 0] {
      point - point_ext { lassign [lrange $op 1 2] x y }
      tech_via {
        if {[[[lindex $op 1] getBottomLayer] getName] eq "M1"} {
          lappend found [list $index $x $y]
        }
      }
      via {
        if {[[[lindex $op 1] getBottomLayer] getName] eq "M1"} {
          lappend found [list $index $x $y]
        }
      }
    }
    incr index
  }
  return $found
}

proc revision_inside {box x y} {
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# Take one via of V1 out of a decoded wire
# via is an entry of revision_v1_vias. The via must end its path, so that the
# rest of the path stays as drawn; a path that holds nothing but the via's
# point goes with it.
proc revision_remove_via {ops via} {
  lassign $via index x y
  set next [lindex $ops [expr {$index + 1}]]
  if {$next ne "" && [lindex $next 0] ne "path"} {
    error "revision_wire: the via of V1 at ($x, $y) is inside a path"
  }
  set start $index
  if {[lindex [lindex $ops [expr {$index - 1}]] 0] in {point point_ext}
      && [lindex [lindex $ops [expr {$index - 2}]] 0] eq "path"} {
    set start [expr {$index - 2}]
  }
  return [lreplace $ops $start $index]
}

# Add a via of V1 to a decoded wire, as a path of its own from M1
proc revision_add_via {ops tech_via x y} {
  set m1 [$tech_via getBottomLayer]
  if {[$m1 getName] ne "M1"} {
    error "revision_wire: [$tech_via getName] does not start on M1"
  }
  lappend ops [list path $m1 ROUTED] [list point $x $y] [list tech_via $tech_via]
  return $ops
}

# Find the points of a decoded wire on M2 inside a box
proc revision_m2_points {ops box} {
  set found {}
  set layer ""
  foreach op $ops {
    switch [lindex $op 0] {
      path { set layer [[lindex $op 1] getName] }
      point - point_ext {
        lassign [lrange $op 1 2] x y
        if {$layer eq "M2" && [revision_inside $box $x $y]} {
          lappend found [list $x $y]
        }
      }
      tech_via - via {
        set via [lindex $op 1]
        set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
        if {$layer eq "M2" && [revision_inside $box $x $y]} {
          lappend found [list $x $y]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# The property that keeps the place of the via onto a pair's other tie
set ::revision_other_via_property revision_other_via

# The box of a via on one of its layers, relative to the via's point
proc revision_via_box {tech_via layer_name} {
  foreach box [$tech_via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "revision_wire: [$tech_via getName] has no box on $layer_name"
}

# Add a patch of M2 to a decoded wire, the size of a via's M2 box
# The wire keeps the via's M2 box at both places of a pair's via, so that
# moving the via leaves the M2 mask as it was.
proc revision_add_m2_patch {ops tech_via x y} {
  set m2 [[ord::get_db_tech] findLayer M2]
  lappend ops [list path $m2 ROUTED] [list point $x $y] [list rect {*}[revision_via_box $tech_via M2]]
  return $ops
}

# Tell whether a via's M1 box at (x, y) lies inside a pin's M1 shapes
# The box is tested point by point on the database grid, since a pin's
# shapes are several rectangles.
proc revision_m1_inside_pin {tech_via x y iterm} {
  lassign [revision_via_box $tech_via M1] x1 y1 x2 y2
  set rects {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    if {[$layer getName] eq "M1"} {
      lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  for {set px [expr {$x + $x1}]} {$px <= $x + $x2} {incr px} {
    for {set py [expr {$y + $y1}]} {$py <= $y + $y2} {incr py} {
      set inside 0
      foreach rect $rects {
        lassign $rect rx1 ry1 rx2 ry2
        if {$px >= $rx1 && $px <= $rx2 && $py >= $ry1 && $py <= $ry2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# Give a tie's own net the via's M1 box as its only wire
# The net that a pair's spare tie drives carries the M1 box of the via place
# on that tie, so that the M1 metal there stays when the via is taken out or
# moved there: a flip hands the box from one net to the other and the M1
# mask stays as it was. The box is drawn as a short M1 segment of the
# layer's width, whose ends reach the box's ends: extraction (odb's wire
# ordering) aborted on a net whose only wire was a patch rectangle.
proc revision_m1_segment {tech_via x y} {
  lassign [revision_via_box $tech_via M1] x1 y1 x2 y2
  set m1 [[ord::get_db_tech] findLayer M1]
  set width [$m1 getWidth]
  if {$x2 - $x1 != $width || $y2 - $y1 <= $width || $x1 != -$x2} {
    error "revision_wire: the M1 box of [$tech_via getName] is not a vertical M1 segment of the layer's width"
  }
  set half [expr {$width / 2}]
  return [list [list path $m1 ROUTED] [list point $x [expr {$y + $y1 + $half}]] [list point $x [expr {$y + $y2 - $half}]]]
}

proc revision_set_m1_patch {net tech_via x y} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  revision_encode $wire [revision_m1_segment $tech_via $x $y]
}

# Tell whether a net's wire is the M1 box of a via at (x, y) and nothing else
proc revision_has_m1_patch {net tech_via x y} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set ops [revision_decode [$net getWire]]
  set want [revision_m1_segment $tech_via $x $y]
  if {[llength $ops] != 3} {
    return 0
  }
  expr {[[lindex [lindex $ops 0] 1] getName] eq "M1" && [lrange $ops 1 2] eq [lrange $want 1 2]}
}
