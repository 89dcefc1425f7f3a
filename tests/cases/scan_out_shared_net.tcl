# ============================================================================
# scan_out_shared_net.tcl
# scan_out[3] joined to its last flop's net
# ============================================================================

# The port buffer of scan_out[3] is removed and the port joins the net that
# fed it, which is the QN net of the chain's last flop and also feeds logic.

set block  [ord::get_db_block]
set port   [$block findBTerm "scan_out\[3\]"]
set buffer "NULL"
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "NULL"} {
  utl::error FLW 985 "scan_out\[3\] has no driver to remove."
}
# Destroying the port's own net would take the port with it, so the loads
# and driver of the shared net move onto the port's net instead.
set shared   [[$buffer findITerm A] getNet]
set port_net [$port getNet]
odb::dbInst_destroy $buffer
foreach iterm [$shared getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy $shared
utl::info FLW 986 "scan_out\[3\] joined to the net of its last flop."
