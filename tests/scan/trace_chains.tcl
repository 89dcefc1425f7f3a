# ============================================================================
# trace_chains.tcl
# Scan chain lengths and inversion from a netlist
# ============================================================================

# OpenROAD script, run through the flow's run target for the LEF files.
# SF_NETLIST is the netlist, SF_TRACE_DIR receives trace.txt and chains.vh.

source [file join [file dirname [info script]] read_netlist.tcl]

set block       [ord::get_db_block]
set chain_count $::env(SF_SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with the numbers of inversions and buffers on the way. The
# SI branch buffers at clock group crossings and the scan_out port buffers
# are passed that way.
proc chain_loads {net} {
  set found   {}
  set visited [dict create [$net getName] 1]
  set queue   [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions buffers
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list port $index $inversions $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match "SDF*" $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions $buffers]
        }
        continue
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set step 0
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set step 1
      } else {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $visited [$next getName]]} {
        dict set visited [$next getName] 1
        lappend queue [list $next [expr {$inversions + $step}] [expr {$buffers + 1 - $step}]]
      }
    }
  }
  return $found
}

proc describe {load} {
  lassign $load kind object
  if {$kind eq "port"} {
    return "scan_out\[$object\]"
  }
  return "[$object getName]/SI"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}

set on_chain [dict create]
set lines    {}
set include  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length     0
  set flop_count 0
  set inversions 0
  set buffers    0
  set problem    ""
  set last       "scan_in\[$chain\]"

  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set problem "scan_in\[$chain\] is missing or unconnected"
  } else {
    set net [$bterm getNet]
  }

  while {$problem eq ""} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      set problem "$last feeds no scan input and no scan_out"
      break
    }
    if {[llength $loads] > 1} {
      set problem "$last feeds [join [lmap load $loads {describe $load}] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object steps passed
    incr inversions $steps
    incr buffers $passed
    if {$kind eq "port"} {
      if {$object != $chain} {
        set problem "$last reaches scan_out\[$object\]"
      }
      break
    }
    if {[dict exists $on_chain [$object getName]]} {
      set problem "[$object getName] is reached twice"
      break
    }
    dict set on_chain [$object getName] $chain
    incr flop_count
    incr inversions
    set last [$object getName]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "$last has no QN net"
    }
  }

  # A broken chain gets length 0, which the bench skips.
  if {$problem eq ""} {
    set length $flop_count
    set status "traced"
  } else {
    set status "broken: $problem"
  }
  set inverted [expr {$inversions % 2}]
  set inverters [expr {$inversions - $flop_count}]
  lappend lines [format "%-2d %5d %4d %4d %d %s" $chain $length $inverters $buffers $inverted $status]
  lappend include "chain_length\[$chain\] = $length;" "chain_invert\[$chain\] = $inverted;"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set unchained [expr {$scan_flops - [dict size $on_chain]}]
set directory $::env(SF_TRACE_DIR)

set file [open $directory/trace.txt w]
puts $file "# chain length inverters buffers inverted status"
puts $file [join $lines "\n"]
puts $file "flops $scan_flops scan, [dict size $on_chain] on chains, $unchained off chains, [llength $plain_flops] without scan"
foreach name [lrange $plain_flops 0 9] {
  puts $file "plain $name"
}
close $file

set file [open $directory/chains.vh w]
puts $file [join $include "\n"]
close $file
