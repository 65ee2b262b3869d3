# Clock trunks

# ORFS sources this hook inside a procedure, so what the procedures below
# share is declared global.
global block core row_height repeater_master repeater_step
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.270 * $dbu)}]

# Use SLVT clock buffers
# With LVT buffers the latest register was clocked 418 ps after the port at
# SS, over the 350 ps budget.
set root_master [$db findMaster BUFx24_ASAP7_75t_SL]
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set repeater_step [expr {round(100.0 * $dbu)}]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, against 19 on M5, where the
# trees are routed.
set_wire_rc -clock -layer M5

proc trunk_info {message} {
  utl::info FLW 951 "clock_trunk: $message"
}

proc um {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Name the region of a gate
proc gate_region {name} {
  if {[regexp {u_fetch_gate} $name]} {
    return fetch
  }
  if {[regexp {g_bank_gate\\?\[(\d+)\\?\]} $name -> index]} {
    return bank$index
  }
  if {[regexp {g_engine_gate\\?\[(\d+)\\?\]} $name -> index]} {
    return engine$index
  }
  if {[regexp {u_config_gate} $name]} {
    return config
  }
  return ""
}

# Return the register behind an enable and the cells between them
# A chain passes buffers and inverters. The configuration gate ORs its reset
# in after the register, so a chain may also pass a logic gate, and then it
# must end at a gate's enable register.
proc enable_chain {net {depth 0} {through_logic 0}} {
  if {$depth >= 4} {
    return {}
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    return [expr {!$through_logic || [string match *enable_q* [$driver getName]] ? [list $driver] : {}}]
  }
  if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set chain [enable_chain [[$driver findITerm A] getNet] [expr {$depth + 1}] $through_logic]
    return [expr {[llength $chain] ? [concat $chain [list $driver]] : {}}]
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set chain [enable_chain [$iterm getNet] [expr {$depth + 1}] 1]
    if {[llength $chain]} {
      return [concat $chain [list $driver]]
    }
  }
  return {}
}

# Return the mean location of some pins
proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Place an instance on the nearest row
proc place_at {inst x y} {
  global core row_height
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find the core clock port
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 952 "clock_trunk: core_clk is not a connected port"
}
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
trunk_info "core_clk enters at ([um $port_x], [um $port_y]) um"

# Find the regional gates and their enable registers
set gates {}
set ungated_loads {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set region [gate_region [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]] && $region ne ""} {
    dict set gates $region $inst
  } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend ungated_loads $iterm
  }
}
if {[dict size $gates] == 0} {
  utl::error FLW 953 "clock_trunk: no regional clock gate hangs on core_clk"
}
set enables {}
dict for {region gate} $gates {
  set enable_net [[$gate findITerm ENA] getNet]
  set chain [enable_chain $enable_net]
  dict set enables $region $chain
  trunk_info "gate $region is [$gate getName], enable [expr {[llength $chain] ? [[lindex $chain 0] getName] : {none}}]"
}

# Take the macro clock pins off the trees
# The tree builder gives macros a tree of their own, clocked well before the
# registers around them, so their pins are hung on the register trees after
# the tree is built.
set ::clock_trunk_macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    lappend ::clock_trunk_macro_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}

# Gather each region's loads
set region_loads {}
dict for {region gate} $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {$iterm ne [$gate findITerm GCLK]} {
      lappend loads $iterm
    }
  }
  dict set region_loads $region $loads
}
dict set region_loads ungated $ungated_loads

# Place the root buffer at the port
# Trunk nets take a prefix of their own, because a Verilog netlist cannot
# hold a net and an instance of one name.
set root_x [expr {[$core xMin] + round(1.0 * $dbu)}]
set root [odb::dbInst_create $block $root_master clock_trunk_root]
[$root findITerm A] connect $port_net
set root_net [odb::dbNet_create $block clock_trunk_net_root]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net
place_at $root $root_x $port_y
trunk_info "root [$root_master getName] at ([um $root_x], [um $port_y]) um"

