# ==============================================================================
# eco_vt.tcl
# Setup repair by threshold-voltage swaps on the ECO's rerouted database
# ==============================================================================

# The ECO routes the whole block again, and the new wires move the worst
# setup by as much as 27 ps from the figure that its repair read, which took
# the changed nets from the global router (eco-4: +22.7 ps repaired, -4.0 ps
# rerouted at SS). A cell in another threshold-voltage flavour of the same
# function and drive has the same footprint and pins, so a swap leaves the
# placement and every wire as they are. This stage swaps cells on the paths
# that miss the setup margin, times the result on the ECO's own extraction
# of the unchanged wires, and stops on any change other than such a swap.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)

set block [ord::get_db_block]
set dont_use_file [open $::env(SF_DONT_USE) r]
set dont_use [split [string trim [read $dont_use_file]] "\n"]
close $dont_use_file
set_dont_use $dont_use

# The wires are the ECO's, so its second extraction times them exactly.
proc read_eco_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco.spef
  }
}

read_eco_parasitics
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)

proc report_slacks {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 970 [format "%-8s %-8s setup %7.1f ps, hold %7.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}

report_slacks rerouted

# Each cell's master, orientation and place
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getMaster] [$inst getOrient] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------

set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_SLACK_MARGIN] ? $::env(ECO_SETUP_SLACK_MARGIN) : 5}]

# Every swap reaches the global router through its database callbacks, which
# crash it unless it has been started, so it is started as in the ECO. It is
# not ended, and the resizer's repair_timing is not used: both rebuild the
# global routes of the nets on a swapped cell and remove their detailed
# wires (five nets for one swapped flop, in eco-4). A plain swapMaster keeps
# the wires and the extracted parasitics of its nets.
source $::env(PRE_GLOBAL_ROUTE_TCL)
grt::have_routes
log_cmd global_route -start_incremental

set ::dont_use_names [dict create]
foreach name $dont_use {
  dict set ::dont_use_names $name 1
}

proc worst_setup {} {
  set worst 1.0
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] max])}]
  }
  return [expr {$worst * 1e12}]
}

proc worst_holds {} {
  lmap corner $::env(CORNERS) {
    expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}
  }
}

# Faster flavours of a master with the same footprint: RVT to LVT and SLVT,
# LVT to SLVT, approved cells only
proc faster_masters {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
    return {}
  }
  set found {}
  foreach next [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if {$other ne "NULL" && ![dict exists $::dont_use_names [$other getName]] &&
        [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]} {
      lappend found $other
    }
  }
  return $found
}

# Data cells of the worst setup path: those whose outputs drive signal nets,
# so the clock tree is left alone
proc worst_path_cells {} {
  set cells {}
  set end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  foreach pin [[$end path] pins] {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst in $cells} {
      continue
    }
    set data 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set data 1
      }
    }
    if {$data} {
      lappend cells $inst
    }
  }
  return $cells
}

# Each round tries every faster flavour of every data cell on the worst path
# and keeps the one that raises the worst setup slack most, provided that no
# corner's worst hold slack falls.
set swap_rounds 0
while {[worst_setup] < $setup_margin && $swap_rounds < 50} {
  incr swap_rounds
  set setup [worst_setup]
  set holds [worst_holds]
  set best ""
  set best_setup $setup
  foreach inst [worst_path_cells] {
    set master [$inst getMaster]
    foreach other [faster_masters $master] {
      $inst swapMaster $other
      set trial [worst_setup]
      set kept 1
      foreach hold [worst_holds] before $holds {
        if {$hold < $before} {
          set kept 0
        }
      }
      if {$kept && $trial > $best_setup} {
        set best [list $inst $other]
        set best_setup $trial
      }
      $inst swapMaster $master
    }
  }
  if {$best eq ""} {
    utl::warn FLW 974 [format "No flavour swap on the worst path raises the worst setup slack of %.1f ps." $setup]
    break
  }
  lassign $best inst other
  $inst swapMaster $other
  utl::info FLW 975 [format "Round %d: %s to %s, worst setup %.1f to %.1f ps." \
    $swap_rounds [$inst getName] [$other getName] $setup $best_setup]
}

# The extraction of the unchanged wires is read again for the figures.
read_eco_parasitics
report_slacks swapped

# ------------------------------------------------------------------------------
# Only swaps
# ------------------------------------------------------------------------------

# A swap keeps the name, the place, the orientation and the size, and takes a
# master of the same name apart from the flavour suffix (_L, _R or _SL). Every
# net with more than one pin keeps its wires.
set swaps 0
set others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    lappend others "$name added"
    continue
  }
  lassign [dict get $cells $name] master orient x y
  set now [$inst getMaster]
  if {[$inst getOrient] ne $orient || [lrange [$inst getLocation] 0 1] ne [list $x $y]} {
    lappend others "$name moved"
  } elseif {$now ne $master} {
    regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
    regsub {_ASAP7_75t_(L|R|SL)$} [$now getName] {} now_base
    if {$base ne $now_base || [$now getWidth] != [$master getWidth] || [$now getHeight] != [$master getHeight]} {
      lappend others "$name [$master getName] -> [$now getName]"
    } else {
      utl::info FLW 971 "$name: [$master getName] -> [$now getName]"
      incr swaps
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend others "[$net getName] without wires"
  }
}
set kept [expr {[llength [$block getInsts]] - [llength [lsearch -all $others "* added"]]}]
if {$kept < [dict size $cells]} {
  lappend others "[expr {[dict size $cells] - $kept}] cells removed"
}
if {[llength $others]} {
  utl::error FLW 972 "The swap stage changed more than flavours: [lrange $others 0 4]"
}
utl::info FLW 973 "$swaps cells swapped to another threshold-voltage flavour, none moved, added or removed, and every net keeps its wires."

write_db $::env(RESULTS_DIR)/5_5_eco_vt.odb
write_verilog $::env(RESULTS_DIR)/5_5_eco_vt.v -remove_cells [find_physical_only_masters]
