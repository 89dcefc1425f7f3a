# ============================================================================
# read_netlist.tcl
# Netlist linked against the kit's LEF views
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The walks need connectivity only, so no Liberty is read and the warning
# for each master without one is silenced.
suppress_message ORD 2011
read_verilog $::env(SF_NETLIST)
link_design snoop_filter
