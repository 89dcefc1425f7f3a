# ============================================================================
# scan_se_tied_low.tcl
# Chain 9 with one scan enable tied low
# ============================================================================

# The 500th flop of chain 9 gets its SE pin from a new tie-low cell, so it
# captures its functional D input in every shift cycle.

# Next flop on the chain, past port buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match "BUF*" [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set flop [next_flop [[$inst findITerm Y] getNet]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

set block [ord::get_db_block]
set net   [[$block findBTerm "scan_in\[9\]"] getNet]
set flops {}
while {[llength $flops] < 500} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    utl::error FLW 983 "Chain 9 ends after [llength $flops] flops."
  }
  lappend flops $flop
  set net [[$flop findITerm QN] getNet]
}

set flop [lindex $flops 499]
set tie  [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
set low  [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
utl::info FLW 984 "SE of [$flop getName] tied low."
