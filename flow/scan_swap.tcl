# ==============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ==============================================================================

# scan_replace crashes on this platform, so the swap is done in the database.
# SDFH has two more pins than DFFHQN, which swapMaster refuses, so each flop
# is rebuilt under its own name with the same connections.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "Port scan_en drives no net."
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge drive flavour

  # SLVT sequential cells are outside the approved list
  if {$flavour eq "SL"} {
    set flavour L
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  $inst rename "${name}_swapped"
  set scan_flop [odb::dbInst_create $block $scan_master $name]

  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Each flop shifts into itself until the chains are stitched
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  odb::dbInst_destroy $inst
}

utl::info FLW 922 "Replaced [llength $flops] flops by scan flops."
