# ============================================================================
# views.sdc
# Constraints for writing and checking the timing models
# ============================================================================

if {![info exists ::views_check]} {

# ============================================================================
# Timing models
# ============================================================================

# write_timing_model folds the delay of a port's driving cell into every arc,
# and the top level then adds its own driver on top, so the models are written
# with ideal input drive. OpenSTA has no command that removes a driving cell,
# and a later set_drive does not override one, so set_driving_cell is ignored
# while the functional constraints are read. Loads and all budgets stay.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

} else {

# ============================================================================
# Model check clocks
# ============================================================================

# The flat block and its model are timed alike, with the clocks at the
# block's pins and every checked port delay 0, so that a slack differs only
# by what the model gets wrong.

# core_clk
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]

# csr_clk
# Divided outside the block with its rising edges on core_clk edges, as in
# the functional constraints.
create_clock -name csr_clk  -period 2222 -waveform {0 1111}  [get_ports csr_clk]

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]
set_propagated_clock [all_clocks]

# ============================================================================
# Mode, derates and load
# ============================================================================

# scan_en is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Cells and nets
# The models already contain the derates, so only the flat block gets them.
if {$::views_check eq "flat"} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -late  -net_delay  1.05

    # The fakeram macros have one typical view for every corner, so they get 10 %.
    set fakeram [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
    set_timing_derate -early -cell_delay 0.90 $fakeram
    set_timing_derate -late  -cell_delay 1.10 $fakeram
}

set_load 10 [all_outputs]

# ============================================================================
# core_clk ports
# ============================================================================

set core_in  [get_ports {req_* rsp_* snp_* scan_in*} -filter "direction == input && full_name !~ scan_in?15?"]
set core_out [get_ports {req_* rsp_* snp_* scan_out*} -filter "direction == output && full_name !~ scan_out?15?"]
set_input_delay  0 -clock core_clk $core_in
set_output_delay 0 -clock core_clk $core_out

# ============================================================================
# csr_clk ports
# ============================================================================

set csr_in  [get_ports {s_axi_* scan_in[15]} -filter "direction == input"]
set csr_out [get_ports {s_axi_* scan_out[15]} -filter "direction == output"]
set_input_delay  0 -clock csr_clk $csr_in
set_output_delay 0 -clock csr_clk $csr_out

}
