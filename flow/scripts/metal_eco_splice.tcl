# Metal-only ECO: splice the new wiring into the patched database

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "metal_eco_splice: set $name"
  }
  return $default
}

proc say {message} {
  puts "metal_eco_splice: $message"
}

set patched_odb [setting ECO_PATCHED_ODB]
set wires_def [setting ECO_WIRES_DEF]
set result_odb [setting ECO_RESULT_ODB]

read_db $patched_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the changed nets' statements and the vias they may use
set input [open $wires_def r]
set text [read $input]
close $input
set statements [split [string map {";" "\x01"} $text] "\x01"]

# Find a via of the technology or the design, or make a design via from its rectangles
proc find_via {name definitions} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  if {![dict exists $definitions $name]} {
    error "metal_eco_splice: via $name is neither in the database nor defined"
  }
  set words [dict get $definitions $name]
  if {[lsearch -exact $words RECT] < 0} {
    error "metal_eco_splice: via $name is generated from a rule, which the splice does not build"
  }
  set via [odb::dbVia_create $::block $name]
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {[lindex $words $index] eq "RECT"} {
      lassign [lrange $words [expr {$index + 1}] [expr {$index + 9}]] layer - x1 y1 - - x2 y2
      odb::dbBox_create $via [$::tech findLayer $layer] $x1 $y1 $x2 $y2
    }
  }
  say "made design via $name"
  return [list block $via]
}

set definitions {}
set nets {}
set section ""
foreach statement $statements {
  set words [regexp -all -inline {\S+} $statement]
  if {[lrange $words 0 1] eq {END VIAS}} {
    set words [lrange $words 2 end]
  }
  if {[lindex $words 0] in {VIAS NETS}} {
    set section [lindex $words 0]
    continue
  }
  if {[lindex $words 0] ne "-"} continue
  if {$section eq "VIAS"} {
    dict set definitions [lindex $words 1] [lrange $words 2 end]
  } else {
    dict set nets [lindex $words 1] $words
  }
}
say "read [dict size $nets] changed nets from [file tail $wires_def]"

# Encode each net's wiring
# The wiring is written back as the router wrote it, point by point, so
# that the DEF of the result repeats the router's statement exactly.
dict for {name words} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco_splice: net $name is not in [file tail $patched_odb]"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal_eco_splice: net $name still has wires"
  }
  if {[lsearch -exact $words NONDEFAULTRULE] >= 0} {
    error "metal_eco_splice: net $name has a non-default rule, which the splice does not carry"
  }
  set start [lsearch -exact $words ROUTED]
  if {$start < 0} {
    say "net $name has no wiring"
    continue
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x ""
  set y ""
  set index $start
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word in {ROUTED NEW}} {
      set layer [$tech findLayer [lindex $words [incr index]]]
      $encoder newPath $layer ROUTED
      incr index
    } elseif {$word eq "("} {
      set close [lsearch -exact -start $index $words ")"]
      lassign [lrange $words [expr {$index + 1}] [expr {$close - 1}]] point_x point_y extension
      if {$point_x ne "*"} {
        set x $point_x
      }
      if {$point_y ne "*"} {
        set y $point_y
      }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set index [expr {$close + 1}]
    } elseif {$word eq "RECT"} {
      lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 7
    } elseif {$word eq "+"} {
      break
    } else {
      lassign [find_via $word $definitions] kind via
      if {$kind eq "tech"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
      incr index
    }
  }
  $encoder end
  say "spliced $name"
}

write_db $result_odb
say "wrote [file tail $result_odb]"
