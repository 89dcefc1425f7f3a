# ==============================================================================
# route_changed.tcl
# Routing of changed ECO nets around held wires
# ==============================================================================

# The detailed router, run on the whole database, lays new wires over kept
# ones and moves neighbours and clock trunks. The changed nets are therefore
# routed in a scratch session read from the patched database's DEF, with
# every other net made special so that its wires are fixed obstacles, and
# their new wires are then copied into the patched database.

set started [clock seconds]
set work $::env(ECO_WORK)
file mkdir $work
set_thread_count $::env(ECO_THREADS)

proc read_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set file [open $::env(ECO_CHANGED_NETS) r]
set changed [dict create]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} {
    dict set changed [string trim $line] 1
  }
}
close $file
if {[dict size $changed] == 0} {
  utl::error FLW 980 "$::env(ECO_CHANGED_NETS) lists no net."
}

# The patched database is opened as a database of its own, so that
# OpenROAD's database is left empty for the scratch session.
set patched_db [read_database $::env(ECO_PATCHED_ODB)]
set patched_block [[$patched_db getChip] getBlock]
foreach name [dict keys $changed] {
  set net [$patched_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "Listed net $name is not in the patched database."
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 982 "Listed net $name is a supply or special net."
  }
}

# An unlisted net without wires would stay open.
set unrouted {}
foreach net [$patched_block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $changed [$net getName]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 983 "[llength $unrouted] unlisted nets with two or more pins have no wires: [join [lrange $unrouted 0 4] {, }]"
}
utl::info FLW 984 "[dict size $changed] changed nets to route, [llength [$patched_block getNets]] nets in all."

odb::write_def $patched_block $work/patched.def
odb::dbDatabase_destroy $patched_db

# ------------------------------------------------------------------------------
# Scratch session
# ------------------------------------------------------------------------------

# Read from the DEF, because the database keeps the route stage's guides on
# every net, and the detailed router stops at those of the held nets
# (DRT-0218, guide is not connected to design). The DEF also carries the
# released track grid, whose M4 and M6 offsets differ from the platform's
# make_tracks, so no tracks are made here.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {
  asap7_tech_1x_201209.lef
  asap7sc7p5t_28_L_1x_220121a.lef
  fakeram7_256x256.lef
  fakeram_256x64.lef
  asap7sc7p5t_28_R_1x_220121a.lef
  asap7sc7p5t_28_SL_1x_220121a.lef
} {
  read_lef $lef_dir/$lef
}
read_def $work/patched.def
set block [ord::get_db_block]
set tech  [$block getTech]

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------

set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

