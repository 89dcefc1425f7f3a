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

if {$view ni {lef netlist spef liberty sdc check_flat check_model clocks}} {
  fail 953 "Unknown view '$view': lef, netlist, spef, liberty, sdc, check_flat, check_model or clocks."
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
# Timing models
# ==============================================================================

# Each corner gets a late model, read by the top level for max paths, and an
# early model, read for min paths. write_timing_model leaves the session's
# set_timing_derate out of every arc and writes only the longest clock to
# output, so the derates are folded into the delay of each arc, and the
# output tables are filled from the block's own timing.

# Derates as read
# Only whole-block derates on cells and nets and derates on library cells can
# be folded. Any other form stops the writer.
proc read_derates {scratch} {
  write_sdc -no_timestamp $scratch
  set constraints [open $scratch]
  set lines [lsearch -all -inline [split [read $constraints] "\n"] set_timing_derate*]
  close $constraints
  file delete $scratch

  set factors [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0}]
  foreach line [lsort -unique $lines] {
    if {![regexp {^set_timing_derate( -cell_delay| -net_delay)? -(early|late) ([0-9.]+)( \[get_lib_cells \{\S+/(\S+)\}\])?$} \
            $line -> type side value -> master]} {
      fail 959 "The derate '$line' cannot be folded into the timing model."
    }
    if {$master ne "" && $type ne " -cell_delay"} {
      fail 959 "The derate '$line' cannot be folded into the timing model."
    }
    if {$master ne ""} {
      if {![dict exists $factors $master]} {
        dict set factors $master [dict get $factors cell]
      }
      dict set factors $master $side $value
    } else {
      foreach kind [expr {$type eq "" ? {cell net} : [string range $type 2 end-6]}] {
        dict set factors $kind $side $value
      }
    }
  }
  return [list $lines $factors]
}

# Derates folded into the timing graph
# Each delay arc of the graph gets its own delay times its factor, the early
# factor on its min delay and the late factor on its max delay, as the timer
# derates early and late paths. Arcs are folded one by one, each with its own
# input and output transition; SDF keeps only the output transition, which
# merged the two arcs of XOR-type cells and moved a path by 3.8 ps. Timing
# checks are not delay arcs and are left to the libraries, at the slews of
# each path, as before.
proc fold_derates {scene factors} {
  set masters [dict create]
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[dict exists $factors $master]} {
      dict set masters [get_full_name $inst] $master
    }
  }
  set count 0
  set pins [get_pins -hierarchical *]
  foreach port [get_ports *] {
    lappend pins [sta::get_port_pin $port]
  }
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {[sta::timing_role_is_check $role]} {
          continue
        }
        if {$role eq "wire"} {
          set factor [dict get $factors net]
        } else {
          set inst [get_full_name [[$edge from_pin] instance]]
          set factor [dict get $factors [expr {[dict exists $masters $inst] ? [dict get $masters $inst] : "cell"}]]
        }
        set early [dict get $factor early]
        set late  [dict get $factor late]
        foreach arc [$edge timing_arcs] {
          set min [$edge arc_delay $arc $scene min]
          set max [$edge arc_delay $arc $scene max]
          sta::set_arc_delay $edge $arc $scene min [expr {$min * $early}]
          sta::set_arc_delay $edge $arc $scene max [expr {$max * $late}]
          incr count
        }
      }
      $edges finish
    }
  }
  return $count
}

# Output tables of a written model: pin, clock pin and load index of each
# clock-to-output table
proc model_outputs {file} {
  set model [open $file]
  set outputs {}
  set pin ""
  set table ""
  while {[gets $model line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> loads]} {
      if {[dict exists $outputs $pin clock] && [dict get $outputs $pin clock] ne $clock} {
        fail 960 "$pin has clock-to-output arcs from two clocks, which the writer does not fill."
      }
      dict set outputs $pin clock $clock
      dict set outputs $pin $table [lmap load [split $loads ,] {string trim $load}]
      set table ""
    }
  }
  close $model
  return $outputs
}

