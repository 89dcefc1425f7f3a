# ==============================================================================
# check_placed.tcl
# Placed design against the floorplan, scan and constraint rules
# ==============================================================================

set failures {}

proc judge {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    lappend failures $name
  }
}

# ------------------------------------------------------------------------------
# Load
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Bad inputs of the own checks change the database here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every query of the SDC must match, so the queries are wrapped while it is read.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set result [sdc_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $result
  }]
}
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
foreach query $queries {
  rename ::$query {}
  rename ::sdc_$query ::$query
}
judge sdc_read [expr {!$read_error}] [expr {$read_error ? $message : [file tail $::env(SDC_FILE)]}]
judge sdc_names [expr {[llength $unmatched] == 0}] "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"

# no_input_delay no_output_delay multiple_clock no_clock unconstrained loops generated_clocks
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
judge constrained [expr {[llength $problems] == 0}] \
  [join [lmap problem $problems {lindex $problem 0}] "; "]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
judge macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros"

set bad_macros {}
set columns {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  regexp {bank(?:_|\[)([0-3])} $name -> bank
  set orient [$inst getOrient]
  set wanted [expr {[string match "*u_vector_*" $name] ? "MY" : "R0"}]
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend bad_macros "$name not fixed"
  }
  if {$orient ne $wanted} {
    lappend bad_macros "$name in $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  if {[$box yMax] > [$core yMin] + round(168.5 * $dbu)} {
    lappend bad_macros "$name above the macro stacks"
  }
  dict lappend columns $bank [$box xMin]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad_macros "$name overlaps [$other getName]"
    }
  }
}
for {set bank 1} {$bank < 4} {incr bank} {
  set west [tcl::mathfunc::min {*}[dict get $columns $bank]]
  set previous [tcl::mathfunc::min {*}[dict get $columns [expr {$bank - 1}]]]
  if {$west <= $previous} {
    lappend bad_macros "bank $bank is not east of bank [expr {$bank - 1}]"
  }
}
judge macro_placement [expr {[llength $bad_macros] == 0}] [lrange $bad_macros 0 5]

# ------------------------------------------------------------------------------
# Standard cells and keep-outs
# ------------------------------------------------------------------------------

set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "placement blockage"]
}

set cell_area 0.0
set unplaced  0
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  # Fill and decap cells take what the placement leaves free, so the
  # utilization of a routed database counts the cells before them.
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set cell_left   [$box xMin]
  set cell_bottom [$box yMin]
  set cell_right  [$box xMax]
  set cell_top    [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top what
    if {$cell_left < $right && $left < $cell_right && $cell_bottom < $top && $bottom < $cell_top} {
      lappend intruders "[$inst getName] in $what"
    }
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced cells not placed"
judge keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells [lrange $intruders 0 2]"

set placement_errors [catch {check_placement} violations]
judge legal [expr {!$placement_errors && ($violations eq "" || $violations == 0)}] "check_placement: $violations"

set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $::env(SF_UTILIZATION_RANGE) lowest highest
judge utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), allowed %s to %s" \
    $utilization $core_area $cell_area $macro_area $lowest $highest]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supply_pins [expr {[llength $floating] == 0}] "[llength $floating] unconnected [lrange $floating 0 2]"

# M8 and M9 have no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} grid_message]
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  judge grid_$net [expr {!$grid_error && $grid_message != 0 && $layers eq "M9"}] \
    "check_power_grid [expr {$grid_error ? $grid_message : "clean"}], block pins on $layers"
}

# ------------------------------------------------------------------------------
# Pins and routing layers
# ------------------------------------------------------------------------------

set side ""
set order(N) {}
set order(W) {}
set file [open $::env(SF_PIN_ORDER) r]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^#([NSEW])$} $line -> side]} {
    continue
  }
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend order($side) $line
  }
}
close $file

set min_layer [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
judge routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

set bad_pins {}
set listed 0
foreach edge {N W} {
  set previous ""
  foreach name $order($edge) {
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend bad_pins "$name missing"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend bad_pins "$name has [llength $pins] pins"
      continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$layer < $min_layer || $layer > $max_layer} {
      lappend bad_pins "$name on [[$box getTechLayer] getName]"
    }
    if {$edge eq "N"} {
      set position [expr {([$box xMin] + [$box xMax]) / 2}]
      set on_edge  [expr {[$box yMax] == [$die yMax]}]
      set in_order [expr {$previous eq "" || $position > $previous}]
    } else {
      set position [expr {([$box yMin] + [$box yMax]) / 2}]
      set on_edge  [expr {[$box xMin] == [$die xMin]}]
      set in_order [expr {$previous eq "" || $position < $previous}]
    }
    if {!$on_edge} {
      lappend bad_pins "$name off the $edge edge"
    }
    if {!$in_order} {
      lappend bad_pins "$name out of order"
    }
    set previous $position
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$signal_ports != $listed} {
  lappend bad_pins "$signal_ports ports, $listed in the pin-order file"
}
judge pins [expr {[llength $bad_pins] == 0}] "[llength $order(N)] north, [llength $order(W)] west [lrange $bad_pins 0 4]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Driver of a net past buffers and inverters: a flop, a port or anything else
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none ""]
    }
    if {[llength [$net getBTerms]] > 0 && [net_driver $net] eq "NULL"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return [list logic $inst]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list none ""]
}

