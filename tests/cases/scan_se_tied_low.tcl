# ============================================================================
# scan_se_tied_low.tcl
# Chain 9 with one scan enable tied low
# ============================================================================

# The 500th flop of chain 9 gets its SE pin from a new tie-low cell, so it
# captures its functional D input in every shift cycle.

set block [ord::get_db_block]
set flops [chain_flops 9 500]

set flop [lindex $flops 499]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
set low  [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
utl::info FLW 984 "SE of [$flop getName] tied low."
