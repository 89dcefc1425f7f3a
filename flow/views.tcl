# ==============================================================================
# views.tcl
# Hand-off views of snoop_filter, one per session
# ==============================================================================

set view   $::env(VIEW)
set output $::env(VIEW_OUTPUT)

# The model check runs in OpenSTA alone, which has no utl.
proc fail {id message} {
  if {[info commands utl::error] ne ""} {
    utl::error FLW $id $message
  }
  error $message
}

if {$view ni {lef netlist spef liberty sdc check_flat check_model}} {
  fail 953 "Unknown view '$view': lef, netlist, spef, liberty, sdc, check_flat or check_model."
}

# ==============================================================================
# Libraries and database
# ==============================================================================

# Each timing model is written with its own corner alone. With several corners
# loaded, the fast model takes the slow clock-to-output and hides hold misses
# at the top level.
if {$view ne "check_model"} {
  source $::env(VIEW_KIT)/liberty_suppressions.tcl
}
set corners $::env(VIEW_CORNERS)
if {[llength $corners]} {
  define_corners {*}$corners
}

if {$view ne "check_model"} {
  foreach corner $corners {
    foreach file $::env(VIEW_LIBS_$corner) {
      read_liberty -corner $corner $file
    }
  }
  read_db $::env(VIEW_ODB)
  set block [ord::get_db_block]
}

# ==============================================================================
# Abstract LEF
# ==============================================================================

# M1 to M8 are obstructed over the whole block, so the top level reaches the
# block only at its pins. M9 holds nothing but the VDD and VSS straps, which
# are the supply pins, so its obstruction is dropped to let the top level's
# own M9 or bumps land on them.
if {$view eq "lef"} {
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set stray 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set inside 0
        foreach pin $pin_boxes {
          lassign $pin x0 y0 x1 y1
          if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr stray
        }
      }
    }
  }
  if {$stray} {
    fail 954 "$stray M9 shapes lie outside the supply pins, so M9 must stay obstructed."
  }

  write_abstract_lef -bloat_occupied_layers $output.full
  set source [open $output.full]
  set target [open $output w]
  set obstruction 0
  set skip 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
      set skip 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer eq "M9"}]
    }
    if {!$skip} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $output.full
}

# ==============================================================================
# Netlist
# ==============================================================================

# Taps, fillers and decaps carry no logic and have no Liberty view.
if {$view eq "netlist"} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $output
}

# ==============================================================================
# Parasitics
# ==============================================================================

