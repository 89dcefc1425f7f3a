# ==============================================================================
# supplies.tcl
# Supply pins of cells added by repair
# ==============================================================================

# Buffers and resized cells from placement come without supply connections.
global_connect
