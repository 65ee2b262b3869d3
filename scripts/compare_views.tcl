# Timing model against flat timing

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "compare_views: set $name"
  }
  return $default
}

# Find the group that opens after start
# Returns the text between its braces and the index after its closing brace.
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list [string range $text [expr {$open + 1}] [expr {$index - 1}]] [expr {$index + 1}]]
        }
      }
    }
  }
  error "compare_views: unbalanced group at character $start"
}

# Find the timing group of one model arc
proc model_timing {library port clock type} {
  set start [string first "pin(\"$port\") \{" $library]
  if {$start < 0} {
    error "compare_views: the model has no pin $port"
  }
  set pin_body [lindex [group_body $library $start] 0]
  set position 0
  while {[set start [string first "timing() \{" $pin_body $position]] >= 0} {
    lassign [group_body $pin_body $start] body position
    if {[string first "related_pin : \"$clock\";" $body] >= 0
        && [string first "timing_type : $type;" $body] >= 0} {
      return $body
    }
  }
  error "compare_views: the model has no $type arc from $clock to $port"
}

# Read one table of a timing group at a load
# Between the index points the value is interpolated linearly, and beyond
# them it is extrapolated from the end segment, as STA does.
proc model_value {timing table load} {
  set start [string first "$table\(" $timing]
  if {$start < 0} {
    error "compare_views: no $table table"
  }
  set body [lindex [group_body $timing $start] 0]
  if {![regexp {values\("([^"]*)"\)} $body -> values]} {
    error "compare_views: $table has no values"
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {![regexp {index_1\("([^"]*)"\)} $body -> index]} {
    error "compare_views: $table has no load index"
  }
  set index [split [string map {" " ""} $index] ,]
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  set load0 [lindex $index $segment]
  set load1 [lindex $index $segment+1]
  set value0 [lindex $values $segment]
  set value1 [lindex $values $segment+1]
  return [expr {$value0 + ($load - $load0) * ($value1 - $value0) / ($load1 - $load0)}]
}

# Find the load that the constraints put on an output
proc port_load {constraints port} {
  foreach line [split $constraints "\n"] {
    if {[regexp {^set_load -pin_load ([0-9.]+) } $line -> load]
        && [string first "\[get_ports {$port}\]" $line] > 0} {
      return $load
    }
  }
  error "compare_views: no load on $port in the constraints"
}

# Report the worst path of a selection as text
# delay is max for the latest path (setup) or min for the earliest (hold).
proc path_report {delay args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay $delay -format full_clock_expanded -digits 4 -fields {slew}
  set report [sta::redirect_string_end]
  if {[string first "data arrival time" $report] < 0} {
    error "compare_views: no path for $args"
  }
  return [split $report "\n"]
}

# Read delay, time and slew of a pin line
# Returns the first matching line at or after start, with its line number.
proc pin_point {lines name {start 0}} {
  for {set number $start} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^([-0-9.\s]+)[\^v]\s+(\S+)\s+\(} $line -> numbers pin] && $pin eq $name} {
      set slew [expr {[llength $numbers] >= 3 ? [lindex $numbers end-2] : 0.0}]
      return [list [lindex $numbers end-1] [lindex $numbers end] $slew $number]
    }
  }
  error "compare_views: no point $name in the path"
}

# Find the line that starts a section of the report
proc report_line {lines text} {
  set number [lsearch -regexp $lines "^\\s*\[-0-9.\\s\]*$text"]
  if {$number < 0} {
    error "compare_views: no '$text' in the path"
  }
  return $number
}