# Patch rectangles, which dbWirePathItr leaves out and the decoder can't
# return to Tcl. Each is a RECT record (opcode 14 of odb's wire encoding)
# followed by three operands: four offsets from the last point of its path.
proc wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [incr i]] \
        [$wire getData [incr i]] [$wire getData [incr i]]]
    }
  }
  if {![llength $offsets]} {
    return {}
  }
  set patches {}
  $::decoder begin $wire
  while {[set opcode [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      lassign [$::decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$::decoder getPoint_ext] x y
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets [llength $patches]] dx1 dy1 dx2 dy2
      lappend patches [list [$::decoder getLayer] \
        [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
        [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    }
  }
  return [list $offsets $patches]
}

# Every shape of a wire: {layer x1 y1 x2 y2} or {via x y}
proc wire_shapes {wire} {
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$::path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list $via [$point x] [$point y]]
      } else {
        set box [$shape getBox]
        lappend shapes [list [$::path_shape cget -layer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [concat $shapes [lindex [wire_patches $wire] 1]]
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Every net off the list becomes special, with its wire replaced by special
# wires of the same shapes, so that the routers leave it alone and the
# detailed router takes its shapes as fixed obstacles.
# ------------------------------------------------------------------------------
# Corner spacing against held wires
# ------------------------------------------------------------------------------

# The detailed router keeps no corner spacing between its wires and special
# wires: its check reads none there, and sign-off found 72 such corners at
# the new wires of eco11-1. The kit's technology LEF (LEF58_CORNERSPACING,
# CONVEXCORNER) keeps convex corners of different nets 20 nm apart on M2 and
# M3, where neighbouring tracks leave 18 nm, and 40 nm apart on M4 to M7.
# The held shapes on those layers near the changed nets are therefore kept on
# a grid, every round of routing is checked against them and among the
# changed nets, and each corner found too close becomes a small routing
# obstruction for the next round.
set units [$block getDbUnitsPerMicron]
set corner_layers [dict create]
foreach {layer spacing} {M2 0.020 M3 0.020 M4 0.040 M5 0.040 M6 0.040 M7 0.040} {
  dict set corner_layers $layer [expr {round($spacing * $units)}]
}
set grid_step [expr {2 * $units}]
set window_margin [expr {10 * $units}]

set window {}
foreach name [dict keys $changed] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {![llength $window]} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $window x1 y1 x2 y2
      set window [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
  }
}
lassign $window x1 y1 x2 y2
set window [list [expr {$x1 - $window_margin}] [expr {$y1 - $window_margin}] \
  [expr {$x2 + $window_margin}] [expr {$y2 + $window_margin}]]

# Metal of a via on each layer, {layer x1 y1 x2 y2} about its origin
set via_metal [dict create]
proc via_boxes {via x y} {
  set name [$via getName]
  if {![dict exists $::via_metal $name]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::via_metal $name $boxes
  }
  lmap box [dict get $::via_metal $name] {
    lassign $box layer bx1 by1 bx2 by2
    list $layer [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] [expr {$y + $by2}]
  }
}

# Shapes as {layer x1 y1 x2 y2} on the checked layers, vias as their metal
proc metal_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[llength $shape] == 3} {
      set found [via_boxes {*}$shape]
    } else {
      set found [list [lreplace $shape 0 0 [[lindex $shape 0] getName]]]
    }
    foreach box $found {
      if {[dict exists $::corner_layers [lindex $box 0]]} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set held_grid [dict create]
proc grid_add {grid_name box net} {
  upvar #0 $grid_name grid
  lassign $box layer x1 y1 x2 y2
  lassign $::window wx1 wy1 wx2 wy2
  if {$x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} {
    return
  }
  for {set gx [expr {$x1 / $::grid_step}]} {$gx <= $x2 / $::grid_step} {incr gx} {
    for {set gy [expr {$y1 / $::grid_step}]} {$gy <= $y2 / $::grid_step} {incr gy} {
      dict lappend grid $layer,$gx,$gy [list $x1 $y1 $x2 $y2 $net]
    }
  }
}

# Rectangles of a grid within reach of a box, {x1 y1 x2 y2 net}
proc grid_near {grid_name layer x1 y1 x2 y2 reach} {
  upvar #0 $grid_name grid
  set found [dict create]
  for {set gx [expr {($x1 - $reach) / $::grid_step}]} {$gx <= ($x2 + $reach) / $::grid_step} {incr gx} {
    for {set gy [expr {($y1 - $reach) / $::grid_step}]} {$gy <= ($y2 + $reach) / $::grid_step} {incr gy} {
      if {[dict exists $grid $layer,$gx,$gy]} {
        foreach rect [dict get $grid $layer,$gx,$gy] {
          dict set found $rect 1
        }
      }
    }
  }
  dict keys $found
}

# Supply shapes of the original special nets
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        set boxes [via_boxes $via $x $y]
      } else {
        set boxes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach metal $boxes {
        if {[dict exists $corner_layers [lindex $metal 0]]} {
          grid_add held_grid $metal [$net getName]
        }
      }
    }
  }
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [wire_shapes $wire]
    foreach shape $shapes {
      odb::dbSBox_create $swire {*}$shape NONE
      incr held_shapes
    }
    foreach metal [metal_boxes $shapes] {
      grid_add held_grid $metal [$net getName]
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
utl::info FLW 985 "$held nets held as special nets, $held_shapes shapes."

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Obstructions of the rounds before, {layer x1 y1 x2 y2} in database units
set round $::env(ECO_ROUTE_ROUND)
set max_rounds $::env(ECO_ROUTE_ROUNDS)
set obstruction_file $work/obstructions.txt
set obstructions 0
if {$round > 1} {
  set file [open $obstruction_file r]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} {
      lassign $line layer x1 y1 x2 y2
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      incr obstructions
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 997 "Unread line in $obstruction_file: $line"
    }
  }
  close $file
}
file delete -force $work/round_state

# Without timing data the global router takes every net of type CLOCK as
# a clock net, so a listed leaf clock net runs from M4 up, where the route
# stage had put leaf nets on M2 and M3.
source [file dirname [file normalize [info script]]]/../flow/global_route.tcl
global_route -congestion_report_file $work/congestion.rpt -verbose