# Model text with each output table of the given side replaced
# The tables are filled at loads set outside the block, so they already hold
# the wire inside it, which the tool gives as the output pin's capacitance.
# The timer adds that capacitance to the load of the model's output, so it is
# set to 0: left in, it counted snp_valid's 9.5 fF of wire twice and put its
# SS model 14.7 ps above the flat block.
proc fill_outputs {text outputs delays side} {
  set lines {}
  set pin ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[dict exists $outputs $pin] && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
      set line "${indent}capacitance : 0.0000;"
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
      if {![dict exists $outputs $pin $table]} {
        set table ""
      }
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      set transition [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set values [lmap load [dict get $outputs $pin $table] {
        format %.5f [dict get $delays $pin $side $transition $load]
      }]
      set line "${indent}values(\"[join $values ,]\");"
      set table ""
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

if {$view eq "liberty"} {
  set corner [lindex $corners 0]
  set cell [$block getName]
  read_spef -corner $corner $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  lassign [read_derates $output.sdc] derate_lines factors
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]
  report_worst_slack -max
  report_worst_slack -min

  # Clock to output
  # Each output table is filled at its own load indices from the derated
  # timing, the late model with the longest path and the early model with the
  # shortest, with the output delay at 0 from the clock at the pin.
  write_timing_model -scene $corner -library_name $cell -cell_name $cell $output.nominal
  set outputs [model_outputs $output.nominal]
  file delete $output.nominal
  set loads {}
  dict for {pin table} $outputs {
    set_output_delay 0 -clock [get_clocks [dict get $table clock]] [get_ports $pin]
    lappend loads {*}[dict get $table cell_rise] {*}[dict get $table cell_fall]
  }
  set ports [get_ports [dict keys $outputs]]
  set delays {}
  # A changed port load reaches the delay of the port's driver only when the
  # parasitics are read again: with the SPEF read once, snp_valid, whose
  # driver sits 95 um from its pin, kept the first load's delay at the next
  # index and lost its wire at the one after, and its SS model missed the
  # flat block by 18.8 ps.
  foreach load [lsort -real -unique $loads] {
    set_load $load $ports
    read_spef -corner $corner $::env(VIEW_SPEF)
    foreach side {max min} {
      foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_to $ports -path_delay $side \
                    -group_path_count [llength $ports] -endpoint_path_count 1]
        foreach end $ends {
          set pin [get_full_name [get_property $end endpoint]]
          set period [get_property [get_clocks [dict get $outputs $pin clock]] period]
          set slack [get_property $end slack]
          dict set delays $pin $side $transition $load [expr {$side eq "max" ? $period - $slack : $slack}]
        }
      }
    }
  }
  dict for {pin table} $outputs {
    foreach side {max min} {
      foreach transition {rise fall} {
        foreach load [dict get $table cell_$transition] {
          if {![dict exists $delays $pin $side $transition $load]} {
            fail 961 "No $side path reaches $pin ($transition) at $load fF, so its table cannot be filled."
          }
        }
      }
    }
  }
  set_load 0 $ports
  unset_output_delay $ports
  read_spef -corner $corner $::env(VIEW_SPEF)

  # The folding reads each arc's delay from the graph, so the timing is
  # brought up to date first; with the delays left from before the last
  # read_spef the folded block read -1922 ps.
  set setup_slack [worst_slack -max]
  set hold_slack  [worst_slack -min]

  # Setup, hold and clock tree paths
  # The derates are folded into the min and max delays of each arc and then set to 1,
  # so write_timing_model sees the derated delays. The worst slacks before and
  # after must agree, or the folding has lost an arc.
  fold_derates [sta::find_scene $corner] $factors
  dict for {kind factor} $factors {
    foreach side {early late} {
      if {$kind in {cell net}} {
        set_timing_derate -$side -${kind}_delay 1.0
      } else {
        set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */$kind]
      }
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  foreach {before after} [list $setup_slack [worst_slack -max] $hold_slack [worst_slack -min]] {
    if {abs($before - $after) > 0.5} {
      fail 962 "The worst slack is $after ps with the derates folded into the arcs and $before ps with them read, so the folding is incomplete."
    }
  }
  write_timing_model -scene $corner -library_name $cell -cell_name $cell $output.model
  set model [open $output.model]
  set text [read $model]
  close $model
  file delete $output.model

  # Late and early models
  if {![regexp -indices {comment\s*:\s*"";} $text place]} {
    fail 958 "write_timing_model wrote no library comment to fill."
  }
  set sources [list \
    "Written by write_timing_model of OpenROAD [ord::openroad_version] from [file tail $::env(VIEW_ODB)] with [file tail $::env(VIEW_SPEF)]," \
    "with the clocks at the block's pins, scan_en at 0, no input driver and no output load." \
    "Cell libraries: [lmap file $::env(VIEW_LIBS_$corner) {file tail $file}]" \
    "The sign-off derates below are folded into every arc:" \
    {*}[lmap line $derate_lines {string cat "  " $line}] \
    "Setup, hold and clock tree arcs come from the derated delays, and each clock-to-output table from the" \
    "derated timing of the block at its load indices, set outside the block. The wire inside is in the tables," \
    "so the outputs carry no pin capacitance. The output transitions are the tool's, without derate." \
    "The fakeram macros have one typical view for every corner, so arcs through them are estimates."]
  foreach {side role file} [list max late $output min early $::env(VIEW_EARLY_OUTPUT)] {
    set header [list \
      "[string totitle $role] timing model of $cell at corner $corner, for the top level's $side paths." \
      {*}$sources \
      "Its check against the flat block is check/model_$corner.rpt."]
    set comment "Corner $corner, $role model ($side paths), sign-off derates folded in. See the header."
    set body [string replace $text {*}$place "comment : \"$comment\";"]
    regsub {library \([^)]*\)} $body "library (${cell}_${corner}_$role)" body
    set target [open $file w]
    puts $target "/*"
    foreach line $header {
      puts $target " * $line"
    }
    puts $target " */"
    puts -nonewline $target [fill_outputs $body $outputs $delays $side]
    close $target
  }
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
# models, with the clocks at the block's pins and port delays of 0 on both
# sides. The late model serves the max paths and the early model the min
# paths, as the top level reads them. The check turns each slack into the arc
# that the models should hold: setup and hold for an input, the longest and
# shortest clock to output for an output. Uncertainty is added back, so the
# figures compare with the models.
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
  set ::views_session flat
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
  lassign $::env(VIEW_MODEL) late early
  read_liberty -corner $corner -max $late
  read_liberty -corner $corner -min $early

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

  set ::views_session model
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

