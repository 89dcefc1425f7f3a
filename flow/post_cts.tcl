# ==============================================================================
# post_cts.tcl
# Constraints on the built tree, then timing repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which the
# SDC can only compute once the tree exists, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

global_connect