# Stack the gates and enable registers beside the root
# Inverters between a register and its gate move with them, or the enable
# would cross the core twice.
set cluster_x [expr {$root_x + [$root_master getWidth] + round(1.0 * $dbu)}]
set enable_x [expr {$cluster_x + round(2.0 * $dbu)}]
set slot 0
dict for {region gate} $gates {
  set offset [expr {(($slot + 1) / 2) * ($slot % 2 ? 1 : -1)}]
  set y [expr {$port_y + $offset * $row_height}]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $root_net
  place_at $gate $cluster_x $y
  set x $enable_x
  foreach inst [dict get $enables $region] {
    place_at $inst $x $y
    set x [expr {$x + [[$inst getMaster] getWidth] + round(0.5 * $dbu)}]
  }
  incr slot
}

# Aim each branch at the middle of its loads
set targets {}
dict for {region loads} $region_loads {
  dict set targets $region [centroid $loads]
}

# Build a branch along an L from its source to the middle of its loads
# The first repeater stands at the source, since an ICGx2 is too weak to
# drive a branch. Branches differ in depth here; post_cts.tcl balances them.
proc build_branch {region source output_pin local_net target} {
  global block repeater_master repeater_step
  lassign $target target_x target_y
  lassign [$source getLocation] from_x from_y
  set length_x [expr {$target_x - $from_x}]
  set length_y [expr {$target_y - $from_y}]
  set length [expr {abs($length_x) + abs($length_y)}]
  set repeaters [expr {1 + max(1, int(ceil(double($length) / $repeater_step)))}]
  set net [odb::dbNet_create $block clock_trunk_net_${region}_0]
  $net setSigType CLOCK
  [$source findITerm $output_pin] connect $net
  set nets [list $net]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set along [expr {double($index - 1) / ($repeaters - 1) * $length}]
    if {$along <= abs($length_x)} {
      set x [expr {$from_x + round($along * ($length_x < 0 ? -1 : 1))}]
      set y $from_y
    } else {
      set x $target_x
      set y [expr {$from_y + round(($along - abs($length_x)) * ($length_y < 0 ? -1 : 1))}]
    }
    set inst [odb::dbInst_create $block $repeater_master clock_trunk_${region}_$index]
    [$inst findITerm A] connect $net
    if {$index < $repeaters} {
      set net [odb::dbNet_create $block clock_trunk_net_${region}_$index]
      $net setSigType CLOCK
      lappend nets $net
    } else {
      set net $local_net
    }
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
  }
  trunk_info "branch $region: [llength [$local_net getITerms]] loads at ([um $target_x], [um $target_y]) um, [um $length] um from [$source getName], $repeaters repeaters"
  return [list [list [$inst getName] [$local_net getName]] $nets]
}

# Build the core branches
set ::clock_trunk_local_nets {}
set ::clock_trunk_branches {}
set trunk_nets [list $root_net]
dict for {region loads} $region_loads {
  if {$region eq "ungated"} {
    set source [odb::dbInst_create $block $root_master clock_trunk_ungated]
    [$source findITerm A] connect $root_net
    place_at $source $cluster_x [expr {$port_y - 5 * $row_height}]
    set local_net [odb::dbNet_create $block clock_trunk_ungated_local]
    $local_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $local_net
    }
    set output_pin Y
  } else {
    set source [dict get $gates $region]
    set local_net [[$source findITerm GCLK] getNet]
    [$source findITerm GCLK] disconnect
    set output_pin GCLK
  }
  lassign [build_branch $region $source $output_pin $local_net [dict get $targets $region]] branch nets
  lappend ::clock_trunk_local_nets [$local_net getName]
  dict set ::clock_trunk_branches $region $branch
  lappend trunk_nets {*}$nets
}

