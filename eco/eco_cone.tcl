# ==============================================================================
# eco_cone.tcl
# New next-state cones placed into the 1.0 database
# ==============================================================================

# The cones of the changed registers come from the patched RTL's netlist
# (cone.py). They are copied in under a prefix of their own, because both
# netlists number their gates from one sequence, and the registers' D pins
# are moved onto them. Gates of 1.0 left without loads are removed. New cells
# take free sites beside the registers, and no cell of 1.0 moves.

package require json

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START)
set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix $::env(ECO_PREFIX)

set cone_file [open $::env(ECO_CONE) r]
set cone [json::json2dict [read $cone_file]]
close $cone_file

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "No instance $name in the 1.0 database."
  }
  return $inst
}

set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Every 1.0 cell, for the check at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] \
    {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# ------------------------------------------------------------------------------
# Cone cells and nets
# ------------------------------------------------------------------------------

set changed_nets [dict create]

set new_nets [dict create]
foreach name [dict get $cone nets] {
  set net [odb::dbNet_create $block $prefix$name]
  dict set new_nets $name $net
  dict set changed_nets [$net getName] 1
}

# Cone inputs are register outputs, found by instance and pin in both
proc input_net {name} {
  set source [dict get $::cone boundary $name]
  if {![dict exists $source instance]} {
    utl::error FLW 961 "Cone input $name is not a register output."
  }
  set inst [find_inst [dict get $source instance]]
  set net [[$inst findITerm [dict get $source pin]] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 962 "[dict get $source instance] has no net on [dict get $source pin]."
  }
  return $net
}

set new_cells {}
dict for {name cell} [dict get $cone cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 963 "No master [dict get $cell master]."
  }
  set inst [odb::dbInst_create $block $master $prefix$name]
  lappend new_cells $inst
  dict for {pin net_name} [dict get $cell pins] {
    if {[dict exists $new_nets $net_name]} {
      set net [dict get $new_nets $net_name]
    } else {
      set net [input_net $net_name]
      dict set changed_nets [$net getName] 1
    }
    [$inst findITerm $pin] connect $net
  }
}

# ------------------------------------------------------------------------------
# Registers onto the new cones
# ------------------------------------------------------------------------------

set old_nets {}
set registers {}
foreach target [dict get $cone targets] {
  set register [find_inst [dict get $target register]]
  lappend registers $register
  set pin [$register findITerm D]
  set old [$pin getNet]
  $pin disconnect
  lappend old_nets [$old getName]
  set name [dict get $target net]
  if {![dict exists $new_nets $name]} {
    utl::error FLW 964 "D net $name of [dict get $target register] is not inside the cone."
  }
  $pin connect [dict get $new_nets $name]
}

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
      return 1
    }
  }
  return 0
}

# A gate goes when its output has no load. Registers, clock cells and macros
# stay, and the nets left behind on kept cells are rerouted.
# Sites of removed gates are filled again at the end, since a row broken by
# an empty site leaves its n-well without a tap.
set removed_cells {}
set removed_nets 0
set gaps {}
# The queue holds names, and each is looked up again when taken, because a
# net can be queued twice (two registers on one old D net, or one net into
# two removed gates) and destroyed in between: a handle kept across its
# destruction points at freed memory.
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
        lappend old_nets [$input getName]
        dict set changed_nets [$input getName] 1
      }
    }
    lappend removed_cells "[$inst getName] [$master getName]"
    set box [$inst getBBox]
    lappend gaps [list [$inst getOrient] [$box xMin] [$box xMax] [$box yMin] [$box getDY]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}

# Nets destroyed after they were listed
foreach name [dict keys $changed_nets] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset changed_nets $name
  }
}

utl::info FLW 965 "[llength $new_cells] cells and [dict size $new_nets] nets added, [llength $removed_cells] gates and $removed_nets nets removed."

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, which
# settles in a few rounds of averaging, and the detailed placer then takes it
# to the nearest free site.
set positions [dict create]
set sum_x 0
set sum_y 0
foreach register $registers {
  lassign [$register getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
foreach inst $new_cells {
  dict set positions [$inst getName] $centre
}

for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $positions [$cell getName]]} {
          lassign [dict get $positions [$cell getName]] x y
        } else {
          lassign [$cell getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next [$inst getName] [dict get $positions [$inst getName]]
    }
  }
  set positions $next
}

foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# A cone input whose 1.0 driver lies far from the new loads gets a buffer of
# its own, which takes the new loads. The 1.0 drivers are held, and those of
# drive 1 reached cone gates 90 um away at up to 342 ps at SS after routing
# (signoff-5), against 320 ps, while repair_design cannot buffer such a net
# in front of its held 1.0 loads (RSZ-3006). The buffer goes from the driver
# towards the loads by at most ECO_INPUT_BUFFER_STEP.
set units [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(ECO_INPUT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 970 "No master $::env(ECO_INPUT_BUFFER)."
}
set buffer_reach [expr {$::env(ECO_INPUT_BUFFER_DISTANCE) * $units}]
set buffer_step  [expr {$::env(ECO_INPUT_BUFFER_STEP) * $units}]
set input_buffers 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match "${prefix}*" $name]} {
    continue
  }
  set driver NULL
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match "${prefix}*" [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $new_loads]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {$sum_x / [llength $new_loads]}]
  set load_y [expr {$sum_y / [llength $new_loads]}]
  lassign [[$driver getInst] getLocation] drive_x drive_y
  set distance [expr {hypot($load_x - $drive_x, $load_y - $drive_y)}]
  if {$distance <= $buffer_reach} {
    continue
  }
  set fraction [expr {min(1.0, double($buffer_step) / $distance)}]
  incr input_buffers
  set buffer [odb::dbInst_create $block $buffer_master ${prefix}input_buffer_$input_buffers]
  set output [odb::dbNet_create $block ${prefix}input_buffer_net_$input_buffers]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($drive_x + $fraction * ($load_x - $drive_x))}] \
    [expr {int($drive_y + $fraction * ($load_y - $drive_y))}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  dict set changed_nets [$output getName] 1
}
utl::info FLW 971 "$input_buffers cone inputs buffered, their drivers more than $::env(ECO_INPUT_BUFFER_DISTANCE) um from their new loads."

# Fill and decap cells within the margin of a new cell give way, and those
# that no new cell overlaps afterwards are put back under their names. The
# margin is looked up on a grid of one micron.
set units  [$block getDbUnitsPerMicron]
set margin [expr {int($::env(ECO_PLACE_MARGIN) * $units)}]
set window [dict create]
proc widen_window {cells} {
  global window units margin
  foreach inst $cells {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $margin) / $units}]} {$x <= ([$box xMax] + $margin) / $units} {incr x} {
      for {set y [expr {([$box yMin] - $margin) / $units}]} {$y <= ([$box yMax] + $margin) / $units} {incr y} {
        dict set window $x,$y 1
      }
    }
  }
}
widen_window $new_cells

proc in_window {box} {
  global window units
  for {set x [expr {[$box xMin] / $units}]} {$x <= ([$box xMax] - 1) / $units} {incr x} {
    for {set y [expr {[$box yMin] / $units}]} {$y <= ([$box yMax] - 1) / $units} {incr y} {
      if {[dict exists $window $x,$y]} {
        return 1
      }
    }
  }
  return 0
}

# A new cell's pins need free M2 above them, and the router may not move the
# wires that are there. Fill lying under bins whose M2 or M3 tracks are more
# used than ECO_DENSITY_LIMIT (routing_density.py on 1.0's DEF) stays.
set density_file [open $::env(ECO_DENSITY) r]
lassign [gets $density_file] bin_width bin_height
set crowded [dict create]
while {[gets $density_file line] >= 0} {
  lassign $line column row m2 m3
  if {$m2 > $::env(ECO_DENSITY_LIMIT) || $m3 > $::env(ECO_DENSITY_LIMIT)} {
    dict set crowded $column,$row 1
  }
}
close $density_file

proc crowded {box} {
  global crowded bin_width bin_height
  for {set column [expr {[$box xMin] / $bin_width}]} {$column <= ([$box xMax] - 1) / $bin_width} {incr column} {
    for {set row [expr {[$box yMin] / $bin_height}]} {$row <= ([$box yMax] - 1) / $bin_height} {incr row} {
      if {[dict exists $crowded $column,$row]} {
        return 1
      }
    }
  }
  return 0
}

set spacers {}
proc lift_spacers {} {
  global block spacers
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" && [in_window [$inst getBBox]] && ![crowded [$inst getBBox]]} {
      lappend spacers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        {*}[$inst getLocation] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
}
lift_spacers

# Only new cells are free to move.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement -max_displacement [expr {2 * $::env(ECO_PLACE_MARGIN)}]

# ------------------------------------------------------------------------------
# Repair of the new cones
# ------------------------------------------------------------------------------

# The cones spread along the north strip between the banks' error registers
# and the log registers, and their one-drive gates then drive tens of microns
# (SS setup -468 ps on the routed wires with the synthesized sizes). Only new
# cells and changed nets may change, so every other cell and net is held, and
# the cones are repaired for slew and setup on placement estimates with the
# flow's slew margin and a setup margin of their own (eco.mk). Hold is left to the extracted figures after the route: the
# estimates read thousands of 1.0 endpoints as hold misses that the
# extraction of 1.0 does not, and the cones have no hold miss before routing.
set dont_use_file [open $::env(SF_DONT_USE) r]
set_dont_use [split [string trim [read $dont_use_file]] "\n"]
close $dont_use_file