# Time an input to its setup or hold check, from the port pin to the clock pin
# The drivers in front of both ports are left out, as the model leaves them
# to the STA of the chip. The figure is the check's constraint at the pins:
# the register's setup or hold time plus the capture clock's latency from the
# clock pin, less the data delay from the port pin (setup: data delay plus
# setup time less latency). The clock uncertainty is left out, as the model
# leaves it to the chip's constraints.
proc flat_check {port clock edge check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set lines [path_report $delay -${edge}_from [get_ports $port] -to [get_clocks $clock]]
  lassign [pin_point $lines $port] - port_time port_slew
  set capture [report_line $lines "data arrival time"]
  set data_time [lindex [regexp -inline {[-0-9.]+} [lindex $lines $capture]] 0]
  lassign [pin_point $lines $clock $capture] - clock_time clock_slew
  set library_line [lindex $lines [report_line $lines "library $check time"]]
  set library_time [lindex $library_line 0]

  # The clock pin is the last pin before the uncertainty line
  set register_time ""
  set uncertainty [report_line $lines "clock uncertainty"]
  for {set number [expr {$uncertainty - 1}]} {$number > $capture} {incr number -1} {
    if {[regexp {^([-0-9.\s]+)[\^v]\s+\S+\s+\(} [lindex $lines $number] -> numbers]} {
      set register_time [lindex $numbers end]
      break
    }
  }
  if {$register_time eq ""} {
    error "compare_views: no register clock pin for $port"
  }
  set data_delay [expr {$data_time - $port_time}]
  set latency [expr {$register_time - $clock_time}]
  if {$check eq "setup"} {
    # The report gives the setup time as a negative number
    set figure [expr {$data_delay - $latency - $library_time}]
  } else {
    set figure [expr {$latency + $library_time - $data_delay}]
  }
  return [list $figure $port_slew $clock_slew]
}

# Time a clock to an output, from the clock pin to the output pin
# delay is max for the latest path or min for the earliest.
proc flat_output {port clock edge delay} {
  set lines [path_report $delay -from [get_clocks $clock] -${edge}_to [get_ports $port]]
  lassign [pin_point $lines $clock] - clock_time clock_slew
  lassign [pin_point $lines $port] - port_time
  return [list [expr {$port_time - $clock_time}] 0.0 $clock_slew]
}

# List the model's arcs of one kind as port and clock
# direction is output for clock-to-output arcs (rising_edge) or input for
# setup checks (setup_rising), whose inputs also have hold checks.
proc model_ports {library direction} {
  set type [expr {$direction eq "output" ? "rising_edge" : "setup_rising"}]
  set outputs {}
  set position 0
  while {[regexp -start $position -indices {pin\("([^"]+)"\) \{} $library match name]} {
    set port [string range $library {*}$name]
    lassign [group_body $library [lindex $match 0]] body position
    if {[string first "direction : $direction;" $body] < 0} {
      continue
    }
    set timing_position 0
    while {[set start [string first "timing() \{" $body $timing_position]] >= 0} {
      lassign [group_body $body $start] timing timing_position
      if {[string first "timing_type : $type;" $timing] >= 0
          && [regexp {related_pin : "([^"]*)";} $timing -> clock]} {
        lappend outputs $port $clock
      }
    }
  }
  return $outputs
}

# Check the settings and the inputs
set corner [setting COMPARE_CORNER]
if {$corner ni {slow fast}} {
  error "compare_views: COMPARE_CORNER is slow or fast, not '$corner'"
}
set design_odb [setting COMPARE_ODB build/pulse_sequencer/results/6_final.odb]
set spef [setting COMPARE_SPEF build/handoff/pulse_sequencer_$corner.spef]
set sdc [setting COMPARE_SDC views/pulse_sequencer_func.sdc]
set model [setting COMPARE_LIB views/pulse_sequencer_$corner.lib]
set drivers [setting COMPARE_DRIVERS 1]
set ports [setting COMPARE_PORTS sample]
set resets {core_rst_n lnk_rst_n ring_rst_n}
set flow_home [setting FLOW_HOME /opt/orfs/flow]
if {$drivers ni {0 1}} {
  error "compare_views: COMPARE_DRIVERS is 0 or 1, not '$drivers'"
}
if {$ports ni {sample outputs inputs}} {
  error "compare_views: COMPARE_PORTS is sample, outputs or inputs, not '$ports'"
}
foreach path [list $design_odb $spef $sdc $model] {
  if {![file exists $path]} {
    error "compare_views: no file $path"
  }
}
puts "compare_views: $corner corner, model $model, flat $design_odb with $spef and $sdc, drivers $drivers, ports $ports"

# Read the model and the output loads of the constraints
set channel [open $model r]
set library [read $channel]
close $channel
set channel [open $sdc r]
set constraints [read $channel]
close $channel

# Choose the arcs
# The sample takes one input and one output of each clock. Each input is
# compared on its setup and hold checks, each output on its clock-to-output
# time against the latest (max) and the earliest (min) flat path, since the
# model has one table for both. COMPARE_PORTS=outputs takes every output
# with a clock-to-output arc, and inputs every input with a setup check.
if {$ports eq "sample"} {
  set arcs {
    lnk_clk  setup  stream_tdata[0]
    lnk_clk  hold   stream_tdata[0]
    lnk_clk  max    stream_tready
    lnk_clk  min    stream_tready
    core_clk setup  meas_valid[0]
    core_clk hold   meas_valid[0]
    core_clk max    drive_0_i[0]
    core_clk min    drive_0_i[0]
    ring_clk setup  ring_in_data[0]
    ring_clk hold   ring_in_data[0]
    ring_clk max    ring_out_data[0]
    ring_clk min    ring_out_data[0]
  }
} elseif {$ports eq "outputs"} {
  set arcs {}
  foreach {port clock} [model_ports $library output] {
    lappend arcs $clock max $port $clock min $port
  }
  if {[llength $arcs] == 0} {
    error "compare_views: the model has no clock-to-output arc"
  }
} else {
  # The resets are asynchronous: their checks end at the reset pins of the
  # synchronizers, which the constraints bound with set_max_delay, and are
  # not compared here.
  set arcs {}
  foreach {port clock} [model_ports $library input] {
    if {$port in $resets} {
      puts "compare_views: $port to $clock is a reset, not compared"
      continue
    }
    lappend arcs $clock setup $port $clock hold $port
  }
  if {[llength $arcs] == 0} {
    error "compare_views: the model has no setup check"
  }
}

# Take each arc's figures from the model
# Setup and hold checks are scalar. Clock-to-output tables are read at the
# port's load in the constraints.
set results {}
foreach {clock kind port} $arcs {
  foreach edge {rise fall} {
    if {$kind in {setup hold}} {
      set timing [model_timing $library $port $clock ${kind}_rising]
      set load 0.0
      set figure [model_value $timing ${edge}_constraint 0.0]
    } else {
      set load [port_load $constraints $port]
      set timing [model_timing $library $port $clock rising_edge]
      set figure [model_value $timing cell_$edge $load]
    }
    dict set results "$kind $port $edge" [dict create clock $clock load $load model $figure]
  }
}
puts "compare_views: read [dict size $results] model figures"

# Read the flat design
# Without drivers, set_driving_cell is stubbed while the constraints are read,
# as write_views.tcl does when it writes the model, so that the flat design is
# timed under the model's own conditions.
source [file join [file dirname [file normalize [info script]]] .. flow scripts read_corner.tcl]
read_db $design_odb
read_spef $spef
if {!$drivers} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
}
read_sdc $sdc
if {!$drivers} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
}
puts "compare_views: flat design read"

