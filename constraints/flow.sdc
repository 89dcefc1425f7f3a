# ============================================================================
# flow.sdc
# Functional constraints for the flow, scan enable free
# ============================================================================

# The flow reads this file alone, and sign-off reads func.sdc, which sources it
# and holds scan_en low. Left free here, scan_en keeps the shift paths timed
# through placement and the tree, so they get hold repair as well.

# ============================================================================
# Clocks
# ============================================================================

# core_clk
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]

# csr_clk
# csr_clk is divided outside the block from the core_clk source, and its rising
# edges coincide with every second core_clk edge. It is a primary clock on its
# own port, so the paths between the two clocks are timed as synchronous.
create_clock -name csr_clk  -period 2222 -waveform {0 1111}  [get_ports csr_clk]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

# Cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# SRAM macros
# The fakeram macros have one typical view for every corner, so they get 10 %.
set fakeram [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $fakeram
set_timing_derate -late  -cell_delay 1.10 $fakeram

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# core_clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Request channel
set request_in  [get_ports req_* -filter "direction == input"]
set request_out [get_ports req_* -filter "direction == output"]
set_input_delay  {*}$core_edge -max 450 $request_in
set_input_delay  {*}$core_edge -min   0 $request_in
set_output_delay {*}$core_edge -max 500 $request_out
set_output_delay {*}$core_edge -min   0 $request_out

# Response channel
set response_in  [get_ports rsp_* -filter "direction == input"]
set response_out [get_ports rsp_* -filter "direction == output"]
set_input_delay  {*}$core_edge -max 450 $response_in
set_input_delay  {*}$core_edge -min   0 $response_in
set_output_delay {*}$core_edge -max 500 $response_out
set_output_delay {*}$core_edge -min   0 $response_out

# Snoop channel
set snoop_in  [get_ports snp_* -filter "direction == input"]
set snoop_out [get_ports snp_* -filter "direction == output"]
set_input_delay  {*}$core_edge -max 450 $snoop_in
set_input_delay  {*}$core_edge -min   0 $snoop_in
set_output_delay {*}$core_edge -max 500 $snoop_out
set_output_delay {*}$core_edge -min   0 $snoop_out

# Scan
# Chains 0 to 14 hold core_clk flops. Chain 15 holds the CSR flops and is
# timed under csr_clk interfaces below.
set scan_in  [get_ports scan_in* -filter "full_name !~ *15*"]
set scan_out [get_ports scan_out* -filter "full_name !~ *15*"]
set_input_delay  {*}$core_edge -max 555.5 $scan_in
set_input_delay  {*}$core_edge -min     0 $scan_in
set_output_delay {*}$core_edge -max 555.5 $scan_out
set_output_delay {*}$core_edge -min     0 $scan_out

# scan_en is a static test-mode level that fans out to every scan flop. The
# flow times it from the edge itself, because sign-off holds it by case
# analysis in both modes and never times its switching, and a half-period
# budget here only grows a repair tree that the design does not need.
set_input_delay  {*}$core_edge -max 0 [get_ports scan_en]

# Core reset
# core_rst_n is asynchronous, so its delay is 0 and its bound is the
# set_max_delay under Resets, which counts from this arrival.
set_input_delay  {*}$core_edge 0 [get_ports core_rst_n]

# ============================================================================
# csr_clk interfaces
# ============================================================================

set csr_edge [at_mean_arrival csr_clk]

# AXI4-Lite
set axi_in  [get_ports s_axi_* -filter "direction == input"]
set axi_out [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$csr_edge -max 1000 $axi_in
set_input_delay  {*}$csr_edge -min    0 $axi_in
set_output_delay {*}$csr_edge -max 1000 $axi_out
set_output_delay {*}$csr_edge -min    0 $axi_out

# CSR scan chain
set csr_scan_in  [get_ports {scan_in[15]}]
set csr_scan_out [get_ports {scan_out[15]}]
set_input_delay  {*}$csr_edge -max 555.5 $csr_scan_in
set_input_delay  {*}$csr_edge -min     0 $csr_scan_in
set_output_delay {*}$csr_edge -max 555.5 $csr_scan_out
set_output_delay {*}$csr_edge -min     0 $csr_scan_out

# CSR reset
# csr_rst_n is asynchronous, so its delay is 0 and its bound is the
# set_max_delay under Resets, which counts from this arrival.
set_input_delay  {*}$csr_edge 0 [get_ports csr_rst_n]

# ============================================================================
# Resets
# ============================================================================

# core_rst_n and csr_rst_n are asynchronous and feed only their two-flop
# synchronizers. Their path from the pin is bounded to one core_clk period,
# with clock latency left out.
set resets [get_ports *_rst_n]
set_max_delay 1111 -ignore_clock_latency -from $resets

# The second synchronizer stage absorbs a first stage that changes in its hold
# window, so the hold check on the reset pins is removed.
set_false_path -hold -from $resets
