# ==============================================================================
# post_cts.tcl
# SRAM taps, csr_clk delay and repair on the built tree
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which the
# SDC can only compute once the tree exists, so it is read again here.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SF_SDC)
estimate_parasitics -placement

set ::sf_block [ord::get_db_block]
set ::sf_db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock buffers in LVT
# ------------------------------------------------------------------------------

# repair_clock_nets buffers long clock wires with the resizer's own choice,
# often SLVT. Clock cells stay LVT, so those are swapped to their LVT twins.
proc clock_tree_cells {port} {
  set found {}
  set nets [list [[$::sf_block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG)} $master]} {
        continue
      }
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set swapped 0
foreach port {core_clk csr_clk} {
  foreach inst [clock_tree_cells $port] {
    set master [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(R|SL)$} $master {_ASAP7_75t_L} twin]} {
      $inst swapMaster [$::sf_db findMaster $twin]
      incr swapped
    }
  }
}
utl::info FLW 941 "$swapped clock tree cells swapped to LVT."
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Delay buffers
# ------------------------------------------------------------------------------

set ::sf_delay_cell [$::sf_db findMaster BUFx4_ASAP7_75t_L]

# A buffer is put in front of the given loads, on the net that they share.
proc insert_delay {loads name x y} {
  set serial [llength [$::sf_block getInsts]]
  set source [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $::sf_block $::sf_delay_cell ${name}_$serial]
  set output [odb::dbNet_create $::sf_block ${name}_net_$serial]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Slow-corner latency of the rising clock at a pin, in ps.
proc pin_arrival {name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals $clock slow]} {
    return ""
  }
  return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Each SRAM clock pin gets its own BUFx8 beside it, and a bank's five of them
# hang on one BUFx12 tap in the bank channel. The tap is fed from the ungated
# register-tree net near it whose arrival lands nearest, and not after, the
# bank's mean flop arrival less the planned early tap. Delay buffers in front
# of the tap make up what the chosen net leaves short.
set ::sf_sram_early 80.0
set tap_cell  [$::sf_db findMaster BUFx12_ASAP7_75t_L]
set leaf_cell [$::sf_db findMaster BUFx8_ASAP7_75t_L]

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]

# clock_tree_cells walks through clock gates, so nets behind them are dropped
# by tracing each candidate's driver back to the port.
proc behind_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# Ungated tree nets of a clock and the arrival at their drivers
proc tree_nets {clock} {
  set found {}
  foreach inst [clock_tree_cells $clock] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [behind_gate $net]} {
      continue
    }
    set arrival [pin_arrival "[$inst getName]/Y" $clock]
    if {$arrival eq ""} {
      continue
    }
    lassign [$output getAvgXY] ok x y
    lappend found [list $net $arrival $x $y]
  }
  return $found
}

set tree_nets [tree_nets core_clk]

# Arrival expected at the SRAM pins when the tap hangs on a net: tap and leaf
# take about 50 ps, and the branch to the tap is taken as an M5 wire with the
# tap's load at its end.
proc tap_estimate {candidate tap_x tap_y {cells 50.0}} {
  lassign $candidate net arrival x y
  set length [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / 1000.0}]
  return [expr {$arrival + $cells + 0.0016 * $length * $length + 0.1 * $length}]
}

# Best net within the radius for a target, or the earliest one
proc choose_tap {tree_nets tap_x tap_y target radius {cells 50.0}} {
  set best ""
  set best_time -1e9
  set earliest ""
  set earliest_time 1e9
  foreach candidate $tree_nets {
    lassign $candidate net arrival x y
    if {abs($x - $tap_x) + abs($y - $tap_y) > $radius * 1000} {
      continue
    }
    set estimate [tap_estimate $candidate $tap_x $tap_y $cells]
    if {$estimate <= $target && $estimate > $best_time} {
      set best $candidate
      set best_time $estimate
    }
    if {$estimate < $earliest_time} {
      set earliest $candidate
      set earliest_time $estimate
    }
  }
  return [expr {$best ne "" ? $best : $earliest}]
}

