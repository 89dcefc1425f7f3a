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
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $swire {*}$shape NONE
      incr held_shapes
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

# Without timing data the global router takes every net of type CLOCK as
# a clock net, so a listed leaf clock net runs from M4 up, where the route
# stage had put leaf nets on M2 and M3.
source [file dirname [file normalize [info script]]]/../flow/global_route.tcl
global_route -congestion_report_file $work/congestion.rpt -verbose

file delete -force $work/route_drc.rpt
detailed_route -output_drc $work/route_drc.rpt -verbose 1

# Markers and routed nets
set markers 0
if {[file exists $work/route_drc.rpt]} {
  set file [open $work/route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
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

# Summary
set file [open /proc/self/status r]
regexp {VmHWM:\s+(\d+)} [read $file] -> peak
close $file

utl::info FLW 993 [format "%d nets routed, %d nets changed, %d markers, %.1f min, peak memory %.1f GB." \
  $routed $changed_nets $markers [expr {([clock seconds] - $started) / 60.0}] [expr {$peak / 1048576.0}]]
