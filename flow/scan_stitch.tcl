# ==============================================================================
# scan_stitch.tcl
# Scan chains by location after global placement
# ==============================================================================

set block [ord::get_db_block]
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

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [single_input $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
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
    set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Output port tied low in the RTL: the load on the tie net that leads to it
proc port_tie_load {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set load $bterm
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match "TIE*" [[$inst getMaster] getName]]} {
      return $load
    }
    set load [$inst findITerm A]
    if {$load eq "NULL"} {
      return ""
    }
    set net [$load getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set core_flops {}
set csr_flops  {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch -- [clock_root [$inst findITerm CLK]] {
    core_clk { lappend core_flops $entry }
    csr_clk  { lappend csr_flops $entry }
    default  { utl::error FLW 931 "Scan flop [$inst getName] has no clock from a clock port." }
  }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each chain ends on the flop nearest its scan_out pin among all flops of its
# clock, never on a possible synchronizer first stage. The northern bands hold
# mostly queue flops far from the west edge, so an end taken from the band
# alone would leave up to 200 um of wire before the pin.
proc pin_centre {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set ends {}
for {set chain 0} {$chain <= $csr_chain} {incr chain} {
  lassign [pin_centre "scan_out\[$chain\]"] pin_x pin_y
  set pool [expr {$chain == $csr_chain ? $csr_flops : $core_flops}]
  set best ""
  set best_distance 0
  foreach entry $pool {
    lassign $entry flop x y
    if {[dict exists $ends $flop]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {($best eq "" || $distance < $best_distance) && ![first_stage $flop]} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "Scan chain $chain has no flop that may end it."
  }
  dict set ends $best $chain
}

# The other core flops are cut into bands of equal count from north to south,
# and each band runs from east to west towards its end flop, so that chain
# lengths differ by one flop at most.
set body {}
foreach entry [lsort -real -decreasing -index 2 $core_flops] {
  if {![dict exists $ends [lindex $entry 0]]} {
    lappend body $entry
  }
}
set total [llength $body]
set ordered {}
for {set chain 0} {$chain <= $csr_chain} {incr chain} {
  if {$chain < $core_chains} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    set members [lrange $body $first $last]
  } else {
    set members {}
    foreach entry $csr_flops {
      if {![dict exists $ends [lindex $entry 0]]} {
        lappend members $entry
      }
    }
  }
  set flops [lmap entry [lsort -real -decreasing -index 1 $members] {lindex $entry 0}]
  dict for {flop end_chain} $ends {
    if {$end_chain == $chain} {
      lappend flops $flop
    }
  }
  lappend ordered $flops
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set chain 0
foreach flops $ordered {
  set previous [port_input_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set tie_load [port_tie_load "scan_out\[$chain\]"]
  if {$tie_load eq ""} {
    utl::error FLW 933 "Port scan_out\[$chain\] is not tied low, so it cannot take a chain."
  }
  $tie_load disconnect
  $tie_load connect $previous

  utl::info FLW 934 "Scan chain $chain: [llength $flops] flops."
  incr chain
}

# Tie cells left without loads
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