proc sram_arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [pin_arrival "[[$pin getInst] getName]/clk" core_clk]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach bank {0 1 2 3} {
  set flop_times {}
  dict for {pin corners} $latencies {
    if {[string match "u_bank_$bank.*" [sta::get_full_name $pin]]} {
      lappend flop_times [expr {[dict get $corners slow] * 1e12}]
    }
  }
  set target [expr {[mean $flop_times] - $::sf_sram_early}]

  # Leaf buffers beside the pins, the tap level with their middle
  set tap [odb::dbInst_create $::sf_block $tap_cell u_bank_$bank.sram_clock_tap]
  set tap_net [odb::dbNet_create $::sf_block u_bank_$bank.sram_clk]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  set pins {}
  set xs {}
  set ys {}
  foreach entry $::sf_sram_clock_pins {
    set inst_name [lindex $entry 0]
    if {![string match "u_bank_$bank.*" $inst_name]} {
      continue
    }
    set macro [$::sf_block findInst $inst_name]
    set pin [$macro findITerm clk]
    lappend pins $pin
    lassign [$pin getAvgXY] ok x y
    set leaf_x [expr {[$macro getOrient] eq "MY" ? $x + 2000 : $x - 2000 - [$leaf_cell getWidth]}]
    set leaf [odb::dbInst_create $::sf_block $leaf_cell "[$macro getName]_clock_leaf"]
    set leaf_net [odb::dbNet_create $::sf_block "[$macro getName]_clk"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $tap_net
    [$leaf findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    $leaf setLocation $leaf_x $y
    $leaf setPlacementStatus PLACED
    lappend xs $leaf_x
    lappend ys $y
  }
  set tap_x [expr {round([mean $xs])}]
  set tap_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED

  # Nets near the tap first, so that the branch does not slow a distant net
  # that clocks other flops. A miss of the estimate moves the next choice.
  set correction 0.0
  set chosen ""
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set candidate [choose_tap $tree_nets $tap_x $tap_y [expr {$target - $correction}] [expr {60 + 40 * $attempt}]]
    if {$chosen ne ""} {
      [$tap findITerm A] disconnect
    }
    set chosen $candidate
    [$tap findITerm A] connect [lindex $chosen 0]
    estimate_parasitics -placement
    set measured [mean [sram_arrivals $pins]]
    if {$measured <= $target + 10.0} {
      break
    }
    set correction [expr {$correction + $measured - [tap_estimate $chosen $tap_x $tap_y]}]
  }

  set previous $measured
  set step_delay 0.0
  set added 1
  for {set round 0} {$round < 10 && $target - $measured > 15.0} {incr round} {
    if {$step_delay > 1.0} {
      set added [expr {max(1, int(($target - $measured) / max($step_delay, 20.0) / 2.0))}]
    }
    for {set index 0} {$index < $added} {incr index} {
      insert_delay [list [$tap findITerm A]] u_bank_$bank.sram_clock_delay $tap_x [expr {$tap_y - 2160}]
    }
    estimate_parasitics -placement
    set measured [mean [sram_arrivals $pins]]
    set step_delay [expr {($measured - $previous) / $added}]
    set previous $measured
  }

  set times [sram_arrivals $pins]
  utl::info FLW 942 [format "Bank %d: flops %.1f ps, SRAM clock pins %.1f to %.1f ps, target %.1f ps, tap from %s." \
    $bank [expr {$target + $::sf_sram_early}] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] $target [[lindex $chosen 0] getName]]
}

# ------------------------------------------------------------------------------
# Reset synchronizer leaves
# ------------------------------------------------------------------------------

