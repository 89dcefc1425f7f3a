# ==============================================================================
# pre_cts.tcl
# Clock wire model and SRAM clock pins before the tree
# ==============================================================================

# The tree is routed on M4 and above, near 20 ohm/um, and the platform's
# estimate for clock wires is 51 ohm/um. The builder and the repair after it
# would balance and size for wires that never exist, so they use M5.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The builder gives macros a tree of their own and pads it with delay buffers
# to the registers' latency, which clocked the SRAMs up to 220 ps after the
# flops that write them. The pins leave the tree here, and post_cts.tcl hangs
# each bank's five on the register tree at a planned early tap.
set ::sf_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sf_sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 940 "[llength $::sf_sram_clock_pins] SRAM clock pins taken off the tree."
