# ==============================================================================
# views.tcl
# Hand-off views of snoop_filter, one per session
# ==============================================================================

set view   $::env(VIEW)
set output $::env(VIEW_OUTPUT)

# ==============================================================================
# Libraries and database
# ==============================================================================

# Each timing model is written with its own corner alone. With several corners
# loaded, the fast model takes the slow clock-to-output and hides hold misses
# at the top level.
source $::env(VIEW_KIT)/liberty_suppressions.tcl
set corners $::env(VIEW_CORNERS)
if {[llength $corners]} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach file $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $file
  }
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# ==============================================================================
# Timing setup
# ==============================================================================

# Extracted parasitics for each corner, or placement estimates where no SPEF
# is given (a database before routing). Port budgets count from the mean
# clock arrival, which the SDC finds only on the built tree.
proc read_timing {corners sdc} {
  set estimated {}
  foreach corner $corners {
    set spef $::env(VIEW_SPEF_$corner)
    if {$spef eq ""} {
      lappend estimated $corner
    } else {
      read_spef -corner $corner $spef
    }
  }
  if {[llength $estimated]} {
    utl::warn FLW 951 "No SPEF given for $estimated: parasitics are estimated from placement, so this view is an estimate."
    source $::env(VIEW_KIT)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  set ::clock_tree_built 1
  read_sdc $sdc
}

if {$view ni {lef netlist spef liberty sdc}} {
  utl::error FLW 953 "Unknown view '$view': lef, netlist, spef, liberty or sdc."
}

# ==============================================================================
# Abstract LEF
# ==============================================================================

# Every layer that holds a shape is obstructed over the whole block, so the
# top level reaches the block only at its pins.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
}

# ==============================================================================
# Netlist
# ==============================================================================

# Taps, fillers and decaps carry no logic and have no Liberty view.
if {$view eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output
}

# ==============================================================================
# Parasitics
# ==============================================================================

# OpenRCX skips every net without wires. On a database before detailed routing
# it writes no SPEF and still ends without an error, so such a database is
# refused here.
if {$view eq "spef"} {
  set routed 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  if {[llength $unrouted]} {
    utl::error FLW 952 "$::env(VIEW_ODB) is not routed: [llength $unrouted] signal nets have no wires and $routed have, for example [lrange $unrouted 0 2]. Parasitics come only from the routed database."
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  write_spef $output
  file delete [$block getName].totCap
}

# ==============================================================================
# Timing model
# ==============================================================================

if {$view eq "liberty"} {
  set corner [lindex $corners 0]
  read_timing $corner $::env(VIEW_SDC)
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -scene $corner -library_name [$block getName]_$corner \
    -cell_name [$block getName] $output
}

# ==============================================================================
# Constraints
# ==============================================================================

# The reference pins of the port budgets are resolved on this database, so the
# written file stands alone, without the helper procedures that the SDC sources.
if {$view eq "sdc"} {
  read_timing $corners $::env(VIEW_SDC)
  write_sdc -no_timestamp $output
}
