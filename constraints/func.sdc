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
