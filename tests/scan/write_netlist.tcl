# ============================================================================
# write_netlist.tcl
# Verilog netlist of a placed or routed database
# ============================================================================

read_db $::env(SF_ODB)
write_verilog $::env(SF_NETLIST_OUT)
