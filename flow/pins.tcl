# ==============================================================================
# pins.tcl
# Port placement from the pin-order file
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

set side ""
set order(N) {}
set order(W) {}
set file [open $::env(SF_PIN_ORDER) r]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^#([NSEW])$} $line -> side]} {
    continue
  }
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$side eq ""} {
    utl::error FLW 911 "Pin $line comes before any edge in the pin-order file."
  }
  lappend order($side) $line
}
close $file

set listed [concat $order(N) $order(W)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    utl::error FLW 912 "Port [$bterm getName] is missing from the pin-order file."
  }
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# ------------------------------------------------------------------------------
# North edge, M5, west to east
# ------------------------------------------------------------------------------

# Request, response and snoop pins share the edge east of the west channel.
set track      0.048
set top        [expr {[$die yMax] / double($dbu)}]
set north_left [expr {[$core xMin] / double($dbu) + 15.0}]
set north_span [expr {[$core xMax] / double($dbu) - $north_left}]
set count      [llength $order(N)]
set pitch      [expr {floor($north_span / $count / $track) * $track}]
set x          [on_track [expr {$north_left + ($north_span - ($count - 1) * $pitch) / 2.0}] 0.012 $track]

foreach name $order(N) {
  place_pin -pin_name $name -layer M5 -location [list $x $top] \
    -pin_size {0.024 0.216} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# ------------------------------------------------------------------------------
# West edge, M4, north to south
# ------------------------------------------------------------------------------

# Clock, reset and register pins are packed from the north-west corner. The
# scan data pins are spread over the rest of the edge, so that each chain
# can end beside its own scan_out pin.
set left    [expr {[$die xMin] / double($dbu)}]
set y       [on_track [expr {[$core yMax] / double($dbu) - 0.5}] 0.012 $track]
set scan    [lsearch -all -inline -regexp $order(W) {^scan_(in|out)\[}]
set packed  [lsearch -all -inline -not -regexp $order(W) {^scan_(in|out)\[}]

foreach name $packed {
  place_pin -pin_name $name -layer M4 -location [list $left $y] \
    -pin_size {0.216 0.024} -force_to_die_boundary
  set y [expr {$y - 12 * $track}]
}

set scan_top    [expr {$y - 6.0}]
set scan_bottom [expr {[$core yMin] / double($dbu) + 5.0}]
set pitch       [expr {floor(($scan_top - $scan_bottom) / ([llength $scan] - 1) / $track) * $track}]
set y           [on_track $scan_top 0.012 $track]
foreach name $scan {
  place_pin -pin_name $name -layer M4 -location [list $left $y] \
    -pin_size {0.216 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