# Sink clustering hung the first core-reset stage on an upper tree net whose
# other loads were leaf buffers up to 94 um away, and its clock pin saw 68 ps
# of slew. The flops of each synchronizer get a leaf buffer of their own
# beside them, fed from the tree net that brings them nearest the clock's mean
# register arrival, and delay buffers in front of the leaf make up the rest.
# They are found by name, so that a synchronizer of any depth is covered.
proc sync_clock_pins {pattern} {
  set pins {}
  foreach inst [$::sf_block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_arrivals {pins clock} {
  set times {}
  foreach pin $pins {
    lappend times [pin_arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $clock]
  }
  return $times
}

foreach {name pattern clock} {
  core_reset_sync u_core_reset_sync* core_clk
  csr_reset_sync  u_csr_reset_sync*  csr_clk
} {
  set pins [sync_clock_pins $pattern]
  if {![llength $pins]} {
    utl::warn FLW 946 "No flops match $pattern, so no reset leaf is built for $clock."
    continue
  }
  estimate_parasitics -placement
  set target [mean_clock_arrival $clock slow]
  set candidates [tree_nets $clock]
  set before [pin_arrivals $pins $clock]

  set leaf [odb::dbInst_create $::sf_block $::sf_delay_cell ${name}_clock_leaf]
  set leaf_net [odb::dbNet_create $::sf_block ${name}_clk]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  set xs {}
  set ys {}
  foreach pin $pins {
    $pin disconnect
    $pin connect $leaf_net
    lassign [$pin getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set leaf_x [expr {round([mean $xs])}]
  set leaf_y [expr {round([mean $ys])}]
  $leaf setLocation $leaf_x $leaf_y
  $leaf setPlacementStatus PLACED

  # A leaf and its short net take about 20 ps. Nets near the flops come first,
  # and a miss of the estimate moves the next choice.
  set correction 0.0
  set chosen ""
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set candidate [choose_tap $candidates $leaf_x $leaf_y [expr {$target - $correction}] \
      [expr {30 + 30 * $attempt}] 20.0]
    if {$candidate eq ""} {
      set candidate [choose_tap $candidates $leaf_x $leaf_y $target 1e6 20.0]
    }
    if {$chosen ne ""} {
      [$leaf findITerm A] disconnect
    }
    set chosen $candidate
    [$leaf findITerm A] connect [lindex $chosen 0]
    estimate_parasitics -placement
    set measured [mean [pin_arrivals $pins $clock]]
    if {$measured <= $target + 5.0} {
      break
    }
    set correction [expr {$correction + $measured - [tap_estimate $chosen $leaf_x $leaf_y 20.0]}]
  }

  set previous $measured
  set step_delay 0.0
  set added 1
  for {set round 0} {$round < 10 && $target - $measured > 8.0} {incr round} {
    if {$step_delay > 1.0} {
      set added [expr {max(1, int(($target - $measured) / max($step_delay, 12.0) / 2.0))}]
    }
    for {set index 0} {$index < $added} {incr index} {
      insert_delay [list [$leaf findITerm A]] ${name}_clock_delay $leaf_x [expr {$leaf_y + 270}]
    }
    estimate_parasitics -placement
    set measured [mean [pin_arrivals $pins $clock]]
    set step_delay [expr {($measured - $previous) / $added}]
    set previous $measured
  }

  set after [pin_arrivals $pins $clock]
  utl::info FLW 947 [format "%s: %d flops on %s from %s, arrival %.1f to %.1f ps (before %.1f to %.1f ps), clock mean %.1f ps." \
    $name [llength $pins] [$leaf_net getName] [[lindex $chosen 0] getName] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $target]
}

# ------------------------------------------------------------------------------
# csr_clk insertion delay matched to the core tree
# ------------------------------------------------------------------------------

# The csr_clk tree serves about fifty registers in the north-west corner and
# arrives some 450 ps before the core tree. Every path between the two clocks
# would then miss hold by that much (and setup the other way), so a chain of
# buffers at the csr_clk root brings its registers near the core tree's mean.
#
# The chain stops 60 ps short of the estimated mean at SS. The placement
# estimate puts the long wires of the core tree too slow, while the chain is
# nearly all cell delay. In run signoff-1 the chain ended 5 ps short of the
# estimated mean, csr_clk reached its registers 54 ps after the extracted core
# mean, and the core to csr_clk paths missed hold where the flow saw 40 ps.
set ::sf_csr_early 60.0
set csr_pin  [$::sf_block findBTerm csr_clk]
set csr_root [$csr_pin getNet]
set csr_loads {}
foreach iterm [$csr_root getITerms] {
  lappend csr_loads $iterm
}
set chain_x [expr {[[$csr_pin getBBox] xMax] + 4000}]
set chain_y [[$csr_pin getBBox] yMin]

proc csr_clock_gap {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival csr_clk slow]}]
}

set gap [csr_clock_gap]
utl::info FLW 943 [format "csr_clk gap to core_clk before balancing: %.1f ps" $gap]

# Half the remaining gap at a time, from the delay that the last step gave,
# so that the chain never overshoots the core tree.
set step_delay 0.0
set added 1
set previous $gap
for {set round 0} {$round < 12 && $gap - $::sf_csr_early > 15.0} {incr round} {
  # The first buffer replaces the port's own drive and reads short, so no step
  # is taken as less than a chain buffer's typical 20 ps.
  if {$step_delay > 1.0} {
    set added [expr {max(1, int(($gap - $::sf_csr_early) / max($step_delay, 20.0) / 2.0))}]
  }
  for {set index 0} {$index < $added} {incr index} {
    insert_delay $csr_loads csr_clk_delay $chain_x $chain_y
  }
  set gap [csr_clock_gap]
  set step_delay [expr {($previous - $gap) / $added}]
  set previous $gap
  utl::info FLW 944 [format "csr_clk chain: %d more buffers, gap %.1f ps" $added $gap]
}
utl::info FLW 945 [format "csr_clk gap to core_clk after balancing: %.1f ps at SS, %.1f ps at TT, %.1f ps at FF" $gap \
  [expr {[mean_clock_arrival core_clk typical] - [mean_clock_arrival csr_clk typical]}] \
  [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival csr_clk fast]}]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Every scan link is a direct flop-to-flop path that needs hold buffers, more
# than the default fifth of the instance count allows.
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose

global_connect
