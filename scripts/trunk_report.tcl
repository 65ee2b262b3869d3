# Clock trunk report

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_odb [setting TRUNK_ODB [file join $root build pulse_sequencer cts.odb]]
set corner [setting TRUNK_CORNER ""]
set spef [setting TRUNK_SPEF ""]
set parasitics [setting TRUNK_PARASITICS placement]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set max_insertion 350.0
set max_skew 80.0
set min_gated_share 70.0

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "trunk_report: PASS  $name: $detail"
  } else {
    puts "trunk_report: FAIL  $name: $detail"
    incr ::failures
  }
}

proc give_up {message} {
  puts "trunk_report: FAIL  $message"
  exit 1
}

# Read one corner
set tags [dict create slow SS fast FF]
if {![dict exists $tags $corner]} {
  give_up "set TRUNK_CORNER to slow or fast, one corner a session"
}
set lib_dir [file join $flow_home platforms asap7 lib NLDM]
set tag [dict get $tags $corner]
set libs {}
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    set lib $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_$release
    if {![file exists $lib]} {
      give_up "no library $lib"
    }
    lappend libs $lib
  }
}
puts "trunk_report: reading the $corner corner ($tag) and [file tail $design_odb]"
foreach lib $libs {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
if {![file exists $design_odb]} {
  give_up "no database at $design_odb"
}
read_db $design_odb

# Estimate the wires, clock wires on M5 as the flow does
source [file join $flow_home platforms asap7 setRC.tcl]
set_wire_rc -clock -layer M5
if {$spef ne ""} {
  read_spef $spef
} elseif {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  give_up "set TRUNK_PARASITICS to placement or global_routing"
}

# Read the constraints against the tree
set ::clock_tree_built 1
read_sdc [file join $root flow constraints flow.sdc]

set block [ord::get_db_block]

# Name the region of a core gate
proc gate_region {name} {
  if {[regexp {u_fetch_gate} $name]} {
    return fetch
  }
  if {[regexp {u_config_gate} $name]} {
    return config
  }
  if {[regexp {g_bank_gate\\?\[(\d+)\\?\]} $name -> index]} {
    return bank$index
  }
  if {[regexp {g_engine_gate\\?\[(\d+)\\?\]} $name -> index]} {
    return engine$index
  }
  return ""
}

# Name the branch of a stream buffer's write gate
proc write_branch {name} {
  if {[regexp {g_buffer\\?\[(\d+)\\?\]\.u_write_gate} $name -> index]} {
    return write$index
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Tell the tree builder's buffers and dummy loads from the trunk's
proc tree_cell {inst} {
  return [regexp {^clk(buf|load)} [$inst getName]]
}

# Tell a spare flop's clock pin by its name
proc spare_sink {pin} {
  return [regexp {^spare_[0-9]+_flop_[0-9]+/} $pin]
}

# Walk a clock network from its port
# Each sink is kept with its branch, whether it is a macro pin, and the
# number of buffers and inverters between it and its gate or the root.
proc walk_clock {clock namer} {
  set port [[ord::get_db_block] findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "$clock is not a connected port"
  }
  set sinks {}
  set gates {}
  set queue [list [list [$port getNet] ungated 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net region depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        set gate_region [$namer [$inst getName]]
        if {$gate_region eq ""} {
          give_up "[$inst getName] gates $clock but belongs to no branch of it"
        }
        if {[dict exists $gates $gate_region]} {
          give_up "[$inst getName] and [dict get $gates $gate_region] both gate $gate_region"
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} {
          give_up "gate [$inst getName] drives nothing"
        }
        dict set gates $gate_region [$inst getName]
        lappend queue [list $output $gate_region 0]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output $region [expr {$depth + 1}]]
        }
      } elseif {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
        lappend sinks [list "[$inst getName]/$pin" $region $depth [$master isBlock]]
      }
    }
  }
  return [list $sinks $gates]
}

# Walk both gated clocks
lassign [walk_clock core_clk gate_region] sinks gates
lassign [walk_clock lnk_clk write_branch] lnk_sinks write_gates
puts "trunk_report: core_clk reaches [llength $sinks] sinks through [dict size $gates] gates,\
  lnk_clk [llength $lnk_sinks] sinks through [dict size $write_gates] write gates"

