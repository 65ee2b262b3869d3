# Corner libraries

# Read one corner's standard cells and the macros
# The list is the platform's WC_NLDM_LIB_FILES (slow) or BC_NLDM_LIB_FILES
# (fast) for the LVT, RVT and SLVT cells of config.mk. The typical corner (TT)
# is read for power only. The caller sets corner and flow_home.
set corner_tags [dict create slow SS fast FF typical TT]
if {![dict exists $corner_tags $corner]} {
  error "read_corner: corner '$corner' is not slow, fast or typical"
}
set corner_tag [dict get $corner_tags $corner]
set lib_dir [file join $flow_home platforms asap7 lib NLDM]
set corner_libs {}
foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {LVT RVT SLVT} {
    lappend corner_libs $lib_dir/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_$release
  }
}
lappend corner_libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib

foreach lib $corner_libs {
  if {![file exists $lib]} {
    error "read_corner: no library $lib"
  }
}
# Floor the standard cells' pin capacitances at their minimum
# With floor_dir set, each standard-cell library is read from a copy in that
# folder whose rise and fall capacitance ranges are narrowed to their lower
# end. OpenSTA times the latest (max) paths with the upper end of each range
# and the earliest (min) paths with the lower end, so the copy makes the
# latest paths equal the earliest ones. The hand-off views use it to write
# the earliest clock-to-output times (write_views.tcl, early mode).
if {[info exists floor_dir] && $floor_dir ne ""} {
  file mkdir $floor_dir
  set floored_libs {}
  foreach lib $corner_libs {
    if {[string match "*/asap7sc7p5t_*" $lib]} {
      set channel [open $lib rb]
      set text [read $channel]
      close $channel
      if {[file extension $lib] eq ".gz"} {
        set text [zlib gunzip $text]
      }
      set pattern {(rise|fall)_capacitance_range \(\s*([-0-9.eE+]+)\s*,\s*[-0-9.eE+]+\s*\)}
      set count [regsub -all $pattern $text {\1_capacitance_range (\2, \2)} text]
      if {$count == 0} {
        error "read_corner: $lib has no capacitance range to floor"
      }
      set copy [file join $floor_dir [file rootname [file tail $lib]]]
      if {[file extension $lib] ne ".gz"} {
        set copy [file join $floor_dir [file tail $lib]]
      }
      set channel [open $copy wb]
      puts -nonewline $channel $text
      close $channel
      puts "read_corner: [file tail $copy] with $count capacitance ranges floored"
      lappend floored_libs $copy
    } else {
      lappend floored_libs $lib
    }
  }
  set corner_libs $floored_libs
}

puts "read_corner: reading [llength $corner_libs] libraries of the $corner corner ($corner_tag)"
foreach lib $corner_libs {
  read_liberty $lib
}