# OpenRCX skips every net without wires. On a database before detailed routing
# it writes no SPEF and still ends without an error, so such a database is
# refused here. The kit's rules hold one process corner, so one SPEF serves
# every timing corner, as in sign-off.
if {$view eq "spef"} {
  set routed 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  if {[llength $unrouted]} {
    fail 952 "$::env(VIEW_ODB) is not routed: [llength $unrouted] signal nets have no wires and $routed have, for example [lrange $unrouted 0 2]. Parasitics come only from the routed database."
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  write_spef $output
  file delete [$block getName].totCap
}

# ==============================================================================
# Timing setup
# ==============================================================================

# Port budgets count from the mean clock arrival, which the SDC finds only on
# the built tree.
proc read_timing {corners sdc} {
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $sdc
}

# ==============================================================================
# Timing model
# ==============================================================================

# The header states the corner and the sign-off derates as read. The model
# check found that write_timing_model leaves them out of the input arcs and
# writes one arc for each output, so the header says so rather than letting
# the top level take the model as derated.
if {$view eq "liberty"} {
  set corner [lindex $corners 0]
  read_timing $corner $::env(VIEW_SDC)
  report_worst_slack -max
  report_worst_slack -min

  write_sdc -no_timestamp $output.sdc
  set derates {}
  set constraints [open $output.sdc]
  foreach line [split [read $constraints] "\n"] {
    if {[string match "set_timing_derate*" $line] && $line ni $derates} {
      lappend derates $line
    }
  }
  close $constraints
  file delete $output.sdc

  set library [$block getName]_$corner
  write_timing_model -scene $corner -library_name $library -cell_name [$block getName] $output.model

  set header [list \
    "Timing model of [$block getName] at corner $corner, written by write_timing_model of OpenROAD [ord::openroad_version]" \
    "from [file tail $::env(VIEW_ODB)] with [file tail $::env(VIEW_SPEF)] and the functional constraints without input drivers." \
    "Cell libraries: [lmap file $::env(VIEW_LIBS_$corner) {file tail $file}]" \
    "Sign-off times the block with these derates:" \
    {*}[lmap line $derates {string cat "  " $line}] \
    "This version of write_timing_model leaves them out, so the setup and hold arcs of the inputs are nominal at this corner." \
    "Each output has one arc, the longest clock to output, so the shortest is not modelled and hold at the top level reads optimistic." \
    "The check against the flat block (check/model_$corner.rpt) gives the differences." \
    "The fakeram macros have one typical view for every corner, so arcs through them are estimates."]
  set model [open $output.model]
  set text [read $model]
  close $model
  set comment "Corner $corner. Input arcs without the sign-off derates, one arc for each output (longest). See the header."
  if {![regexp -indices {comment\s*:\s*"";} $text place]} {
    fail 958 "write_timing_model wrote no library comment to fill."
  }
  set text [string replace $text {*}$place "comment : \"$comment\";"]
  set target [open $output w]
  puts $target "/*"
  foreach line $header {
    puts $target " * $line"
  }
  puts $target " */"
  puts -nonewline $target $text
  close $target
  file delete $output.model
}

# ==============================================================================
# Constraints
# ==============================================================================

# The reference pins of the port budgets are resolved on this database over
# all corners at once, so the written file holds plain values and needs
# neither the flow's files nor the procedures that its SDC sources.
if {$view eq "sdc"} {
  read_timing $corners $::env(VIEW_SDC)
  write_sdc -no_timestamp $output
}

# ==============================================================================
# Model check
# ==============================================================================

# A few ports of each channel are timed on the flat routed block and on the
# model, with the clocks at the block's pins and port delays of 0 on both
# sides. The check turns each slack into the arc that the model should hold:
# setup and hold for an input, the longest and shortest clock to output for an
# output. Uncertainty is added back, so the figures compare with the model.
set check_ports {
  req_valid req_data[0] req_data[63] req_ready
  rsp_ready rsp_valid rsp_data[0] rsp_data[89]
  snp_ready snp_valid snp_data[0] snp_data[114]
  s_axi_awvalid s_axi_wdata[0] s_axi_araddr[11] s_axi_awready s_axi_bvalid s_axi_rdata[0]
  scan_in[0] scan_in[15] scan_out[0] scan_out[15]
}
set check_tolerance 5.0

proc check_arcs {ports} {
  set arcs {}
  foreach name $ports {
    set port [get_ports $name]
    set period [expr {[string match s_axi_* $name] || [string match scan_*15* $name] ? 2222.0 : 1111.0}]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
      if {$input} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      if {![llength $ends]} {
        fail 955 "No $side path at $name, so its arc cannot be checked."
      }
      set slack [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      if {$input && $side eq "max"} {
        dict set arcs $name setup [expr {$period - 33.0 - $slack}]
      } elseif {$input} {
        dict set arcs $name hold [expr {-$slack - 8.0}]
      } elseif {$side eq "max"} {
        dict set arcs $name clock_to_output_max [expr {$period - 33.0 - $slack}]
      } else {
        dict set arcs $name clock_to_output_min [expr {$slack + 8.0}]
      }
    }
  }
  return $arcs
}

if {$view eq "check_flat"} {
  set corner [lindex $corners 0]
  read_spef -corner $corner $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  set ::views_check flat
  read_sdc $::env(VIEW_SDC)
  set target [open $output w]
  dict for {port arcs} [check_arcs $check_ports] {
    dict for {arc value} $arcs {
      puts $target [format "%s %s %.2f" $port $arc $value]
    }
  }
  close $target
}

# The model sits in a wrapper of the same ports, whose declarations are taken
# from the netlist view.
if {$view eq "check_model"} {
  set corner [lindex $corners 0]
  read_liberty -corner $corner $::env(VIEW_MODEL)

  set netlist [open $::env(VIEW_NETLIST)]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [open $output.wrapper.v w]
  puts $wrapper "module snoop_filter_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations "\n"]
  puts $wrapper "  snoop_filter u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $output.wrapper.v
  link_design snoop_filter_wrapper

  set ::views_check model
  read_sdc $::env(VIEW_SDC)
  set model_arcs [check_arcs $check_ports]

  set flat_arcs {}
  set flat [open $::env(VIEW_FLAT)]
  while {[gets $flat line] >= 0} {
    lassign $line port arc value
    dict set flat_arcs $port $arc $value
  }
  close $flat

  set target [open $output w]
  puts $target [format "%-18s %-20s %10s %10s %8s" Port Arc "Flat (ps)" "Model (ps)" Diff]
  set worst 0.0
  set failed {}
  dict for {port arcs} $model_arcs {
    dict for {arc value} $arcs {
      if {![dict exists $flat_arcs $port $arc]} {
        fail 956 "The flat timing holds no $arc at $port."
      }
      set reference [dict get $flat_arcs $port $arc]
      set difference [expr {$value - $reference}]
      set worst [expr {max($worst, abs($difference))}]
      if {abs($difference) > $check_tolerance} {
        lappend failed "$port $arc"
      }
      puts $target [format "%-18s %-20s %10.1f %10.1f %8.1f" $port $arc $reference $value $difference]
    }
  }
  puts $target [format "Corner %s, largest difference %.1f ps, tolerance %.1f ps, %s" \
    $corner $worst $check_tolerance [expr {[llength $failed] ? "FAIL" : "PASS"}]]
  close $target
  file delete $output.wrapper.v
  if {[llength $failed]} {
    file copy -force $output [file rootname $output].failed
    fail 957 "The $corner model differs from the flat block by more than $check_tolerance ps at [llength $failed] arcs, for example [lrange $failed 0 2]. The figures are in [file rootname $output].failed."
  }
}