# Count the spare flops among the sinks
# They are timed and shared out as every other flop of their branch.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]} {
    incr spare_flops
  }
}
foreach clock {core_clk lnk_clk} clock_sinks [list $sinks $lnk_sinks] {
  set counts {}
  foreach sink $clock_sinks {
    lassign $sink name region
    if {[spare_sink $name]} {
      dict incr counts $region
    }
  }
  set spare_count($clock) [tcl::mathop::+ 0 {*}[dict values $counts]]
  set by_region [lmap region [lsort -dictionary [dict keys $counts]] {string cat "$region [dict get $counts $region]"}]
  puts "trunk_report: $spare_count($clock) spare flops on $clock[expr {[llength $by_region] ? " ([join $by_region {, }])" : ""}]"
}
puts "trunk_report: $spare_flops spare flops in the database,\
  [expr {$spare_flops - $spare_count(core_clk) - $spare_count(lnk_clk)}] of them on neither core_clk nor lnk_clk"

# Count the gated share on the netlist
set flops 0
set gated_flops 0
set gated_spares 0
set shallow 0
foreach sink $sinks {
  lassign $sink name region depth macro
  if {$depth == 0} {
    incr shallow
  }
  if {$macro} continue
  incr flops
  if {$region ne "ungated"} {
    incr gated_flops
    incr gated_spares [spare_sink $name]
  }
}
if {$flops == 0} {
  give_up "no register hangs on core_clk"
}
if {$shallow > 0} {
  give_up "$shallow of [llength $sinks] core_clk sinks hang straight on a gate or the port: no clock tree is built"
}
if {[$block findInst clock_trunk_root] eq "NULL"} {
  give_up "the database has no trunk root clock_trunk_root"
}

# Check the lnk_clk tree in the same way
if {![llength $lnk_sinks]} {
  give_up "no register or macro clock pin hangs on lnk_clk"
}
set shallow [llength [lsearch -all -index 2 -exact $lnk_sinks 0]]
if {$shallow > 0} {
  give_up "$shallow of [llength $lnk_sinks] lnk_clk sinks hang straight on a write gate or the port: no clock tree is built"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find where a branch ends
# A branch follows single-load buffers from its start to its local tree.
proc branch_end {start_pin} {
  set iterm $start_pin
  while {1} {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![is_buffer $inst] || [tree_cell $inst] || [[$inst findITerm Y] getNet] eq "NULL"} break
    set iterm [$inst findITerm Y]
  }
  return [pin_name $iterm]
}

# Find the core branches
set branches {}
dict for {region gate} $gates {
  set start [[$block findInst $gate] findITerm GCLK]
  dict set branches $region [list [pin_name $start] [branch_end $start]]
}
set ungated_buffer [$block findInst clock_trunk_ungated]
if {$ungated_buffer eq "NULL"} {
  give_up "the database has no ungated branch start clock_trunk_ungated"
}
set start [$ungated_buffer findITerm Y]
dict set branches ungated [list [pin_name $start] [branch_end $start]]

# Find the lnk_clk branches
# The ungated branch starts at the one buffer beside the write gates that the
# tree builder did not make. Without write gates it has no start to show.
set lnk_branches {}
set lnk_ungated {}
dict for {branch gate} $write_gates {
  set start [[$block findInst $gate] findITerm GCLK]
  dict set lnk_branches $branch [list [pin_name $start] [branch_end $start]]
  foreach iterm [[[[$block findInst $gate] findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && ![tree_cell $inst]} {
      dict set lnk_ungated [$inst getName] [$inst findITerm Y]
    }
  }
}
if {[dict size $lnk_ungated] == 1} {
  set start [lindex [dict values $lnk_ungated] 0]
  dict set lnk_branches ungated [list [pin_name $start] [branch_end $start]]
} elseif {[dict size $write_gates]} {
  puts "trunk_report: INFO  [dict size $lnk_ungated] trunk buffers beside the write gates, so the ungated lnk_clk branch shows no start"
}

# Read a late clock arrival
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "$pin has no clock arrival at $::corner"
  }
  return $value
}

