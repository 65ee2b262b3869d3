# Early merge of the fast model on good and faulty inputs
#
# Run with tclsh from the project's root. It reads the procedures of
# flow/scripts/write_views.tcl (the text before its settings) and merges
# views/pulse_sequencer_fast.lib with copies of itself:
#   good    the same model: every clock-to-output group is replaced, and the
#           result equals the input
#   missing one output's clock-to-output group removed from the early model:
#           merge_early must refuse it
#   extra   the fast model without that group: merge_early must refuse it
# It prints one line per case and exits non-zero when a case ends otherwise.

set root [pwd]
set scratch [file join $root build early_merge]
file mkdir $scratch

# Read the procedures of the view writer
set channel [open [file join $root flow scripts write_views.tcl] r]
set text [read $channel]
close $channel
set end [string first "# Check the settings and the database" $text]
if {$end < 0} {
  puts "early_merge: write_views.tcl has no settings section"
  exit 1
}
eval [string range $text 0 [expr {$end - 1}]]

# Write text to a file
proc write_file {path text} {
  set channel [open $path w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
}

# Read a file
proc read_file {path} {
  set channel [open $path r]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  return $text
}

# Remove the clock-to-output group of one pin from a model
proc without_group {library pin} {
  set groups [output_groups $library]
  set key [lsearch -inline [dict keys $groups] "$pin *"]
  if {$key eq ""} {
    error "early_merge: no clock-to-output group of $pin"
  }
  lassign [dict get $groups $key] start end
  return [string replace $library $start [expr {$end - 1}] ""]
}

set model [read_file [file join $root views pulse_sequencer_fast.lib]]
set status 0

# The same model merges and stays equal
set fast [file join $scratch good_fast.lib]
set early [file join $scratch good_early.lib]
write_file $fast $model
write_file $early $model
if {[catch {merge_early $fast $early} message]} {
  puts "early_merge: good: refused ($message), FAIL"
  set status 1
} elseif {[read_file $fast] ne $model} {
  puts "early_merge: good: the merged model differs from its input, FAIL"
  set status 1
} else {
  puts "early_merge: good: merged, equal to the input, PASS"
}

# A group missing from either model is refused
foreach {case fast_text early_text} [list \
    missing $model [without_group $model stream_tready] \
    extra [without_group $model stream_tready] $model] {
  set fast [file join $scratch ${case}_fast.lib]
  set early [file join $scratch ${case}_early.lib]
  write_file $fast $fast_text
  write_file $early $early_text
  if {[catch {merge_early $fast $early} message]} {
    puts "early_merge: $case: refused ($message), PASS"
  } else {
    puts "early_merge: $case: merged, FAIL"
    set status 1
  }
}
exit $status