# Corners of changed nets' metal closer than the rule to another net's
# corner, held or changed. Two rectangles face corner to corner where their
# projections overlap on neither axis. A corner counts only where the same
# net's metal does not go on past it, since it is then no convex corner of
# the net's shape.
proc corner_violations {} {
  set ::new_grid [dict create]
  set own [dict create]
  foreach name [dict keys $::changed] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      foreach box [metal_boxes [wire_shapes $wire]] {
        grid_add ::new_grid $box $name
      }
    }
  }
  set found [dict create]
  dict for {key rects} $::new_grid {
    set layer [lindex [split $key ,] 0]
    set rule [dict get $::corner_layers $layer]
    foreach mine $rects {
      lassign $mine ax1 ay1 ax2 ay2 name
      set near [concat [grid_near ::held_grid $layer $ax1 $ay1 $ax2 $ay2 $rule] \
                       [grid_near ::new_grid $layer $ax1 $ay1 $ax2 $ay2 $rule]]
      foreach other $near {
        lassign $other bx1 by1 bx2 by2 other_net
        if {$other_net eq $name} {
          continue
        }
        set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {$dx < 0 || $dy < 0 || $dx * $dx + $dy * $dy >= $rule * $rule} {
          continue
        }
        # Facing corners, and the directions from each towards the other
        set sx [expr {$bx1 >= $ax2 ? 1 : -1}]
        set sy [expr {$by1 >= $ay2 ? 1 : -1}]
        set qx [expr {$sx > 0 ? $ax2 : $ax1}]
        set qy [expr {$sy > 0 ? $ay2 : $ay1}]
        set px [expr {$sx > 0 ? $bx1 : $bx2}]
        set py [expr {$sy > 0 ? $by1 : $by2}]
        if {![convex_corner $layer $name $mine $qx $qy $sx $sy] ||
            ![convex_corner $layer $other_net $other $px $py [expr {-$sx}] [expr {-$sy}]]} {
          continue
        }
        # Each pair once
        if {[dict exists $found [list $layer $other_net $name $px $py $qx $qy]]} {
          continue
        }
        dict set found [list $layer $name $other_net $qx $qy $px $py] 1
      }
    }
  }
  lsort [dict keys $found]
}

# The corner (x, y) of a net's rectangle is a convex corner of the net's
# metal unless another of its rectangles covers the point one unit past it
# along either edge, in the directions (sx, sy).
proc convex_corner {layer net rect x y sx sy} {
  set others [concat [grid_near ::held_grid $layer $x $y $x $y 1] [grid_near ::new_grid $layer $x $y $x $y 1]]
  foreach other $others {
    if {[lindex $other 4] ne $net || [lrange $other 0 3] eq [lrange $rect 0 3]} {
      continue
    }
    lassign $other x1 y1 x2 y2
    foreach {px py} [list [expr {$x + $sx}] $y $x [expr {$y + $sy}]] {
      if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
        return 0
      }
    }
  }
  return 1
}

# Rounds of routing. The detailed router reads the design once in a session
# and does not see obstructions made after that, so each round is a session
# of its own (eco.mk). The corners found in a round are closed by
# obstructions over the gap between the two corners, on their layer, which
# the next round makes before it routes, and from which the detailed router
# keeps its minimum spacing.
file delete -force $work/route_drc.rpt
detailed_route -output_drc $work/route_drc.rpt -verbose 1

# A marker whose sources include one of those obstructions is kept apart:
# an obstruction is no metal and is not spliced, so a wire over it breaks no
# rule in the layout, while the corner check above reads the real shapes.
# Every other marker stops the step. The router can put a wire over an
# obstruction where a pin gives it no other access.
set markers 0
set obstruction_markers 0
set crossed {}
if {[file exists $work/route_drc.rpt]} {
  set file [open $work/route_drc.rpt r]
  set report [read $file]
  close $file
  foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {^\s*violation type:.*\n\s*srcs:(.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $report] {
    if {[string match "*obstruction:*" $sources]} {
      incr obstruction_markers
      lappend crossed [list $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $units)}}]]
    } else {
      incr markers
    }
  }
  if {$markers + $obstruction_markers != [regexp -all -line {^\s*violation type:} $report]} {
    utl::error FLW 998 "Markers in $work/route_drc.rpt without a sources line."
  }
}
set corners [corner_violations]
utl::info FLW 994 "Routing round $round of at most $max_rounds: $markers markers, $obstruction_markers more over obstructions, [llength $corners] corners closer than the rule, $obstructions obstructions read."
set out [open $work/corners_round$round.txt w]
foreach corner $corners {
  lassign $corner layer name other_net qx qy px py
  puts $out [format "%s %s %s at (%.4f %.4f) and (%.4f %.4f) um" $layer $name $other_net \
    [expr {double($qx) / $units}] [expr {double($qy) / $units}] [expr {double($px) / $units}] [expr {double($py) / $units}]]
}
close $out

