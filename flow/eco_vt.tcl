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
set approved_file [open $::env(SF_DONT_USE) r]
set_dont_use [split [string trim [read $approved_file]] "\n"]
close $approved_file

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

# The resizer's callbacks reach the global router on every swap, so it is
# started as in the ECO; the guides that it changes are not used again.
source $::env(PRE_GLOBAL_ROUTE_TCL)
grt::have_routes
log_cmd global_route -start_incremental
est::set_parasitics_src detailed_routing
log_cmd repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -verbose
log_cmd global_route -end_incremental

# The resizer took the swapped cells' nets from the global router; the
# extraction of the unchanged wires is read again for the figures.
read_eco_parasitics
report_slacks swapped

# ------------------------------------------------------------------------------
# Only swaps
# ------------------------------------------------------------------------------

# A swap keeps the name, the place, the orientation and the size, and takes a
# master of the same name apart from the flavour suffix (_L, _R or _SL).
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
set kept [expr {[llength [$block getInsts]] - [llength [lsearch -all $others "* added"]]}]
if {$kept < [dict size $cells]} {
  lappend others "[expr {[dict size $cells] - $kept}] cells removed"
}
if {[llength $others]} {
  utl::error FLW 972 "The swap stage changed more than flavours: [lrange $others 0 4]"
}
utl::info FLW 973 "$swaps cells swapped to another threshold-voltage flavour, none moved, added or removed."

write_db $::env(RESULTS_DIR)/5_5_eco_vt.odb
write_verilog $::env(RESULTS_DIR)/5_5_eco_vt.v -remove_cells [find_physical_only_masters]
