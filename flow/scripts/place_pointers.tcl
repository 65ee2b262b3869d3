# Write pointer placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.270 * $dbu)}]

# Stand the pointer registers of each write gate at its buffer's write pins
# The write gate's branch then ends at the buffer, and the registers' short
# leaf tree does not reach back to the stream input. Detailed placement
# legalizes them from here.
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || ![regexp {g_buffer\\?\[(\d+)\\?\]\.u_write_gate} [$gate getName]]} continue
  set clock_net [[$gate findITerm GCLK] getNet]
  set macro_pin ""
  set registers {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    } else {
      lappend registers [$iterm getInst]
    }
  }
  if {$macro_pin eq ""} {
    utl::error FLW 941 "place_pointers: [$gate getName] clocks no stream buffer"
  }

  # Lay the registers out in a block beside the pin, outside the macro
  set macro_box [[$macro_pin getInst] getBBox]
  set pin_box [$macro_pin getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set columns 4
  set column_step [expr {round(1.5 * $dbu)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set start_x [expr {[$macro_box xMin] - round(1.0 * $dbu) - $columns * $column_step}]
  } else {
    set start_x [expr {[$macro_box xMax] + round(1.0 * $dbu)}]
  }
  set rows [expr {int(ceil(double([llength $registers]) / $columns))}]
  set start_y [expr {$pin_y - ($rows / 2) * $row_height}]
  set index 0
  foreach inst $registers {
    $inst setLocation [expr {$start_x + ($index % $columns) * $column_step}] [expr {$start_y + ($index / $columns) * $row_height}]
    $inst setPlacementStatus PLACED
    incr index
  }
  incr moved $index
  utl::info FLW 942 [format "place_pointers: %d registers of %s beside %s at (%.1f, %.1f) um" $index [$gate getName] \
    [[$macro_pin getInst] getName] [expr {double($start_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}
utl::info FLW 943 "place_pointers: $moved pointer registers placed at their buffers"
