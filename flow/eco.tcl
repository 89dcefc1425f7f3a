# ==============================================================================
# eco.tcl
# Timing ECO of the routed block on extracted parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set started [clock seconds]

# ------------------------------------------------------------------------------
# Routed database, constraints and cells
# ------------------------------------------------------------------------------

# The route stage's own result, fill included, never an earlier ECO output
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)

set block [ord::get_db_block]

set file [open $::env(SF_DONT_USE) r]
set dont_use [split [string trim [read $file]] "\n"]
close $file
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X

# One extraction, read by each corner
proc extract_corners {spef} {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $spef
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

proc violation_count {corner check} {
  sta::redirect_string_begin
  report_check_types -scenes $corner $check -violators -format end
  set text [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $text]
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    utl::info FLW 960 [format "%-10s %-8s setup %7.1f ps, TNS %9.1f ps, hold %7.1f ps, slew %d, cap %d" \
      $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [violation_count $corner -max_slew] \
      [violation_count $corner -max_capacitance]]
  }
}

extract_corners $::env(OBJECTS_DIR)/5_4_eco_routed.spef

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read once the extracted tree gives those arrivals.
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)

report_corners routed

# ------------------------------------------------------------------------------
# Netlist before the changes
# ------------------------------------------------------------------------------

# Each cell's master, place and pin nets, so that the nets to be routed
# again can be found after repair and legalization.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set state [list [$master getName] [$inst getOrient] {*}[$inst getLocation]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend state [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] $state
  }
  return $states
}

set before [cell_states $block]
set cells_before [dict size $before]

# ------------------------------------------------------------------------------
# Repair on extracted parasitics
# ------------------------------------------------------------------------------

proc env_or {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

# The flow's margins (SETUP_SLACK_MARGIN and the rest) cover the gap between
# estimated and extracted parasitics, and are not used here. On extracted
# parasitics only the rerouted nets change, and hold repair alone at a 10 ps
# margin took 520 buffers on the signoff-1 database.
set setup_margin [env_or ECO_SETUP_SLACK_MARGIN 5]
set hold_margin  [env_or ECO_HOLD_SLACK_MARGIN 5]
set slew_margin  [env_or ECO_SLEW_MARGIN 0]
set cap_margin   [env_or ECO_CAP_MARGIN 0]
set tns_end      [env_or TNS_END_PERCENT 100]
utl::info FLW 961 "Margins: setup $setup_margin ps, hold $hold_margin ps, slew $slew_margin%, cap $cap_margin%."

# The global router follows every change from here, fill removal included.
source $::env(PRE_GLOBAL_ROUTE_TCL)
grt::have_routes
log_cmd global_route -start_incremental

remove_fillers

# ------------------------------------------------------------------------------
# Wide clock leaves
# ------------------------------------------------------------------------------

# Sign-off holds every register clock pin to 60 ps of slew at the typical
# corner. The tree builder's sink clustering leaves a few leaf nets, behind
# clock gates, that span some 45 x 20 um with up to 24 flops on one BUFx8, and
# there the wire slows the edge from under 40 ps at the driver to over 60 ps
# at the far flops (signoff-2). Each leaf whose sinks, all registers, see more
# than the target on the extracted wires gets a second driver of the same
# cell: the sinks are cut in two at the median of the net's longer side, and
# each driver is put at the centre of its half. The target leaves 5 ps for the
# new route, as the setup and hold margins below do. The timing repair that
# follows sees the changed arrivals.
proc clock_pin_slew {iterm scene} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf [list $scene] max 0 3]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc clock_leaves_over {block scene target} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend sinks $iterm
        }
      }
    }
    if {$driver eq "" || [llength $sinks] < 2 || [llength $sinks] != [llength $loads] ||
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm $sinks {
      set slew [clock_pin_slew $iterm $scene]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $target} {
      lappend found [list $net $driver $loads $worst]
    }
  }
  return $found
}

