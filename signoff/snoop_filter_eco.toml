# ============================================================================
# snoop_filter_eco.toml
# Sign-off configuration of the release 1.1 error-log ECO
# ============================================================================

include = ["signoff/snoop_filter.limits.toml", "signoff/power_sources.toml", "signoff/snoop_filter_eco_removed.toml"]
design  = "design_eco.json"
patience = 3

# csr_clk is divided outside the block from the core_clk source, and its
# rising edges coincide with every second core_clk edge.
related_clocks = [["core_clk", "csr_clk"]]

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/eco/synth/results/asap7/snoop_filter/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/snoop_filter/eco11/6_final.odb"
gds   = "build/flow/results/asap7/snoop_filter/eco11/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["build/eco/tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Clock domains and resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each synchronized by two flops of its own clock"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

# Registers are word-aligned and at most four bits wide, so the byte offset,
# the upper write data and the upper byte strobes are ignored by design.
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "AXI4-Lite byte offset and unused write data; the interface defines them as ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "only byte lane 0 holds register bits, so the upper strobes are ignored"

# The slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response
# is always 0 (interface, CSR channel table).
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, whose low bit is 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points come from the bump map in power_sources.toml, which make
# writes again from the built grid and sign-off compares.
[power]
workload = "test=workload"

[[rebuilt]]
committed = "signoff/power_sources.toml"
built     = "build/signoff_inputs/power_sources.toml"

[[rebuilt]]
committed = "signoff/snoop_filter_eco_removed.toml"
built     = "build/eco/snoop_filter_eco_removed.toml"

# ----------------------------------------------------------------------------
# Frozen 1.0 layout
# ----------------------------------------------------------------------------

# The ECO starts from 1.0's final database, after its ECO and swap stages.
# The removed cells, listed in snoop_filter_eco_removed.toml, are the gates
# of 1.0's next-state cones of the changed log registers that were left
# without loads once the registers took the 1.1 cones.
[frozen]
start  = "build/flow/results/asap7/snoop_filter/base/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "gates of the 1.0 next-state cones of log_overflow, log_code, log_way, log_set and log_bank, left without loads by the 1.1 cones"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# The copied cones are 270 cells (cone.py on the 1.1 netlist). The buffers of
# far cone inputs and the slew, setup or hold repair on the changed nets may
# add up to one cell for each copied cell, so the ECO adds at most 2 x 270
# cells.
[[goal]]
figure = "cells_added"
max    = 540

[[goal]]
figure = "cells_moved"
max    = 0

# The nets whose pins changed are the 340 new nets (the cones' 270, the 24
# nets of the input buffers and the 46 of the cones' repair) and the 107 nets
# of 1.0 that gain or lose pins, which the route step lists and routes (447),
# and the 163 nets of 1.0 removed with the gates. signoff counts all of them
# as rerouted (run eco11-4), and no other net may change.
[[goal]]
figure = "nets_rerouted"
max    = 610