# An obstruction that a wire had to cross, at a pin with no other access,
# is dropped for the rounds after and not made again.
proc touches {a b} {
  lassign $a layer ax1 ay1 ax2 ay2
  lassign $b other bx1 by1 bx2 by2
  expr {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}
set dropped_file $work/dropped_obstructions.txt
set dropped {}
if {[file exists $dropped_file]} {
  set file [open $dropped_file r]
  set dropped [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
}

if {[llength $corners] && $markers == 0 && $round < $max_rounds} {
  set kept {}
  if {$round > 1} {
    set file [open $obstruction_file r]
    foreach line [lsearch -all -inline -not [split [read $file] "\n"] {}] {
      set hit 0
      foreach box $crossed {
        if {[touches $line $box]} {
          set hit 1
        }
      }
      if {$hit} {
        lappend dropped $line
      } else {
        lappend kept $line
      }
    }
    close $file
  }
  set out [open $dropped_file w]
  puts -nonewline $out [join [lmap line $dropped {string cat $line "\n"}] ""]
  close $out
  set out [open $obstruction_file w]
  foreach line $kept {
    puts $out $line
  }
  foreach corner $corners {
    lassign $corner layer name other_net qx qy px py
    set x1 [expr {min($qx, $px)}]
    set x2 [expr {max($qx, $px)}]
    set y1 [expr {min($qy, $py)}]
    set y2 [expr {max($qy, $py)}]
    if {$x2 == $x1} {
      incr x1 -1
      incr x2
    }
    if {$y2 == $y1} {
      incr y1 -1
      incr y2
    }
    if {[lsearch -exact $dropped "$layer $x1 $y1 $x2 $y2"] < 0} {
      puts $out "$layer $x1 $y1 $x2 $y2"
    }
  }
  close $out
  utl::info FLW 999 "[llength $dropped] obstructions dropped where a wire had to cross them."
  set out [open $work/round_state w]
  puts $out again
  close $out
  utl::info FLW 995 "[llength $corners] corners closed for round [expr {$round + 1}]."
  exit
}

write_db $work/scratch.odb

set routed 0
set missing {}
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr routed
  } else {
    lappend missing $name
  }
}
utl::info FLW 986 "$routed of [dict size $changed] changed nets routed, $markers markers."
if {$markers > 0} {
  utl::error FLW 987 "The detailed router left $markers markers, listed in $work/route_drc.rpt."
}
if {[llength $corners]} {
  utl::error FLW 996 "[llength $corners] corners of changed nets stay closer than the rule after $round rounds, listed in $work/corners_round$round.txt."
}
if {[llength $missing]} {
  utl::error FLW 988 "[llength $missing] changed nets have no wire after routing: [join [lrange $missing 0 4] {, }]"
}

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

# Decoded and encoded again, with layers, vias and rules found by name.
# The router writes plain paths only, so any other record stops the step.
set encoder [odb::dbWireEncoder]

proc shape_names {shapes} {
  lmap shape $shapes {
    lreplace $shape 0 0 [[lindex $shape 0] getName]
  }
}