# ==============================================================================
# Paths between the clocks and from the bank enables
# ==============================================================================

# Read with the sign-off constraints of functional mode at one corner, for
# the integration notes' window of the csr_clk pin against the core_clk pin
# and for the paths from each bank's enable register into that bank.
proc worst_path {side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail 960 "No $side path $args."
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

if {$view eq "clocks"} {
  set corner [lindex $corners 0]
  read_timing [list $corner] $::env(VIEW_SDC)
  set target [open $output w]
  puts $target [format "%-9s %-24s %-6s %10s  %s" Corner From Check "Slack (ps)" Endpoint]

  foreach {from to} {core_clk csr_clk csr_clk core_clk} {
    foreach side {max min} check {setup hold} {
      lassign [worst_path $side -from [get_clocks $from] -to [get_clocks $to]] slack endpoint
      puts $target [format "%-9s %-24s %-6s %10.1f  %s" $corner "$from to $to" $check $slack $endpoint]
    }
  }

  set enables [get_cells -quiet -filter "ref_name =~ *DF*" {u_regs.bank_enable*}]
  if {[llength $enables] != 4} {
    fail 961 "Found [llength $enables] bank enable registers, not 4."
  }
  foreach cell [lsort [lmap cell $enables {get_full_name $cell}]] {
    if {![regexp {bank_enable\[(\d)\]} $cell -> bank]} {
      fail 962 "Cannot read the bank of $cell."
    }
    foreach side {max min} check {setup hold} {
      lassign [worst_path $side -from [get_cells $cell] -to [get_cells "u_bank_$bank.*"]] slack endpoint
      puts $target [format "%-9s %-24s %-6s %10.1f  %s" $corner [regsub {\$.*} $cell ""] $check $slack $endpoint]
    }
  }
  close $target
}
