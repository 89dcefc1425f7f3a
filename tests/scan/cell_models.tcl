# ============================================================================
# cell_models.tcl
# Simulation models of the standard cells from Liberty
# ============================================================================

# Yosys script, run through the flow's run-yosys target for LIB_FILES.
# SF_CELL_MODELS names the output file.

set output $::env(SF_CELL_MODELS)

# ----------------------------------------------------------------------------
# Logic and flops from the function attributes
# ----------------------------------------------------------------------------

set libraries 0
foreach library $::env(LIB_FILES) {
  if {[string match "*fakeram*" [file tail $library]]} {
    continue
  }
  yosys read_liberty -overwrite -ignore_miss_func $library
  incr libraries
}
if {$libraries == 0} {
  error "LIB_FILES holds no standard-cell library"
}

yosys opt_clean -purge
yosys write_verilog -noattr $output

# ----------------------------------------------------------------------------
# Clock gates and physical cells
# ----------------------------------------------------------------------------

# read_liberty skips the clock gates, whose function is a statetable, so they
# get a hand model of the same cell: a latch open while CLK is low.

set icg_sizes      {x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC}
set physical_cells {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

set file [open $output a]
foreach flavour {L R SL} {
  foreach size $icg_sizes {
    puts $file "
module ICG${size}_ASAP7_75t_${flavour} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule"
  }
  foreach cell $physical_cells {
    puts $file "\nmodule ${cell}_ASAP7_75t_${flavour};\nendmodule"
  }
}
close $file
