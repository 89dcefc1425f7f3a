# ============================================================================
# scan_si_wrong_net.tcl
# Chain 6 with one scan input on the wrong net
# ============================================================================

# The SI pin of the 100th flop of chain 6 is moved from the 99th flop's QN
# to the 98th flop's QN, so the 99th flop drops out of the chain.

set flops [chain_flops 6 100]

set flop  [lindex $flops 99]
set wrong [[[lindex $flops 97] findITerm QN] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $wrong
utl::info FLW 982 "SI of [$flop getName] moved to [$wrong getName]."
