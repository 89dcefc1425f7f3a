# ============================================================================
# scan_out_shared_net.tcl
# A scan_out port joined to its last flop's net
# ============================================================================

# The port buffer of the first scan_out whose last flop also feeds logic is
# removed, and the port joins the flop's net. Chains whose last flop drives
# only the port buffer would still pass, so they are skipped.

set block  [ord::get_db_block]
set chosen "NULL"
for {set chain 0} {$chain < 16 && $chosen eq "NULL"} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
      set shared [[$buffer findITerm A] getNet]
      if {[llength [$shared getITerms]] > 2} {
        set chosen $port
      }
    }
  }
}
if {$chosen eq "NULL"} {
  utl::error FLW 985 "No scan_out port has a last flop that also feeds logic."
}

# Destroying the port's own net would take the port with it, so the loads
# and driver of the shared net move onto the port's net instead.
set port_net [$chosen getNet]
odb::dbInst_destroy $buffer
foreach iterm [$shared getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy $shared
utl::info FLW 986 "[$chosen getName] joined to the net of its last flop."
