# ============================================================================
# shift.sdc
# Scan shift mode for sign-off
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# core_clk
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]

# csr_clk
# Both clocks shift at the same rate from the tester, with coincident edges,
# so the chains are timed as synchronous paths.
create_clock -name csr_clk  -period 10000 -waveform {0 5000} [get_ports csr_clk]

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
# Mode
# ============================================================================

# scan_en is held high in shift mode, so every scan flop captures SI and the
# clock gates pass the clock through their test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Request, response, snoop and scan
# Chain 15 holds the CSR flops and is timed under csr_clk interfaces below.
set core_in  [get_ports {req_* rsp_* snp_* scan_en scan_in*} -filter "direction == input && full_name !~ scan_in?15?"]
set core_out [get_ports {req_* rsp_* snp_* scan_out*} -filter "direction == output && full_name !~ scan_out?15?"]
set_input_delay  {*}$core_edge -max 3000 $core_in
set_input_delay  {*}$core_edge -min    0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min    0 $core_out

# Core reset
# core_rst_n is asynchronous, so its delay is 0 and its bound is the
# set_max_delay under Resets, which counts from this arrival.
set_input_delay  {*}$core_edge 0 [get_ports core_rst_n]

# ============================================================================
# csr_clk interfaces
# ============================================================================

set csr_edge [at_mean_arrival csr_clk]

# AXI4-Lite and CSR scan chain
set axi_in  [get_ports {s_axi_* scan_in[15]} -filter "direction == input"]
set axi_out [get_ports {s_axi_* scan_out[15]} -filter "direction == output"]
set_input_delay  {*}$csr_edge -max 3000 $axi_in
set_input_delay  {*}$csr_edge -min    0 $axi_in
set_output_delay {*}$csr_edge -max 3000 $axi_out
set_output_delay {*}$csr_edge -min    0 $axi_out

# CSR reset
# csr_rst_n is asynchronous, so its delay is 0 and its bound is the
# set_max_delay under Resets, which counts from this arrival.
set_input_delay  {*}$csr_edge 0 [get_ports csr_rst_n]

# ============================================================================
# Resets
# ============================================================================

# core_rst_n and csr_rst_n are asynchronous and feed only their two-flop
# synchronizers. Their path from the pin is bounded to one functional core_clk period,
# with clock latency left out.
set resets [get_ports *_rst_n]
set_max_delay 1111 -ignore_clock_latency -from $resets

# The second synchronizer stage absorbs a first stage that changes in its hold
# window, so the hold check on the reset pins is removed.
set_false_path -hold -from $resets
