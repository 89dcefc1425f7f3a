# ============================================================================
# scan_si_wrong_net.tcl
# Chain 6 with one scan input on the wrong net
# ============================================================================

# The SI pin of the 100th flop of chain 6 is moved from the 99th flop's QN
# to the 98th flop's QN, so the 99th flop drops out of the chain.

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
set net   [[$block findBTerm "scan_in\[6\]"] getNet]
set flops {}
while {[llength $flops] < 100} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    utl::error FLW 981 "Chain 6 ends after [llength $flops] flops."
  }
  lappend flops $flop
  set net [[$flop findITerm QN] getNet]
}

set flop  [lindex $flops 99]
set wrong [[[lindex $flops 97] findITerm QN] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $wrong
utl::info FLW 982 "SI of [$flop getName] moved to [$wrong getName]."
