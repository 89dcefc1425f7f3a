# ============================================================================
# func.sdc
# Functional mode for sign-off
# ============================================================================

source [file join [file dirname [info script]] flow.sdc]

# ============================================================================
# Mode
# ============================================================================

# scan_en is held low in functional mode, so every scan flop captures D and the
# clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# scan_en budget of the specification, restored after the flow file
set_input_delay {*}$core_edge -max 555.5 [get_ports scan_en]

# Chain 15 budgets of the specification, half the csr_clk period, restored
# after the flow file, which keeps the tighter core_clk half period there
set_input_delay  {*}$csr_edge -max 1111 [get_ports {scan_in[15]}]
set_output_delay {*}$csr_edge -max 1111 [get_ports {scan_out[15]}]
