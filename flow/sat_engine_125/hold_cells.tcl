# Place for a delay cell at an input pin, in microns. After a global route, insert_buffer legalizes each new
# cell, and a place deep inside a macro's halo has it legalize the whole block (two minutes a cell at 45,000
# cells). At an SRAM, SRAM_HOLD_REACH moves the place that far out from the macro's edge at the pin.
proc hold_cell_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set reach [expr {[info exists ::env(SRAM_HOLD_REACH)] ? $::env(SRAM_HOLD_REACH) : 0}]
  if {$reach == 0 || ![[[$iterm getInst] getMaster] isBlock]} {
    return [list $x $y]
  }
  set macro [[$iterm getInst] getBBox]
  set edges [list \
    [expr {$x - [$macro xMin] / double($dbu)}] [list [expr {[$macro xMin] / double($dbu) - $reach}] $y] \
    [expr {[$macro xMax] / double($dbu) - $x}] [list [expr {[$macro xMax] / double($dbu) + $reach}] $y] \
    [expr {$y - [$macro yMin] / double($dbu)}] [list $x [expr {[$macro yMin] / double($dbu) - $reach}]] \
    [expr {[$macro yMax] / double($dbu) - $y}] [list $x [expr {[$macro yMax] / double($dbu) + $reach}]]]
  set nearest [lsort -real -index 0 [lmap {distance place} $edges {list $distance $place}]]
  return [lindex $nearest 0 1]
}
