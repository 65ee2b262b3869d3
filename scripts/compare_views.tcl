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
proc path_report {args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -format full_clock_expanded -digits 4 -fields {slew}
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

# Time an input to its setup check, from the port pin to the clock pin
# The drivers in front of both ports are left out, as the model leaves them
# to the STA of the chip.
proc flat_setup {port clock edge} {
  set lines [path_report -${edge}_from [get_ports $port] -to [get_clocks $clock]]
  lassign [pin_point $lines $port] - port_time port_slew
  set capture [report_line $lines "data arrival time"]
  set data_time [lindex [regexp -inline {[-0-9.]+} [lindex $lines $capture]] 0]
  lassign [pin_point $lines $clock $capture] - clock_time clock_slew
  set setup_line [lindex $lines [report_line $lines "library setup time"]]
  set setup [expr {-[lindex $setup_line 0]}]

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
  set figure [expr {($data_time - $port_time) - ($register_time - $clock_time) + $setup}]
  return [list $figure $port_slew $clock_slew]
}

# Time a clock to an output, from the clock pin to the output pin
proc flat_output {port clock edge} {
  set lines [path_report -from [get_clocks $clock] -${edge}_to [get_ports $port]]
  lassign [pin_point $lines $clock] - clock_time clock_slew
  lassign [pin_point $lines $port] - port_time
  return [list [expr {$port_time - $clock_time}] 0.0 $clock_slew]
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
set flow_home [setting FLOW_HOME /opt/orfs/flow]
foreach path [list $design_odb $spef $sdc $model] {
  if {![file exists $path]} {
    error "compare_views: no file $path"
  }
}
puts "compare_views: $corner corner, model $model, flat $design_odb with $spef and $sdc"

# Read the model and the output loads of the constraints
set channel [open $model r]
set library [read $channel]
close $channel
set channel [open $sdc r]
set constraints [read $channel]
close $channel

set arcs {
  lnk_clk  setup  stream_tdata[0]
  lnk_clk  output stream_tready
  core_clk setup  meas_valid[0]
  core_clk output drive_0_i[0]
  ring_clk setup  ring_in_data[0]
  ring_clk output ring_out_data[0]
}

# Take each arc's figures from the model
# Setup checks are scalar. Clock-to-output tables are read at the port's
# load in the constraints.
set results {}
foreach {clock kind port} $arcs {
  foreach edge {rise fall} {
    if {$kind eq "setup"} {
      set timing [model_timing $library $port $clock setup_rising]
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
source [file join [file dirname [file normalize [info script]]] .. flow scripts read_corner.tcl]
read_db $design_odb
read_spef $spef
read_sdc $sdc
puts "compare_views: flat design read"

# Time each arc on the flat design, with and without the derates
foreach derated {1 0} {
  if {!$derated} {
    unset_timing_derate
  }
  foreach key [dict keys $results] {
    lassign $key kind port edge
    set clock [dict get $results $key clock]
    if {$kind eq "setup"} {
      lassign [flat_setup $port $clock $edge] figure port_slew clock_slew
    } else {
      lassign [flat_output $port $clock $edge] figure port_slew clock_slew
    }
    set name [expr {$derated ? "flat" : "plain"}]
    dict set results $key $name $figure
    dict set results $key port_slew $port_slew
    dict set results $key clock_slew $clock_slew
  }
}

# Print the comparison
foreach key [dict keys $results] {
  lassign $key kind port edge
  set result [dict get $results $key]
  set clock [dict get $result clock]
  set model_figure [dict get $result model]
  set flat_figure [dict get $result flat]
  set difference [expr {$flat_figure - $model_figure}]
  set share [expr {abs($model_figure) < 1.0 ? "n/a" : [format "%+.1f %%" [expr {100.0 * $difference / abs($model_figure)}]]}]
  set label [expr {$kind eq "setup" ? "$port $edge setup to $clock" : "$clock to $port $edge"}]
  puts [format "compare_views: %s %s: model %.2f ps, flat %.2f ps, difference %+.2f ps (%s), flat without derate %.2f ps, load %.2f fF, flat slew %.2f ps at the port and %.2f ps at %s" \
    $corner $label $model_figure $flat_figure $difference $share \
    [dict get $result plain] [dict get $result load] [dict get $result port_slew] [dict get $result clock_slew] $clock]
}
puts "compare_views: $corner done"
