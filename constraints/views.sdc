# ============================================================================
# views.sdc
# Constraints for writing and checking the timing models
# ============================================================================

# Three sessions read this file, named by ::views_session: the model writer
# (write), and the check on the flat block (flat) and on the model (model).
set session [expr {[info exists ::views_session] ? $::views_session : "write"}]

# ============================================================================
# Clocks
# ============================================================================

# The clocks stand at the block's pins, so that every arc is measured from
# the pin and the top level adds its own tree in front of it.

# core_clk
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]

# csr_clk
# Divided outside the block with its rising edges on core_clk edges, as in
# the functional constraints.
create_clock -name csr_clk  -period 2222 -waveform {0 1111}  [get_ports csr_clk]

set_propagated_clock [all_clocks]

# Uncertainty
# The top level adds its own, so the models are written without it.
if {$session ne "write"} {
    set_clock_uncertainty -setup 33 [all_clocks]
    set_clock_uncertainty -hold   8 [all_clocks]
}

# ============================================================================
# Mode and derates
# ============================================================================

# scan_en is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# The reset inputs feed only their synchronizers, as in the functional
# constraints, so they get no hold arc.
set_false_path -hold -from [get_ports *_rst_n]

# Cells and nets
# The writer folds these derates into the models, so the model check reads
# none of its own.
if {$session ne "model"} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -early -net_delay  0.95
    set_timing_derate -late  -cell_delay 1.05
    set_timing_derate -late  -net_delay  1.05

    # The fakeram macros have one typical view for every corner, so they get 10 %.
    set fakeram [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64}]
    set_timing_derate -early -cell_delay 0.90 $fakeram
    set_timing_derate -late  -cell_delay 1.10 $fakeram
}

# ============================================================================
# Port delays and loads
# ============================================================================

# The models are written with ideal input drive and no output load, because
# write_timing_model folds a driving cell into every arc and an output load
# into every clock-to-output table, and the top level adds its own on top.
# The writer sets its own port delays.
if {$session ne "write"} {
    set_load 10 [all_outputs]

    # core_clk ports
    set core_in  [get_ports {req_* rsp_* snp_* scan_in*} -filter "direction == input && full_name !~ scan_in?15?"]
    set core_out [get_ports {req_* rsp_* snp_* scan_out*} -filter "direction == output && full_name !~ scan_out?15?"]
    set_input_delay  0 -clock core_clk $core_in
    set_output_delay 0 -clock core_clk $core_out

    # csr_clk ports
    set csr_in  [get_ports {s_axi_* scan_in[15]} -filter "direction == input"]
    set csr_out [get_ports {s_axi_* scan_out[15]} -filter "direction == output"]
    set_input_delay  0 -clock csr_clk $csr_in
    set_output_delay 0 -clock csr_clk $csr_out
}
