# Metal-only ECO: connection patch

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "metal_eco_patch: set $name"
  }
  return $default
}

proc say {message} {
  puts "metal_eco_patch: $message"
}

set base_odb [setting ECO_BASE_ODB]
set patch_file [setting ECO_PATCH]
set check_only [setting ECO_CHECK_ONLY 0]
foreach path [list $base_odb $patch_file] {
  if {![file exists $path]} {
    error "metal_eco_patch: $path does not exist"
  }
}

source [file join [file dirname [file normalize [info script]]] revision_wire.tcl]

read_db $base_odb
set block [ord::get_db_block]
say "read [file tail $base_odb]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Find an instance or net by its database name
# Flattening escapes the brackets of hierarchical names, so a name written as
# in the RTL is tried with its brackets escaped too.
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# Read the patch
# Each line is one of
#   net NAME                 a new net
#   connect INST PIN NET     the pin joins the net
#   disconnect INST PIN      the pin leaves its net
#   flip PAIR                the revision pair's bit moves to its other tie
#   reroute NET              the net keeps its pins and is routed again
# and # starts a comment.
set steps {}
set input [open $patch_file r]
set number 0
while {[gets $input line] >= 0} {
  incr number
  set text [string trim [regsub {#.*$} $line ""]]
  if {$text ne ""} {
    lappend steps [list $number $text [regexp -all -inline {\S+} $text]]
  }
}
close $input
say "read [file tail $patch_file]: [llength $steps] changes"

# Check every line against the database before anything changes
# The pins' nets are followed line by line, so that a connect must come after
# the disconnect that frees its pin.
set errors {}
set refused_lines {}
proc refuse {number text reason} {
  lappend ::errors "[file tail $::patch_file] line $number: $reason: $text"
  lappend ::refused_lines $number
}

proc find_pin {inst_name pin_name number text} {
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    refuse $number $text "no instance $inst_name"
    return NULL
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse $number $text "[[$inst getMaster] getName] has no pin $pin_name"
    return NULL
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    refuse $number $text "$pin_name is a supply pin"
    return NULL
  }
  return $iterm
}

# Plan the flip of a revision pair
# PAIR is the pair's cell, for example u_ring_node.g_revision[0].u_revision_cell.
# The bit's net reaches both ties on M2 and the driving tie through one via
# of V1; the release kept the place of the via onto the other tie on the net
# (revision_split.tcl). A flip moves that via, swaps the two ties' nets and
# changes no other shape. Returns the plan, or an error naming what is
# missing.
proc flip_plan {pair} {
  set high [find_named Inst $pair.u_high]
  set low [find_named Inst $pair.u_low]
  set bit_net [find_named Net $pair.value]
  if {$high eq "NULL" || $low eq "NULL" || $bit_net eq "NULL"} {
    return -code error "no revision pair $pair (cells u_high and u_low, net value)"
  }
  if {[$bit_net getWire] eq "NULL"} {
    return -code error "[$bit_net getName] has no wire"
  }
  set driving {}
  set other {}
  foreach iterm [list [$high findITerm H] [$low findITerm L]] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$bit_net getName]} {
      lappend driving $iterm
    } else {
      lappend other $iterm
    }
  }
  if {[llength $driving] != 1} {
    return -code error "[llength $driving] ties of $pair drive its bit, expected 1"
  }
  set driving [lindex $driving 0]
  set other [lindex $other 0]
  set other_net [$other getNet]
  if {$other_net eq "NULL" || [llength [$other_net getITerms]] != 1} {
    return -code error "the other tie of $pair does not drive a net of its own"
  }
  set property [odb::dbStringProperty_find $bit_net $::revision_other_via_property]
  if {$property eq "NULL"} {
    return -code error "[$bit_net getName] has no $::revision_other_via_property property; the release did not prepare the flip"
  }
  lassign [$property getValue] new_x new_y via_name
  set tech_via [[ord::get_db_tech] findVia $via_name]
  if {$tech_via eq "NULL"} {
    return -code error "the prepared via $via_name of $pair is not in the technology"
  }
  set ops [revision_decode [$bit_net getWire]]
  if {[list $new_x $new_y] ni [revision_m2_points $ops [$other getBBox]]} {
    return -code error "the wire of $pair does not reach ($new_x, $new_y) on M2 over its other tie"
  }
  set on_driving {}
  foreach via [revision_v1_vias $ops] {
    lassign $via index x y
    if {[revision_inside [$other getBBox] $x $y]} {
      return -code error "the wire of $pair has a via onto its other tie already"
    }
    if {[revision_inside [$driving getBBox] $x $y]} {
      lappend on_driving $via
    }
  }
  if {[llength $on_driving] != 1} {
    return -code error "the wire of $pair has [llength $on_driving] vias onto its driving tie, expected 1"
  }
  if {![revision_has_m1_patch $other_net $tech_via $new_x $new_y]} {
    return -code error "the other tie's net of $pair does not hold the via's M1 box at ($new_x, $new_y)"
  }
  return [dict create bit_net $bit_net driving $driving other $other other_net $other_net \
    ops $ops old_via [lindex $on_driving 0] tech_via $tech_via new_x $new_x new_y $new_y]
}

