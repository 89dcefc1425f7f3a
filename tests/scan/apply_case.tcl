# ============================================================================
# apply_case.tcl
# Netlist copy changed by a test case script
# ============================================================================

source [file join [file dirname [info script]] read_netlist.tcl]

# First flops of a chain from its scan_in port, past port buffers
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

proc chain_flops {chain count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] < $count} {
    set flop [next_flop $net]
    if {$flop eq ""} {
      utl::error FLW 981 "Chain $chain ends after [llength $flops] flops."
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

source $::env(SF_CASE)
write_verilog $::env(SF_NETLIST_OUT)
