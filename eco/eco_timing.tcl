# ==============================================================================
# eco_timing.tcl
# Slack of the ECO database in both modes
# ==============================================================================

# Extraction drops the router's patch wires from the database in memory, so
# this session writes no database.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_FINAL_REPORT_TCL)

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(ECO_TIMING_SPEF)
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_TIMING_SPEF)
}
set ::clock_tree_built 1

# One mode a session, since constraints read later add to those before
set mode $::env(ECO_TIMING_MODE)
set report [open $::env(ECO_TIMING_REPORT) w]
read_sdc $::env(ECO_TIMING_SDC)
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set line [format "%-6s %-8s setup %7.1f ps, hold %7.1f ps" $mode $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  utl::info FLW 950 $line
  puts $report $line
}

# Worst paths into the changed registers
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 5 \
    -to [get_pins $::env(ECO_TIMING_PINS)]]
  foreach path $paths {
    puts $report [format "%-6s %s %-40s %7.1f ps" $mode $delay [get_full_name [$path pin]] \
      [expr {[$path slack] * 1e12}]]
  }
}
close $report
