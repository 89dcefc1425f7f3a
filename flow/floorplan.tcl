# ==============================================================================
# floorplan.tcl
# Bank macro columns and placement blockages
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Macros by bank and role
# ------------------------------------------------------------------------------

set roles {vector_0 vector_1 tag_a tag_b coarse}
array set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank(?:_|\[)([0-3])\]?} $name -> bank]} {
    utl::error FLW 901 "Macro $name carries no bank index."
  }
  set role ""
  foreach candidate $roles {
    if {[string match "*u_$candidate*" $name]} {
      set role $candidate
    }
  }
  if {$role eq "" || [info exists macro($bank,$role)]} {
    utl::error FLW 902 "Macro $name has no role of its own in bank $bank."
  }
  set macro($bank,$role) $inst
}
if {[array size macro] != 20} {
  utl::error FLW 903 "Found [array size macro] bank macros, expected 20."
}

# Rows crossing a blockage are split around it, so that no tap or filler
# lands inside.
proc cut_rows_around {left bottom right top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    set site   [$row getSite]
    set width  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    set west_sites [expr {($left - [$box xMin]) / $width}]
    set east_x     [expr {[$box xMin] + (($right - [$box xMin] + $width - 1) / $width) * $width}]
    set east_sites [expr {([$box xMax] - $east_x) / $width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $width
    }
  }
}

# The seam between two stacked macros is blocked, so that no row, tap or
# filler is left in it. Placed outlines are used, since place_macro snaps.
proc seal_seam {lower upper} {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set left   [expr {min([$lower_box xMin], [$upper_box xMin])}]
  set right  [expr {max([$lower_box xMax], [$upper_box xMax])}]
  set bottom [$lower_box yMax]
  set top    [$upper_box yMin]
  odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top
  cut_rows_around $left $bottom $right $top
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [macro_size $macro(0,vector_0)] wide_width wide_height
lassign [macro_size $macro(0,tag_b)] narrow_width narrow_height

# Stacked macros are set two M4 pitches apart. place_macro puts the M4 pins
# on tracks, so the wire to the upper macro's rd_out[0] runs 0.048 um above
# its bottom edge, and the lower macro's M4 obstruction, being wide metal,
# needs 0.072 um. The gap is a whole number of pitches because of that snap.
set stack_gap 0.096

# ------------------------------------------------------------------------------
# Column geometry
# ------------------------------------------------------------------------------

# Each column is vector stack, logic channel, tag and coarse stack, and the
# four columns fill the core east of the west channel.
set west_channel  15.0
set column_width  [expr {($core_right - $core_left - $west_channel) / 4.0}]
set channel_width [expr {$column_width - 2 * $wide_width}]
utl::info FLW 904 [format "Bank column %.2f um, logic channel %.2f um, stack %.2f um." \
  $column_width $channel_width [expr {2 * $wide_height + $stack_gap}]]

for {set bank 0} {$bank < 4} {incr bank} {
  set west_x [expr {$core_left + $west_channel + $bank * $column_width}]
  set east_x [expr {$west_x + $column_width - $wide_width}]

  # Vector stack, pins east
  place_macro -macro_name [$macro($bank,vector_0) getName] \
    -location [list $west_x $core_bottom] -orientation MY
  place_macro -macro_name [$macro($bank,vector_1) getName] \
    -location [list $west_x [expr {$core_bottom + $wide_height + $stack_gap}]] -orientation MY
  seal_seam $macro($bank,vector_0) $macro($bank,vector_1)

  # Tag and coarse stack, pins west
  place_macro -macro_name [$macro($bank,coarse) getName] \
    -location [list $east_x $core_bottom] -orientation R0
  place_macro -macro_name [$macro($bank,tag_b) getName] \
    -location [list $east_x [expr {$core_bottom + $narrow_height + $stack_gap}]] -orientation R0
  place_macro -macro_name [$macro($bank,tag_a) getName] \
    -location [list $east_x [expr {$core_bottom + 2 * ($narrow_height + $stack_gap)}]] -orientation R0
  seal_seam $macro($bank,coarse) $macro($bank,tag_b)
  seal_seam $macro($bank,tag_b) $macro($bank,tag_a)

  # Pocket behind the two small macros
  set pocket_left  [[$macro($bank,tag_b) getBBox] xMax]
  set pocket_right [expr {int(round(($west_x + $column_width) * $dbu))}]
  set pocket_top   [[$macro($bank,tag_b) getBBox] yMax]
  odb::dbBlockage_create $block $pocket_left [$core yMin] $pocket_right $pocket_top
  cut_rows_around $pocket_left [$core yMin] $pocket_right $pocket_top
  utl::info FLW 905 "Bank $bank placed at x = [format %.2f $west_x] um."
}

foreach key [array names macro] {
  $macro($key) setPlacementStatus LOCKED
}