set pin_nets {}
set new_nets {}
set arguments {net 2 connect 4 disconnect 3 flip 2 reroute 2}
foreach step $steps {
  lassign $step number text words
  set command [lindex $words 0]
  if {![dict exists $arguments $command]} {
    refuse $number $text "unknown command $command"
    continue
  }
  if {[llength $words] != [dict get $arguments $command]} {
    refuse $number $text "$command takes [expr {[dict get $arguments $command] - 1}] names"
    continue
  }
  switch $command {
    flip {
      if {[catch {flip_plan [lindex $words 1]} plan]} {
        refuse $number $text $plan
        continue
      }
      set driving [dict get $plan driving]
      set other [dict get $plan other]
      if {[dict exists $pin_nets $driving] || [dict exists $pin_nets $other]} {
        refuse $number $text "a line before it changes a tie of the pair"
        continue
      }
      dict set pin_nets $driving [[dict get $plan other_net] getName]
      dict set pin_nets $other [[dict get $plan bit_net] getName]
    }
    net {
      set name [lindex $words 1]
      if {[find_named Net $name] ne "NULL" || $name in $new_nets} {
        refuse $number $text "net $name exists already"
      } else {
        lappend new_nets $name
      }
    }
    connect {
      lassign $words - inst_name pin_name net_name
      set iterm [find_pin $inst_name $pin_name $number $text]
      set net [find_named Net $net_name]
      if {$net eq "NULL" && $net_name ni $new_nets} {
        refuse $number $text "no net $net_name"
      } elseif {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        refuse $number $text "$net_name is a supply or special net"
      }
      if {$iterm eq "NULL"} continue
      set current [expr {[dict exists $pin_nets $iterm] ? [dict get $pin_nets $iterm] : [$iterm getNet]}]
      if {$current ne "NULL" && $current ne ""} {
        set current_name [expr {[string match _*_p_odb__dbNet $current] ? [$current getName] : $current}]
        refuse $number $text "$inst_name/$pin_name is on $current_name; disconnect it first"
      } else {
        dict set pin_nets $iterm $net_name
      }
    }
    reroute {
      set name [lindex $words 1]
      set net [find_named Net $name]
      if {$net eq "NULL"} {
        refuse $number $text "no net $name"
      } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        refuse $number $text "$name is a supply or special net"
      } elseif {[$net getWire] eq "NULL"} {
        refuse $number $text "$name has no wire to route again"
      }
    }
    disconnect {
      lassign $words - inst_name pin_name
      set iterm [find_pin $inst_name $pin_name $number $text]
      if {$iterm eq "NULL"} continue
      set current [expr {[dict exists $pin_nets $iterm] ? [dict get $pin_nets $iterm] : [$iterm getNet]}]
      if {$current eq "NULL" || $current eq ""} {
        refuse $number $text "$inst_name/$pin_name is on no net"
      } else {
        dict set pin_nets $iterm ""
      }
    }
  }
}
if {[llength $errors] > 0} {
  foreach message $errors {
    puts "metal_eco_patch: ERROR: $message"
  }
  say "FAIL: [llength [lsort -unique $refused_lines]] of [llength $steps] lines refused, the database is left as it was"
  exit 1
}
say "every instance, pin and net of the patch exists"
if {$check_only} {
  say "PASS: patch checked, nothing written"
  exit 0
}

# Apply the changes
# Spare gates and ties are dont_touch, which odb enforces on connect, so the
# flag is lifted around each change and set again.
set out_dir [setting ECO_OUT]
file mkdir $out_dir
set changed_nets {}
set changed_insts {}
set flipped_nets {}

proc with_touch {objects body} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $body
  foreach object $held {
    $object setDoNotTouch 1
  }
}

