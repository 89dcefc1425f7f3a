# ============================================================================
# apply_case.tcl
# Netlist copy changed by a test case script
# ============================================================================

source [file join [file dirname [info script]] read_netlist.tcl]
source $::env(SF_CASE)
write_verilog $::env(SF_NETLIST_OUT)
