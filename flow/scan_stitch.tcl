# ==============================================================================
# scan_stitch.tcl
# Scan chains by clock group, scan enable tree, port drivers
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_chains [expr {$::env(SF_SCAN_CHAINS) - 1}]
set csr_chain   $core_chains

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port of a pin and the clock gate or port that drives its branch,
# through buffers and inverters
proc clock_source {iterm} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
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
      set inputs [single_input $inst]
      if {[llength $inputs] != 1} {
        return {}
      }
      set iterm [lindex $inputs 0]
    }
  }
  return {}
}

# A flop whose data comes straight from a port, through buffers and
# inverters only, may be a synchronizer's first stage.
proc first_stage {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs [single_input [$driver getInst]]
    if {[llength $inputs] != 1} {
      return 0
    }
    set iterm [lindex $inputs 0]
  }
  return 0
}

# Net that carries an input port into the core, past its port buffer
proc port_input_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Output port tied low in the RTL, possibly through a port buffer
proc port_tied_low {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match "TIE*" [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Tie cells, buffers and inverters that no longer drive anything
proc remove_unloaded {inst} {
  while {[regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    set output [net_driver_of $inst]
    if {$output ne "NULL" && [llength [$output getBTerms]] + [llength [$output getITerms]] > 1} {
      return
    }
    set input [$inst findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    if {$input_net eq "NULL"} {
      return
    }
    set driver [net_driver $input_net]
    if {$driver eq "NULL" || [llength [$input_net getITerms]] + [llength [$input_net getBTerms]] > 1} {
      return
    }
    set inst [$driver getInst]
  }
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

# Entries are lists {object x y} in database units.
proc centroid {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  set count [llength $entries]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc distance {entry x y} {
  return [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
}

# Clusters of at most limit entries within a box of half-perimeter extent,
# split at the median of the longer side
proc bisect {entries limit extent} {
  if {[llength $entries] < 2} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] <= $limit && $width + $height <= $extent} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit $extent] [bisect [lrange $sorted $half end] $limit $extent]]
}

# Rows from north to south, alternately west to east and back
proc serpentine {entries} {
  set count [llength $entries]
  if {$count < 3} {
    return $entries
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set rows [expr {max(1, round(sqrt($count * double($height) / $width / 2.0)))}]
  set keyed {}
  foreach entry $entries {
    set row [expr {$rows - 1 - min($rows - 1, ([lindex $entry 2] - $bottom) * $rows / $height)}]
    set x [lindex $entry 1]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Nearest-neighbour walk that ends on the given entry
proc walk_to {entries last} {
  set left [lsearch -all -inline -not -exact $entries $last]
  set order [list $last]
  lassign $last - x y
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set gap [distance $entry $x $y]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set next [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $next
    lassign $next - x y
  }
  return [lreverse $order]
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Inside the core, where the cell will be legalized
proc add_buffer {master name x y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffer from a net to a new net. Verilator refuses an instance and a net of
# one name, so the net takes a suffix.
proc insert_buffer {master name from x y} {
  set inst [add_buffer $master $name $x $y]
  set net  [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  return $net
}

set branch_cell   BUFx2_ASAP7_75t_R
set port_cell     BUFx2_ASAP7_75t_L
set repeater_cell BUFx4f_ASAP7_75t_L
set leaf_cell     BUFx4f_ASAP7_75t_L
set middle_cell   BUFx6f_ASAP7_75t_L
set region_cell   BUFx16f_ASAP7_75t_L
set trunk_cell    BUFx24_ASAP7_75t_L
foreach master [list $branch_cell $port_cell $repeater_cell $leaf_cell $middle_cell $region_cell $trunk_cell] {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    utl::error FLW 935 "Buffer $master is not in the library."
  }
}

# ------------------------------------------------------------------------------
# Flops by clock group
# ------------------------------------------------------------------------------

# A group is the flops behind one clock gate. The ungated core_clk flops are
# one group too, cut into pieces by bank column only to place them in order.
set column_width [expr {[$die dx] / 4}]
set pieces     [dict create]
set piece_size [dict create]
set csr_flops  {}
set group_of   [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  lassign [clock_source [$inst findITerm CLK]] root group
  dict set group_of $inst $group
  switch -- $root {
    core_clk {
      set piece $group
      if {$group eq "core_clk"} {
        set piece "core_clk/[expr {($x - [$die xMin]) / $column_width}]"
      }
      dict lappend pieces $piece $entry
    }
    csr_clk { lappend csr_flops $entry }
    default { utl::error FLW 931 "Scan flop [$inst getName] has no clock from a clock port." }
  }
}
set core_total 0
dict for {piece entries} $pieces {
  incr core_total [llength $entries]
}
set core_groups [llength [lsort -unique [lmap {piece entries} $pieces {regsub {/\d+$} $piece ""}]]]

# ------------------------------------------------------------------------------
# Chain tails
# ------------------------------------------------------------------------------

# Each core chain ends on a whole group centred within 130 um of the west
# edge, so that its last flop lies near its scan_out pin without a jump across
# the block. Small groups are taken first, and they are matched to the pins
# from north to south.
set west_limit [expr {round(130 * $dbu)}]
set quota [expr {$core_total / $core_chains}]
set candidates {}
dict for {piece entries} $pieces {
  lassign [centroid $entries] x y
  if {$x - [$die xMin] <= $west_limit && [llength $entries] <= $quota} {
    lappend candidates [list $piece [llength $entries] $y]
  }
}
set tails {}
foreach candidate [lsort -integer -index 1 $candidates] {
  if {[llength $tails] == $core_chains} {
    break
  }
  set piece [lindex $candidate 0]
  set usable 0
  foreach entry [dict get $pieces $piece] {
    if {![first_stage [lindex $entry 0]]} {
      set usable 1
      break
    }
  }
  if {$usable} {
    lappend tails $candidate
  }
}
if {[llength $tails] < $core_chains} {
  utl::error FLW 932 "Only [llength $tails] clock groups near the west edge can end a core chain."
}

set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend pins [list $chain {*}[pin_centre "scan_out\[$chain\]"]]
}
set pins [lsort -integer -decreasing -index 2 $pins]
set tails [lsort -integer -decreasing -index 2 $tails]

# The tail is walked backwards from the usable flop nearest the pin.
proc tail_order {entries pin_x pin_y} {
  set best ""
  foreach entry $entries {
    if {[first_stage [lindex $entry 0]]} {
      continue
    }
    if {$best eq "" || [distance $entry $pin_x $pin_y] < [distance $best $pin_x $pin_y]} {
      set best $entry
    }
  }
  return [walk_to $entries $best]
}

set tail_of [dict create]
foreach pin $pins tail $tails {
  lassign $pin chain pin_x pin_y
  set piece [lindex $tail 0]
  dict set tail_of $chain [tail_order [dict get $pieces $piece] $pin_x $pin_y]
  dict unset pieces $piece
}

# ------------------------------------------------------------------------------
# Chain bodies
# ------------------------------------------------------------------------------

# The other pieces are laid in one sequence, column by column from the east
# and alternately north and south, each piece as a serpentine. The sequence is
# cut into the bodies, and a cut moves to a group boundary when one lies
# within cut_slack flops, which keeps a group whole at the cost of a few flops
# of balance.
set cut_slack 2
set ordered_pieces {}
dict for {piece entries} $pieces {
  lassign [centroid $entries] x y
  set column [expr {($x - [$die xMin]) / $column_width}]
  lappend ordered_pieces [list $piece [expr {-$column}] [expr {$column % 2 ? $y : -$y}]]
}
set sequence {}
foreach item [lsort -integer -index 1 [lsort -integer -index 2 $ordered_pieces]] {
  foreach entry [serpentine [dict get $pieces [lindex $item 0]]] {
    lappend sequence $entry
  }
}

set boundaries [dict create]
set previous ""
set index 0
foreach entry $sequence {
  set group [dict get $group_of [lindex $entry 0]]
  if {$group ne $previous} {
    dict set boundaries $index 1
  }
  set previous $group
  incr index
}

set bodies [dict create]
set start  0
set target 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {($chain + 1) * $core_total / $core_chains - $chain * $core_total / $core_chains}]
  incr target [expr {$length - [llength [dict get $tail_of $chain]]}]
  set cut $target
  if {$chain == $core_chains - 1} {
    set cut [llength $sequence]
  } else {
    for {set offset 0} {$offset <= $cut_slack} {incr offset} {
      if {[dict exists $boundaries [expr {$target - $offset}]] && $target - $offset >= $start} {
        set cut [expr {$target - $offset}]
        break
      }
      if {[dict exists $boundaries [expr {$target + $offset}]]} {
        set cut [expr {$target + $offset}]
        break
      }
    }
  }
  dict set bodies $chain [lrange $sequence $start $cut-1]
  set start $cut
}

# Runs of one clock group within a body go from east to west, each turned to
# start near where the previous run ended.
proc body_order {entries group_of start_x start_y} {
  set runs {}
  set run {}
  set previous ""
  foreach entry $entries {
    set group [dict get $group_of [lindex $entry 0]]
    if {$group ne $previous && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    lappend run $entry
    set previous $group
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  set keyed [lmap run $runs {list [lindex [centroid $run] 0] $run}]
  set order {}
  set x $start_x
  set y $start_y
  foreach item [lsort -integer -decreasing -index 0 $keyed] {
    set run [lindex $item 1]
    if {[distance [lindex $run end] $x $y] < [distance [lindex $run 0] $x $y]} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    lassign [lindex $run end] - x y
  }
  return $order
}

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lassign [pin_centre "scan_in\[$chain\]"] in_x in_y
  lappend chains [concat [body_order [dict get $bodies $chain] $group_of $in_x $in_y] [dict get $tail_of $chain]]
}
lassign [pin_centre "scan_out\[$csr_chain\]"] pin_x pin_y
lappend chains [tail_order $csr_flops $pin_x $pin_y]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Where a chain passes from one clock group to the next, the SI pin gets a
# buffer of its own beside the flop before it. Hold repair can then delay
# that branch, and the hop's wire stays off the functional net.
set crossings 0
set chain 0
foreach entries $chains {
  set previous [port_input_net "scan_in\[$chain\]"]
  set previous_group ""
  set position 0
  set chain_crossings 0
  foreach entry $entries {
    lassign $entry flop x y
    set group [dict get $group_of $flop]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    if {$previous_group ne "" && $group ne $previous_group} {
      set previous [insert_buffer $branch_cell "scan_branch_${chain}_$position" $previous $previous_x $previous_y]
      incr chain_crossings
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    set previous_group $group
    set previous_x $x
    set previous_y $y
    incr position
  }

  set name "scan_out\[$chain\]"
  if {![port_tied_low $name]} {
    utl::error FLW 933 "Port $name is not tied low, so it cannot take a chain."
  }
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  set old_driver [net_driver $port_net]
  $old_driver disconnect
  remove_unloaded [$old_driver getInst]
  lassign [pin_centre $name] pin_x pin_y
  set inst [add_buffer $port_cell "scan_out_buffer_$chain" $pin_x $pin_y]
  [$inst findITerm A] connect $previous
  [$inst findITerm Y] connect $port_net

  utl::info FLW 934 "Scan chain $chain: [llength $entries] flops, $chain_crossings clock group crossings."
  incr crossings $chain_crossings
  incr chain
}
utl::info FLW 936 "Scan chains cross between clock groups $crossings times, at least [expr {$core_groups - $core_chains}] with whole groups."

# ------------------------------------------------------------------------------
# Output port drivers
# ------------------------------------------------------------------------------

# ORFS buffers the ports before this script, so only what the stitch touched
# should need a driver here. Every other case gets one too.
set port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 1 && [net_driver $port_net] ne "NULL"} {
    continue
  }
  set name [$port getName]
  set inner [odb::dbNet_create $block "[$port_net getName]_inner"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  foreach other [$port_net getBTerms] {
    if {$other ne $port} {
      $other disconnect
      $other connect $inner
    }
  }
  lassign [pin_centre $name] pin_x pin_y
  set inst [add_buffer $port_cell "port_buffer_[regsub -all {\W} $name _]" $pin_x $pin_y]
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $port_net
  incr port_buffers
}
utl::info FLW 937 "Output ports given a driver of their own besides scan_out: $port_buffers."

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en is a static level in both modes, so slew sizes the tree, not delay.
# With 32 ohm and 0.17 fF per um, a bare 100 um wire adds about 60 ps of
# slew, so repeaters carry the trunk and region nets every 60 um. A leaf
# drives at most 32 pins of 1.05 fF within 30 um (about 45 fF with wire), a
# middle buffer at most 12 leaves within 100 um, and a region buffer its
# middle buffers. Each stage then stays under 150 ps at SS, under half the
# 320 ps limit.
set repeat_span [expr {round(60 * $dbu)}]
set leaf_limit    32
set leaf_extent   [expr {round(30 * $dbu)}]
set middle_limit  12
set middle_extent [expr {round(100 * $dbu)}]

set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set strip_y [expr {($macro_top + [$core yMax]) / 2}]

# Repeaters every span along a path to strip_y, along it and on to the
# target. The trunk runs through the strip above the macro stacks.
proc repeat_to {net from_x from_y to_x to_y strip_y span master name} {
  set corners [list [list $from_x $from_y] [list $from_x $strip_y] [list $to_x $strip_y] [list $to_x $to_y]]
  set length 0
  for {set leg 0} {$leg < 3} {incr leg} {
    lassign [lindex $corners $leg] x0 y0
    lassign [lindex $corners $leg+1] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {($length - 1) / $span}]
  for {set step 1} {$step <= $count} {incr step} {
    set left [expr {$step * $length / ($count + 1)}]
    for {set leg 0} {$leg < 3} {incr leg} {
      lassign [lindex $corners $leg] x0 y0
      lassign [lindex $corners $leg+1] x1 y1
      set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $leg_length} {
        break
      }
      incr left -$leg_length
    }
    set x [expr {$x0 + ($x1 > $x0 ? $left : ($x1 < $x0 ? -$left : 0))}]
    set y [expr {$y0 + ($y1 > $y0 ? $left : ($y1 < $y0 ? -$left : 0))}]
    set net [insert_buffer $master "scan_enable_${name}_repeater_$step" $net $x $y]
  }
  return [list $net $count]
}

# Timing-driven placement keeps the buffers that its repair put on scan_en,
# so the pins are gathered through them, and they give way to the tree.
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[buffered_loads $output]
        lappend ::sf_old_enable_nets $output
      }
      lappend ::sf_old_enable_buffers $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set scan_enable [port_input_net scan_en]
set ::sf_old_enable_buffers {}
set ::sf_old_enable_nets {}
set enable_loads [buffered_loads $scan_enable]
set regions [dict create]
foreach iterm $enable_loads {
  set inst [$iterm getInst]
  if {![regexp {^(u_bank_\d+|u_ingress|u_rsp_queue|u_snp_queue)\.} [$inst getName] -> region]} {
    set region registers
  }
  lassign [$inst getLocation] x y
  dict lappend regions $region [list $iterm $x $y]
  $iterm disconnect
}
foreach inst $::sf_old_enable_buffers {
  odb::dbInst_destroy $inst
}
foreach net $::sf_old_enable_nets {
  odb::dbNet_destroy $net
}
utl::info FLW 939 "Scan enable: [llength $enable_loads] pins, [llength $::sf_old_enable_buffers] placement buffers removed."

lassign [pin_centre scan_en] pin_x pin_y
set trunk [insert_buffer $trunk_cell scan_enable_trunk $scan_enable $pin_x $pin_y]
set tree_buffers 1
set worst_leaf 0
dict for {region loads} $regions {
  lassign [centroid $loads] region_x region_y
  lassign [repeat_to $trunk $pin_x $pin_y $region_x $region_y $strip_y $repeat_span $repeater_cell $region] feed count
  set region_net [insert_buffer $region_cell "scan_enable_$region" $feed $region_x $region_y]
  incr tree_buffers [expr {$count + 1}]

  set leaves {}
  foreach cluster [bisect $loads $leaf_limit $leaf_extent] {
    lappend leaves [list $cluster {*}[centroid $cluster]]
  }
  set middle 0
  foreach group [bisect $leaves $middle_limit $middle_extent] {
    lassign [centroid $group] x y
    set feed $region_net
    if {[distance [list {} $region_x $region_y] $x $y] > $repeat_span} {
      lassign [repeat_to $region_net $region_x $region_y $x $y $region_y $repeat_span $repeater_cell "${region}_$middle"] feed count
      incr tree_buffers $count
    }
    set middle_net [insert_buffer $middle_cell "scan_enable_${region}_$middle" $feed $x $y]
    incr tree_buffers
    set leaf 0
    foreach item $group {
      lassign $item cluster x y
      set leaf_net [insert_buffer $leaf_cell "scan_enable_${region}_${middle}_$leaf" $middle_net $x $y]
      incr tree_buffers
      foreach load $cluster {
        [lindex $load 0] connect $leaf_net
      }
      set worst_leaf [expr {max($worst_leaf, [llength $cluster])}]
      incr leaf
    }
    incr middle
  }
}
utl::info FLW 938 "Scan enable tree: $tree_buffers buffers over [dict size $regions] regions, at most $worst_leaf pins a leaf."

# ------------------------------------------------------------------------------
# Tie cells left without loads
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