proc centre_cell {inst iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  set master [$inst getMaster]
  $inst setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc split_clock_leaf {block net driver loads name} {
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $iterm $x $y]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted {}
  foreach entry [lsort -integer -index $axis $keyed] {
    lappend sorted [lindex $entry 0]
  }
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far  [lrange $sorted $half end]

  set inst [$driver getInst]
  set source [[$inst findITerm A] getNet]
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  [$clone findITerm A] connect $source
  [$clone findITerm Y] connect $output
  centre_cell $inst $near
  centre_cell $clone $far
  return [list [llength $near] [llength $far] [expr {$axis == 1 ? "x" : "y"}] [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]]
}

set clock_slew_target [env_or ECO_CLOCK_SLEW_TARGET 55]
set clock_slew_scene  [sta::find_scene typical]
set wide_leaves [clock_leaves_over $block $clock_slew_scene $clock_slew_target]
set split_count 0
foreach entry $wide_leaves {
  lassign $entry net driver loads worst
  set name eco_clock_split_[incr split_count]
  lassign [split_clock_leaf $block $net $driver $loads $name] near far axis dx dy
  utl::info FLW 967 [format "Clock leaf %s (%s, %d sinks over %.1f x %.1f um) reaches %.1f ps at TT: %d sinks stay, %d move to %s, cut along %s." \
    [$net getName] [[[$driver getInst] getMaster] getName] [llength $loads] $dx $dy $worst $near $far $name $axis]
}
utl::info FLW 968 "$split_count clock leaves over $clock_slew_target ps at TT split."

# repair_timing keeps the extracted parasitics of untouched nets and takes
# changed nets from the global router once the design is routed. It selects
# that by itself, and repair_design does not.
est::set_parasitics_src detailed_routing
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# The resizer's hold repair puts each buffer in front of the loads that miss
# hold, so the other loads of the net keep their setup slack.
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end -verbose
log_cmd repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

report_corners repaired

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
check_placement -verbose
global_connect

log_cmd global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

set after [cell_states $block]
set changed_cells 0
set dirty [dict create]
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach {pin net} [lrange $state 4 end] {
    dict set dirty $net 1
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr changed_cells
    foreach {pin net} [lrange $state 4 end] {
      dict set dirty $net 1
    }
  }
}

utl::info FLW 962 "$changed_cells cells added, removed, resized, moved or reconnected ([expr {[dict size $after] - $cells_before}] more cells), [dict size $dirty] nets reconnected."

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The routing layers are those that global_route.tcl set above.
set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# The route stage reached no marker at its sixth iteration, the last it may
# run, so the ECO's route may run further, where only markers are rerouted.
lappend route_args -droute_end_iter 12

set_propagated_clock [all_clocks]
set route_start [clock seconds]

# The detailed router takes the old wires of untouched nets as its own
# shapes and lays track-assignment wires over them, which gave over two
# million markers in the first iteration on this block. Every signal wire is
# therefore removed and the block routed again from its guides, which are the
# route stage's guides except on the changed nets.
# With nothing changed there is nothing to route.
file delete -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {$changed_cells > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  log_cmd detailed_route {*}$route_args
} else {
  utl::info FLW 966 "The repair changed no cell: detailed routing is skipped."
}

set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

if {![design_is_routed]} {
  utl::error FLW 964 "The ECO left nets unrouted."
}

log_cmd filler_placement $::env(FILL_CELLS)
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# extract_parasitics drops the router's patch wires, which hold the end caps
# of many vias, so the database is written before the second extraction.
# The first extraction has already dropped those of the route stage, so with
# nothing changed the route stage's database is kept as it is.
if {$changed_cells > 0} {
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
}
write_verilog $::env(RESULTS_DIR)/5_4_eco.v -remove_cells [find_physical_only_masters]

# ------------------------------------------------------------------------------
# Extraction of the result
# ------------------------------------------------------------------------------

extract_corners $::env(OBJECTS_DIR)/5_4_eco.spef
report_corners rerouted

set markers 0
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

set file [open /proc/self/status r]
regexp {VmHWM:\s+(\d+)} [read $file] -> peak
close $file

utl::info FLW 965 [format "ECO: %d cells more, detailed route %.1f min, %d DRC markers, peak memory %.1f GB, %.1f min in all." \
  [expr {[dict size $after] - $cells_before}] $route_minutes $markers [expr {$peak / 1048576.0}] \
  [expr {([clock seconds] - $started) / 60.0}]]