foreach inst [$block getInsts] {
  if {![string match "${prefix}*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)
estimate_parasitics -placement
log_cmd repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
log_cmd repair_timing -setup -setup_margin $::env(ECO_CONE_SETUP_MARGIN) -repair_tns 100

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Repair cells and nets take the prefix too.
foreach inst [$block getInsts] {
  if {![string match "${prefix}*" [$inst getName]] && ![dict exists $statuses [$inst getName]]} {
    $inst rename ${prefix}[$inst getName]
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match "${prefix}*" $name] && [$net getSigType] eq "SIGNAL" && ![dict exists $start_nets $name]} {
    $net rename ${prefix}$name
    dict set changed_nets ${prefix}$name 1
  }
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend repair_cells $inst
    $inst setPlacementStatus PLACED
  }
}
# The list is built again from the database, since the repair may have
# removed a cone buffer whose handle would now point at freed memory.
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    lappend new_cells $inst
  }
}
widen_window $new_cells
lift_spacers
log_cmd detailed_placement -max_displacement [expr {2 * $::env(ECO_PLACE_MARGIN)}]

foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

proc overlaps {box cells} {
  foreach inst $cells {
    set other [$inst getBBox]
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
        [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      return 1
    }
  }
  return 0
}

set kept_spacers 0
foreach spacer $spacers {
  lassign $spacer name master_name orient x y
  set status [lindex [dict get $start_cells $name] 4]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  if {[overlaps $box $new_cells]} {
    lappend removed_cells "$name $master_name"
    lappend gaps [list $orient [$box xMin] [$box xMax] [$box yMin] [$box getDY]]
    odb::dbInst_destroy $inst
  } else {
    incr kept_spacers
  }
}
utl::info FLW 966 "[llength $spacers] fill cells lifted in the window, $kept_spacers put back."

# What a new cell leaves of a lifted cell's place is filled again, widest
# fill cell first.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  if {$master ne "NULL"} {
    lappend fill_masters [list [$master getWidth] $master]
  }
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

set fill_count 0
foreach spacer $gaps {
  lassign $spacer orient x_start x_end y height
  set covers {}
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box yMin] < $y + $height && [$box yMax] > $y && [$box xMax] > $x_start && [$box xMin] < $x_end} {
      lappend covers [list [$box xMin] [$box xMax]]
    }
  }
  set x $x_start
  foreach cover [concat [lsort -integer -index 0 $covers] [list [list $x_end $x_end]]] {
    lassign $cover cover_start cover_end
    while {$x < $cover_start} {
      set placed 0
      foreach entry $fill_masters {
        lassign $entry width master
        if {$x + $width <= $cover_start} {
          set inst [odb::dbInst_create $block $master ${prefix}FILL_[incr fill_count]]
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set x [expr {$x + $width}]
          set placed 1
          break
        }
      }
      if {!$placed} {
        utl::error FLW 959 "A gap of [expr {$cover_start - $x}] units at ($x, $y) fits no fill cell."
      }
    }
    set x [expr {max($x, $cover_end)}]
  }
}
utl::info FLW 958 "$fill_count fill cells placed in the gaps."
global_connect
log_cmd check_placement -verbose

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No 1.0 cell moves, turns or changes master, and every removed one is listed.
set removed_names [dict create]
foreach entry $removed_cells {
  dict set removed_names [lindex $entry 0] 1
}
set moved {}
dict for {name cell} $start_cells {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    if {![dict exists $removed_names $name]} {
      lappend moved "$name lost"
    }
    continue
  }
  if {[list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]] ne $cell} {
    lappend moved "$name changed"
  }
}
if {[llength $moved]} {
  utl::error FLW 967 "[llength $moved] cells of 1.0 moved or changed: [lrange $moved 0 4]"
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 968 "[$inst getName] has [[$iterm getMTerm] getName] on no net."
    }
  }
}

foreach name [dict keys $changed_nets] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset changed_nets $name
  }
}

set added 0
foreach inst [$block getInsts] {
  if {[string match "${prefix}*" [$inst getName]] && ![string match "${prefix}FILL_*" [$inst getName]]} {
    incr added
  }
}
utl::info FLW 969 "$added logic cells added, [llength $removed_cells] cells removed, [dict size $changed_nets] nets to route; no cell of 1.0 moved."

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# A changed net is routed afresh. Its old wire would leave stubs on pins that
# it no longer has, which the router cannot remove around held wires.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed_nets $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set out [open $::env(ECO_CHANGED_NETS) w]
puts $out [join [lsort [dict keys $changed_nets]] "\n"]
close $out

set out [open $::env(ECO_REMOVED_CELLS) w]
puts $out [join [lsort $removed_cells] "\n"]
close $out

write_db $::env(ECO_PATCHED_ODB)
