# ============================================================================
# snoop_filter.toml
# Sign-off configuration of the snoop filter block
# ============================================================================

include = "signoff/snoop_filter.limits.toml"
design  = "design.json"
patience = 3

# csr_clk is divided outside the block from the core_clk source, and its
# rising edges coincide with every second core_clk edge.
related_clocks = [["core_clk", "csr_clk"]]

# ----------------------------------------------------------------------------
# Views from the flow
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/snoop_filter/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/snoop_filter/base/6_final.odb"
gds   = "build/flow/results/asap7/snoop_filter/base/6_final.gds"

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
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Clock domains and resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each synchronized by two flops of its own clock"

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

[power]
workload = "test=workload"