foreach step $steps {
  lassign $step number text words
  switch [lindex $words 0] {
    flip {
      set pair [lindex $words 1]
      set plan [flip_plan $pair]
      dict with plan {}
      # Move the via
      lassign $old_via - old_x old_y
      set old_tech_via [lindex [lindex $ops [lindex $old_via 0]] 1]
      set moved [revision_add_via [revision_remove_via $ops $old_via] $tech_via $new_x $new_y]
      revision_encode [$bit_net getWire] $moved
      set on_other 0
      set on_driving 0
      foreach via [revision_v1_vias [revision_decode [$bit_net getWire]]] {
        lassign $via - x y
        incr on_other [revision_inside [$other getBBox] $x $y]
        incr on_driving [revision_inside [$driving getBBox] $x $y]
      }
      if {$on_other != 1 || $on_driving != 0} {
        error "metal_eco_patch: flip $pair left $on_driving vias on the old tie and $on_other on the new one"
      }
      [odb::dbStringProperty_find $bit_net $::revision_other_via_property] setValue "$old_x $old_y [$old_tech_via getName]"
      # Swap the ties' nets
      set old_inst [$driving getInst]
      set new_inst [$other getInst]
      with_touch [list $old_inst $new_inst $bit_net $other_net] {
        $driving disconnect
        $other disconnect
        $other connect $bit_net
        $driving connect $other_net
      }
      # The old via's M1 box stays, as the wire of the net the old tie now drives
      revision_set_m1_patch $other_net $old_tech_via $old_x $old_y
      lappend flipped_nets $bit_net $other_net
      # The bit's wire keeps the via's M2 box at both places and the tie
      # nets hand over its M1 box (revision_split.tcl), so only V1 changes.
      say [format "flip %s: via of V1 moved from (%d, %d) on %s to (%d, %d) on %s; its M1 box at the old place goes to %s" \
        $pair $old_x $old_y [$old_inst getName] $new_x $new_y [$new_inst getName] [$other_net getName]]
    }
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      $net setSigType SIGNAL
      lappend changed_nets $net
    }
    connect {
      lassign $words - inst_name pin_name net_name
      set inst [find_named Inst $inst_name]
      set net [find_named Net $net_name]
      with_touch [list $inst $net] {
        [$inst findITerm $pin_name] connect $net
      }
      lappend changed_nets $net
      lappend changed_insts $inst
    }
    reroute {
      lappend changed_nets [find_named Net [lindex $words 1]]
    }
    disconnect {
      lassign $words - inst_name pin_name
      set inst [find_named Inst $inst_name]
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      with_touch [list $inst $net] {
        $iterm disconnect
      }
      lappend changed_nets $net
      lappend changed_insts $inst
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
set changed_insts [lsort -unique $changed_insts]
foreach net $flipped_nets {
  if {$net in $changed_nets} {
    error "metal_eco_patch: [$net getName] is flipped and rewired by other lines; a flip must be the only change of its pair"
  }
}

# Release the nets that block a changed pin
# The release routed other nets over the open outputs of spare gates. A net
# that the router found in the way of a changed pin is listed in
# ECO_RELEASE and routed again with the changed nets.
set released {}
set release_file [setting ECO_RELEASE none]
if {[file exists $release_file]} {
  set input [open $release_file r]
  foreach name [split [string trim [read $input]] "\n"] {
    set net [find_named Net $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "metal_eco_patch: cannot release $name"
    }
    if {$net ni $changed_nets} {
      lappend changed_nets $net
      lappend released $net
    }
  }
  close $input
}

# Remove the wiring of every changed net
# A wire left on a pin that changed nets would short it, so each changed net
# is routed again as a whole.
set names {}
set wires 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  $net clearGuides
  lappend names [$net getName]
  say [format "changed net %s: %d pins" [$net getName] [llength [$net getITerms]]]
}
say "[llength $changed_nets] nets changed ([llength $released] released), $wires of them lost their wires, [llength $changed_insts] instances reconnected"

set output [open $out_dir/changed_nets.txt w]
puts $output [join [lsort $names] "\n"]
close $output
# The flipped pairs' nets keep their wires (one via moved) and are not routed
set output [open $out_dir/flipped_nets.txt w]
puts -nonewline $output [join [lmap net $flipped_nets {$net getName}] "\n"]
if {[llength $flipped_nets] > 0} {
  puts $output ""
}
close $output
say "[expr {[llength $flipped_nets] / 2}] revision pairs flipped by a via of V1"
set output [open $out_dir/changed_instances.txt w]
foreach inst $changed_insts {
  puts $output "[$inst getName] [[$inst getMaster] getName]"
}
close $output

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
say "wrote patched.odb, patched.def, changed_nets.txt, flipped_nets.txt and changed_instances.txt"