# Print the arrivals of one clock by branch
# Returns the earliest and latest arrival over all its sinks.
proc print_branches {title label sinks branches} {
  set latencies {}
  set macros {}
  set all {}
  foreach sink $sinks {
    lassign $sink name region depth macro
    set value [arrival $name]
    dict lappend latencies $region $value
    dict incr macros $region $macro
    lappend all $value
  }
  puts ""
  puts $title
  puts [format "%-10s %7s %7s %8s %8s %8s %8s %8s %8s" $label sinks macros gate branch min max mean skew]
  foreach region [lsort -dictionary [dict keys $latencies]] {
    set values [dict get $latencies $region]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set gate_out -
    set branch_end -
    if {[dict exists $branches $region]} {
      lassign [dict get $branches $region] from to
      set gate_out [format %.1f [arrival $from]]
      set branch_end [format %.1f [arrival $to]]
    }
    puts [format "%-10s %7d %7d %8s %8s %8.1f %8.1f %8.1f %8.1f" $region [llength $values] [dict get $macros $region] \
      $gate_out $branch_end $low $high $mean [expr {$high - $low}]]
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  puts [format "%-10s %7d %7d %8s %8s %8.1f %8.1f %8.1f %8.1f" all [llength $all] \
    [tcl::mathop::+ {*}[dict values $macros]] - - $low $high $mean [expr {$high - $low}]]
  return [list $low $high]
}

# Print each gate's enable slack at its own clock arrival
# Returns the worst slack, or an empty string without gates.
proc print_enables {clock label gates} {
  puts ""
  puts [format "%-8s %-42s %10s %12s" $label gate clock(ps) "enable slack"]
  if {![dict size $gates]} {
    puts "no clock gate on $clock"
    return ""
  }
  set slacks {}
  foreach region [lsort -dictionary [dict keys $gates]] {
    set gate [dict get $gates $region]
    set gate_clock [arrival $gate/CLK]
    set slack [get_property [get_pins $gate/ENA] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      give_up "$gate/ENA has no setup check at $::corner"
    }
    lappend slacks $slack
    puts [format "%-8s %-42s %10.1f %12.1f" $region $gate $gate_clock $slack]
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Measure the core clock
lassign [print_branches [format "Core clock insertion at %s, from the core_clk port (ps)" $corner] \
  region $sinks $branches] low high
set worst_enable [print_enables core_clk region $gates]
if {$worst_enable eq ""} {
  give_up "no regional gate hangs on core_clk"
}

# Measure lnk_clk
lassign [print_branches [format "lnk_clk insertion at %s, from the lnk_clk port (ps)" $corner] \
  branch $lnk_sinks $lnk_branches] lnk_low lnk_high
set worst_write_enable [print_enables lnk_clk branch $write_gates]
puts ""

# Count the gates that the targets expect
# By default the core has one gate for fetch, four for the banks, one for the
# configuration registers and one for each envelope library, and every
# stream buffer macro has a write gate on lnk_clk. A database of an older
# design fails these targets unless TRUNK_CORE_GATES and TRUNK_WRITE_GATES
# are set to its counts.
set planned_core_gates 6
set stream_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    incr planned_core_gates
  }
  if {$master eq "fakeregfile_128x64"} {
    incr stream_buffers
  }
}
set core_gates [setting TRUNK_CORE_GATES $planned_core_gates]
set expected_write_gates [setting TRUNK_WRITE_GATES $stream_buffers]
foreach count [list $core_gates $expected_write_gates] {
  if {![string is integer -strict $count] || $count < 0} {
    give_up "gate count '$count' is not a whole number"
  }
}

# Judge the targets
set share [expr {100.0 * $gated_flops / $flops}]
verdict "insertion at $corner" [expr {$high <= $max_insertion}] \
  [format "largest %.1f ps, limit %.0f ps" $high $max_insertion]
verdict "skew at $corner" [expr {$high - $low <= $max_skew}] \
  [format "%.1f ps over %d flops and macro clock pins (%d spare flops), limit %.0f ps" [expr {$high - $low}] [llength $sinks] \
    $spare_count(core_clk) $max_skew]
verdict "gated share" [expr {$share >= $min_gated_share}] \
  [format "%d of %d core_clk flops behind a regional gate (%.1f %%, %d of %d spare flops gated), limit %.0f %%" \
    $gated_flops $flops $share $gated_spares $spare_count(core_clk) $min_gated_share]
verdict "gate enables at $corner" [expr {[dict size $gates] == $core_gates && $worst_enable >= 0}] \
  [format "%d gates of %d expected, worst enable slack %.1f ps" [dict size $gates] $core_gates $worst_enable]
puts [format "trunk_report: INFO  lnk_clk at %s: largest %.1f ps, skew %.1f ps over %d flops and macro clock pins, no target" \
  $corner $lnk_high [expr {$lnk_high - $lnk_low}] [llength $lnk_sinks]]
if {[dict size $write_gates] == 0} {
  verdict "write gate enables at $corner" [expr {$expected_write_gates == 0}] \
    "no write gate on lnk_clk, $expected_write_gates expected (TRUNK_WRITE_GATES)"
} else {
  verdict "write gate enables at $corner" [expr {[dict size $write_gates] == $expected_write_gates && $worst_write_enable >= 0}] \
    [format "%d write gates of %d expected, worst enable slack %.1f ps" [dict size $write_gates] $expected_write_gates $worst_write_enable]
}

if {$failures > 0} {
  puts "trunk_report: $failures targets missed at $corner"
  exit 1
}
puts "trunk_report: every target met at $corner"
