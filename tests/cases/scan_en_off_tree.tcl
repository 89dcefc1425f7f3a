# ============================================================================
# scan_en_off_tree.tcl
# One scan-enable pin taken off the planned tree
# ============================================================================

# The first flop on a leaf of the tree is moved onto the scan_en port's net,
# as when a tree is built behind buffers that placement left on the net.

set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  $pin disconnect
  $pin connect [[$block findBTerm scan_en] getNet]
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  utl::error FLW 988 "No scan-enable pin to move."
}
utl::info FLW 989 "Scan-enable pin of $moved moved onto the scan_en port's net."