# Clock port of a pin and the clock gate or port that drives its branch
proc clock_source {iterm} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      return [list $port [expr {$gate eq "" ? $port : $gate}]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        return {}
      }
      set iterm [lindex $inputs 0]
    }
  }
  return {}
}

# Clock groups, with the ungated core_clk flops counted once per bank column
# as the stitch places them
set scan_flops 0
set plain_flops 0
set groups [dict create]
set column_width [expr {[$die dx] / 4}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master]} {
    incr scan_flops
    lassign [clock_source [$inst findITerm CLK]] root group
    if {$group eq "core_clk"} {
      set group "core_clk/[expr {([lindex [$inst getLocation] 0] - [$die xMin]) / $column_width}]"
    }
    dict set groups $group 1
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}

set chain_count $::env(SF_SCAN_CHAINS)
set crossings 0
set shared_crossings 0
set bad_chains {}
set lengths {}
set chained 0
set farthest 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set wanted [expr {$chain == $chain_count - 1 ? "csr_clk" : "core_clk"}]
  set out [$block findBTerm "scan_out\[$chain\]"]
  lassign [source_of [$out getNet]] kind flop
  if {$kind ne "flop"} {
    lappend bad_chains "scan_out\[$chain\] driven by $kind"
    lappend lengths 0
    continue
  }

  # End of chain
  lassign [source_of [[$flop findITerm D] getNet]] data_kind
  if {$data_kind eq "port"} {
    lappend bad_chains "chain $chain ends on [$flop getName], fed from a port"
  }
  lassign [$flop getLocation] x y
  set farthest [expr {max($farthest, [um [expr {$x - [$die xMin]}]])}]

  set length 0
  set next_group ""
  while {$kind eq "flop"} {
    incr length
    lassign [clock_source [$flop findITerm CLK]] root group
    if {$root ne $wanted} {
      lappend bad_chains "[$flop getName] in chain $chain is not on $wanted"
      break
    }
    if {$length > $scan_flops} {
      lappend bad_chains "chain $chain loops"
      break
    }

    # Crossing into the next flop's group, whose SI must have a branch of its own
    if {$next_group ne "" && $next_group ne $group} {
      incr crossings
      set branch [[$next_flop findITerm SI] getNet]
      set driver [net_driver $branch]
      if {[llength [$branch getITerms]] != 2 || [llength [$branch getBTerms]] > 0 ||
          $driver eq "NULL" || [string match "SDF*" [[[$driver getInst] getMaster] getName]]} {
        incr shared_crossings
      }
    }
    set next_group $group
    set next_flop $flop
    lassign [source_of [[$flop findITerm SI] getNet]] kind flop
  }
  if {$kind ne "port" || $flop ne "scan_in\[$chain\]"} {
    lappend bad_chains "chain $chain starts at $kind $flop"
  }
  lappend lengths $length
  incr chained $length
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
# The stitch moves each cut between core chains by up to 2 flops to a group
# boundary, so two chains may differ by 9 flops.
if {$spread > 9} {
  lappend bad_chains "core chains differ by $spread flops"
}
if {$chained != $scan_flops || $plain_flops > 0} {
  lappend bad_chains "$chained of $scan_flops scan flops chained, $plain_flops flops without scan"
}
# A chain ends in the west channel or the bank 0 column.
if {$farthest > 150.0} {
  lappend bad_chains [format "a chain ends %.0f um from the west edge" $farthest]
}
judge scan_chains [expr {[llength $bad_chains] == 0}] \
  [format "lengths %s, last flop at most %.0f um from the west edge %s" $lengths $farthest [lrange $bad_chains 0 3]]

# Chains that keep every clock group and ungated column whole cross
# groups - chains times. Each cut between two core chains may split one more,
# which gives groups - 2 over all chains.
set crossing_limit [expr {[dict size $groups] - 2}]
judge scan_groups [expr {$crossings <= $crossing_limit && $shared_crossings == 0}] \
  "$crossings clock group crossings, at most $crossing_limit, $shared_crossings without an SI branch of their own"

# ------------------------------------------------------------------------------
# Output port drivers
# ------------------------------------------------------------------------------

set shared_ports {}
set output_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  incr output_ports
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1 || [net_driver $net] eq "NULL"} {
    lappend shared_ports [$bterm getName]
  }
}
judge port_buffers [expr {[llength $shared_ports] == 0}] \
  "[llength $shared_ports] of $output_ports output ports without a driver of their own [lrange $shared_ports 0 4]"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Every scan-enable pin hangs on a leaf of the planned tree, possibly behind
# buffers that repair added later, and no leaf net drives more than 32 pins.
proc enable_leaf {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match "scan_enable_*" [$inst getName]]} {
      return [$inst getName]
    }
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set enable_pins 0
set off_tree {}
set widest 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  incr enable_pins
  set net [$pin getNet]
  if {[enable_leaf $net] eq ""} {
    lappend off_tree [$inst getName]
    continue
  }
  set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
}
judge scan_enable [expr {$enable_pins > 0 && [llength $off_tree] == 0 && $widest <= 32}] \
  "$enable_pins pins, [llength $off_tree] off the planned tree, at most $widest on a leaf net [lrange $off_tree 0 2]"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "Placed design check failed: [join $failures {, }]"
  exit 1
}
puts "Placed design check passed."
