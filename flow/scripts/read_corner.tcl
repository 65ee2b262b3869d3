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
puts "read_corner: reading [llength $corner_libs] libraries of the $corner corner ($corner_tag)"
foreach lib $corner_libs {
  read_liberty $lib
}