# Time each arc on the flat design, with and without the derates
foreach derated {1 0} {
  if {!$derated} {
    unset_timing_derate
  }
  foreach key [dict keys $results] {
    lassign $key kind port edge
    set clock [dict get $results $key clock]
    if {$kind in {setup hold}} {
      lassign [flat_check $port $clock $edge $kind] figure port_slew clock_slew
    } else {
      lassign [flat_output $port $clock $edge $kind] figure port_slew clock_slew
    }
    set name [expr {$derated ? "flat" : "plain"}]
    dict set results $key $name $figure
    dict set results $key port_slew $port_slew
    dict set results $key clock_slew $clock_slew
  }
}

# Print the comparison
# The difference is the flat figure less the model's. The model is optimistic
# where the difference is positive on a setup, hold or latest clock-to-output
# figure, and where it is negative on an earliest clock-to-output figure,
# which the chip's hold check reads from the same table.
set worst {}
foreach key [dict keys $results] {
  lassign $key kind port edge
  set result [dict get $results $key]
  set clock [dict get $result clock]
  set model_figure [dict get $result model]
  set flat_figure [dict get $result flat]
  set plain_figure [dict get $result plain]
  set difference [expr {$flat_figure - $model_figure}]
  set plain_difference [expr {$plain_figure - $model_figure}]
  set sign [expr {$kind eq "min" ? -1.0 : 1.0}]
  set optimism [expr {$sign * $plain_difference}]
  set verdict [expr {$optimism > 0.0 ? "model optimistic" : "model pessimistic"}]
  set share [expr {abs($model_figure) < 1.0 ? "n/a" : [format "%+.1f %%" [expr {100.0 * $difference / abs($model_figure)}]]}]
  switch -- $kind {
    setup { set label "$port $edge setup to $clock" }
    hold { set label "$port $edge hold to $clock" }
    max { set label "$clock to $port $edge, latest" }
    min { set label "$clock to $port $edge, earliest" }
  }
  puts [format "compare_views: %s %s: model %.2f ps, flat %.2f ps, difference %+.2f ps (%s), flat without derate %.2f ps, difference without derate %+.2f ps (%s by %.2f ps), load %.2f fF, flat slew %.2f ps at the port and %.2f ps at %s" \
    $corner $label $model_figure $flat_figure $difference $share \
    $plain_figure $plain_difference $verdict [expr {abs($optimism)}] \
    [dict get $result load] [dict get $result port_slew] [dict get $result clock_slew] $clock]
  if {![dict exists $worst $kind] || $optimism > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $optimism $label]
  }
}

# Print the largest optimism without derate of each kind of arc
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] optimism label
  puts [format "compare_views: %s worst %s arc without derate: %s, model %s by %.2f ps" \
    $corner $kind $label [expr {$optimism > 0.0 ? "optimistic" : "pessimistic"}] [expr {abs($optimism)}]]
}
puts "compare_views: $corner done"