proc copy_wire {source net} {
  set block [$net getBlock]
  set tech [$block getTech]
  set offsets [lindex [wire_patches $source] 0]
  set patches 0
  $::encoder begin [odb::dbWire_create $net]
  $::decoder begin $source
  while {[set opcode [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_PATH} {
      set layer [$tech findLayer [[$::decoder getLayer] getName]]
      set type [$::decoder getWireType]
      if {[$::decoder peek] == $::odb::dbWireDecoder_RULE} {
        $::decoder next
        set rule [$::decoder getRule]
        set name [[$rule getNonDefaultRule] getName]
        if {[$rule isBlockRule]} {
          set rules [$block findNonDefaultRule $name]
        } else {
          set rules [$tech findNonDefaultRule $name]
        }
        $::encoder newPath $layer $type [$rules getLayerRule $layer]
      } else {
        $::encoder newPath $layer $type
      }
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      $::encoder addPoint {*}[$::decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      $::encoder addPoint {*}[$::decoder getPoint_ext]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      $::encoder addTechVia [$tech findVia [[$::decoder getTechVia] getName]]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set via [$block findVia [[$::decoder getVia] getName]]
      if {$via eq "NULL"} {
        set via [odb::dbVia_copy $block [$::decoder getVia]]
      }
      $::encoder addVia $via
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      $::encoder addRect {*}[lindex $offsets $patches]
      incr patches
    } else {
      utl::error FLW 989 "Net [$net getName]: wire record $opcode is not copied."
    }
  }
  $::encoder end
}

# Copies, each checked shape by shape
set patched_db [read_database $::env(ECO_PATCHED_ODB)]
set patched_block [[$patched_db getChip] getBlock]
foreach name [dict keys $changed] {
  set net [$patched_block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set source [[$block findNet $name] getWire]
  copy_wire $source $net
  if {[shape_names [wire_shapes [$net getWire]]] ne [shape_names [wire_shapes $source]]} {
    utl::error FLW 990 "Net $name: the copied wire differs from the routed one."
  }
}
odb::write_db $patched_db $work/routed.odb
odb::dbDatabase_destroy $patched_db

# ------------------------------------------------------------------------------
# Check against the patched database
# ------------------------------------------------------------------------------

# Both databases are read again from their files. A net's wires are the same
# when its wire records and data, and its special boxes, are equal one for one.
proc same_wires {net other} {
  if {[$net isSpecial] != [$other isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  set other_wire [$other getWire]
  if {($wire eq "NULL") != ($other_wire eq "NULL")} {
    return 0
  }
  if {$wire ne "NULL"} {
    set length [$wire length]
    if {$length != [$other_wire length]} {
      return 0
    }
    for {set i 0} {$i < $length} {incr i} {
      if {[$wire getOpcode $i] != [$other_wire getOpcode $i] ||
          [$wire getData $i] != [$other_wire getData $i]} {
        return 0
      }
    }
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend boxes [box_record $box]
    }
  }
  set other_boxes {}
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      lappend other_boxes [box_record $box]
    }
  }
  return [expr {$boxes eq $other_boxes}]
}

proc box_record {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    set name [$via getName]
  } else {
    set name [[$box getTechLayer] getName]
  }
  list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
}

set before_db [read_database $::env(ECO_PATCHED_ODB)]
set after_db [read_database $work/routed.odb]
set before_block [[$before_db getChip] getBlock]
set after_block [[$after_db getChip] getBlock]

# Changed nets, listed or not
set changed_nets 0
set others {}
foreach net [$before_block getNets] {
  set name [$net getName]
  set other [$after_block findNet $name]
  if {$other ne "NULL" && [same_wires $net $other]} {
    continue
  }
  if {[dict exists $changed $name]} {
    incr changed_nets
  } else {
    lappend others $name
  }
}
if {[llength [$after_block getNets]] != [llength [$before_block getNets]]} {
  lappend others "[expr {[llength [$after_block getNets]] - [llength [$before_block getNets]]}] nets added"
}
# Listed nets without wires
set missing {}
foreach name [dict keys $changed] {
  if {[[$after_block findNet $name] getWire] eq "NULL"} {
    lappend missing $name
  }
}
odb::dbDatabase_destroy $before_db
odb::dbDatabase_destroy $after_db

if {[llength $others]} {
  utl::error FLW 991 "[llength $others] unlisted nets changed their wires: [join [lrange $others 0 4] {, }]"
}
if {[llength $missing]} {
  utl::error FLW 992 "[llength $missing] changed nets have no wire in the routed database: [join [lrange $missing 0 4] {, }]"
}

file rename -force $work/routed.odb $::env(ECO_ROUTED_ODB)
set out [open $work/round_state w]
puts $out done
close $out

# Summary
set file [open /proc/self/status r]
regexp {VmHWM:\s+(\d+)} [read $file] -> peak
close $file

utl::info FLW 993 [format "%d nets routed, %d nets changed, %d markers, %.1f min, peak memory %.1f GB." \
  $routed $changed_nets $markers [expr {([clock seconds] - $started) / 60.0}] [expr {$peak / 1048576.0}]]
