# ==============================================================================
# post_cts.tcl
# Constraints on the built tree, then timing repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which the
# SDC can only compute once the tree exists, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# csr_clk insertion delay matched to the core tree
# ------------------------------------------------------------------------------

# The csr_clk tree serves about fifty registers in the north-west corner and
# arrives some 450 ps before the core tree. Every path between the two clocks
# would then miss hold by that much (and setup the other way), so a chain of
# buffers at the csr_clk root brings its registers to the core tree's mean.
# ORFS sources this file inside a procedure, so the chain's settings are global.
set ::sf_block      [ord::get_db_block]
set ::sf_csr_pin    [$::sf_block findBTerm csr_clk]
set ::sf_csr_root   [$::sf_csr_pin getNet]
set ::sf_delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::sf_chain_x    [expr {[[$::sf_csr_pin getBBox] xMax] + 4000}]
set ::sf_chain_y    [[$::sf_csr_pin getBBox] yMin]

proc csr_clock_gap {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival csr_clk slow]}]
}

proc add_csr_delay {count} {
  for {set index 0} {$index < $count} {incr index} {
    set serial [llength [$::sf_block getInsts]]
    set buffer [odb::dbInst_create $::sf_block $::sf_delay_cell csr_clk_delay_$serial]
    set output [odb::dbNet_create $::sf_block csr_clk_delay_net_$serial]
    $output setSigType CLOCK

    foreach iterm [$::sf_csr_root getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $::sf_csr_root
    [$buffer findITerm Y] connect $output

    $buffer setLocation $::sf_chain_x $::sf_chain_y
    $buffer setPlacementStatus PLACED
  }
}

set gap [csr_clock_gap]
puts "csr_clk gap to core_clk before balancing: [format %.1f $gap] ps"

# Half the remaining gap at a time, from the delay that the last step gave,
# so that the chain never overshoots the core tree.
set step_delay 0.0
set added 1
set previous $gap
for {set round 0} {$round < 12 && $gap > 15.0} {incr round} {
  # The first buffer replaces the port's own drive and reads short, so no step
  # is taken as less than a chain buffer's typical 20 ps.
  if {$step_delay > 1.0} {
    set added [expr {max(1, int($gap / max($step_delay, 20.0) / 2.0))}]
  }
  add_csr_delay $added
  set gap [csr_clock_gap]
  set step_delay [expr {($previous - $gap) / $added}]
  set previous $gap
  puts "csr_clk chain: $added more buffers, gap [format %.1f $gap] ps"
}
puts "csr_clk gap to core_clk after balancing: [format %.1f $gap] ps"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every scan link is a direct flop-to-flop path that needs hold buffers, more
# than the default fifth of the instance count allows.
repair_timing_helper -max_buffer_percent 40

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

global_connect
