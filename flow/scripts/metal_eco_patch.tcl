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

set pin_nets {}
set new_nets {}
set arguments {net 2 connect 4 disconnect 3}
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
set output [open $out_dir/changed_instances.txt w]
foreach inst $changed_insts {
  puts $output "[$inst getName] [[$inst getMaster] getName]"
}
close $output

write_db $out_dir/patched.odb
write_def $out_dir/patched.def
say "wrote patched.odb, patched.def, changed_nets.txt and changed_instances.txt"
