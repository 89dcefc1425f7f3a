# ============================================================================
# scan_si_no_branch.tcl
# One clock group crossing without its SI branch
# ============================================================================

# The first SI branch buffer of the stitch is removed and its SI pin joins
# the previous flop's QN net directly.

set block  [ord::get_db_block]
set buffer "NULL"
foreach inst [$block getInsts] {
  if {[string match "scan_branch_*" [$inst getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq "NULL"} {
  utl::error FLW 987 "The database has no SI branch buffer."
}

# Hold buffers may sit between the branch buffer and the SI pin.
set net [[$buffer findITerm Y] getNet]
for {set depth 0} {$depth < 16} {incr depth} {
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {[[$load getMTerm] getName] eq "SI"} {
    break
  }
  set net [[[$load getInst] findITerm Y] getNet]
}
set shared [[$buffer findITerm A] getNet]
$load disconnect
$load connect $shared
utl::info FLW 988 "SI of [[$load getInst] getName] joined to [$shared getName]."