# Find the link clock port and the buffers' write gates
set lnk_port [$block findBTerm lnk_clk]
if {$lnk_port eq "NULL" || [$lnk_port getNet] eq "NULL"} {
  utl::error FLW 954 "clock_trunk: lnk_clk is not a connected port"
}
set lnk_net [$lnk_port getNet]
set lnk_box [$lnk_port getBBox]
set lnk_y [expr {([$lnk_box yMin] + [$lnk_box yMax]) / 2}]
set write_gates {}
set lnk_ungated_loads {}
foreach iterm [$lnk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {g_buffer\\?\[(\d+)\\?\]\.u_write_gate} [$inst getName] -> index]} {
    dict set write_gates write$index $inst
  } elseif {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend lnk_ungated_loads $iterm
  }
}
trunk_info "lnk_clk enters at ([um [expr {([$lnk_box xMin] + [$lnk_box xMax]) / 2}]], [um $lnk_y]) um, [dict size $write_gates] write gates, [llength $lnk_ungated_loads] ungated loads"

# Place the link root below the core cluster, with the write gates in a column beside it
# The core cluster takes five rows below the core port, and the link port is
# one pin pitch from it, so the link column starts eight rows lower.
set lnk_top [expr {min($lnk_y, $port_y - 8 * $row_height)}]
set lnk_root [odb::dbInst_create $block $repeater_master clock_trunk_lnk_root]
[$lnk_root findITerm A] connect $lnk_net
set lnk_root_net [odb::dbNet_create $block clock_trunk_net_lnk_root]
$lnk_root_net setSigType CLOCK
[$lnk_root findITerm Y] connect $lnk_root_net
place_at $lnk_root $root_x [expr {$lnk_top - 4 * $row_height}]
lappend trunk_nets $lnk_root_net
set slot 0
dict for {region gate} [lsort -stride 2 -dictionary $write_gates] {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $lnk_root_net
  place_at $gate $cluster_x [expr {$lnk_top - $slot * $row_height}]
  incr slot
}

# Build the link branches
set ::clock_trunk_lnk_branches {}
set lnk_ungated [odb::dbInst_create $block $repeater_master clock_trunk_lnk_ungated]
[$lnk_ungated findITerm A] connect $lnk_root_net
place_at $lnk_ungated $cluster_x [expr {$lnk_top - 9 * $row_height}]
set lnk_local_net [odb::dbNet_create $block clock_trunk_lnk_ungated_local]
$lnk_local_net setSigType CLOCK
foreach iterm $lnk_ungated_loads {
  $iterm disconnect
  $iterm connect $lnk_local_net
}
lassign [build_branch lnk_ungated $lnk_ungated Y $lnk_local_net [centroid $lnk_ungated_loads]] branch nets
lappend ::clock_trunk_local_nets [$lnk_local_net getName]
dict set ::clock_trunk_lnk_branches lnk_ungated $branch
lappend trunk_nets {*}$nets
dict for {region gate} $write_gates {
  set local_net [[$gate findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$local_net getITerms] [$gate findITerm GCLK]]
  [$gate findITerm GCLK] disconnect
  lassign [build_branch $region $gate GCLK $local_net [centroid $loads]] branch nets
  lappend ::clock_trunk_local_nets [$local_net getName]
  dict set ::clock_trunk_lnk_branches $region $branch
  lappend trunk_nets {*}$nets
}

# Route the trunk at double spacing
# Double width is left out, because the router cannot make the wide wires'
# jogs and via landings on M4 and M5 rectangular, and left 68 Rect Only
# markers on the trunk nets that no later iteration removed.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
trunk_info "[llength $trunk_nets] trunk nets carry the rule clock_trunk"

# Take the macro clock pins off their nets
foreach entry $::clock_trunk_macro_pins {
  lassign $entry inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] disconnect
}
trunk_info "[llength $::clock_trunk_macro_pins] macro clock pins wait for the register trees"

# List the nets that get local trees
# Without the list the tree builder buffers the trunk again, and a net
# behind a gate gets a tree only if it is listed.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $name in {core_clk lnk_clk}} continue
    lappend ::clock_trunk_local_nets [[$bterm getNet] getName]
  }
}
trunk_info "local trees on [join $::clock_trunk_local_nets {, }]"
set ::env(CTS_ARGS) [list -clk_nets [join $::clock_trunk_local_nets] -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL]
