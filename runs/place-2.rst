=========================================================
place-2: split bank hash, EGRESS_DEPTH 10, scan_en budget
=========================================================

RTL and constraints of commit c1c8d75, with the flow scripts of that time (an
earlier revision of those committed in cacc7e3), 8 threads. It tests the two
fixes of place-1 and the smaller egress queues.

Result
======

Synthesis (synth-2) gave 69,900 cells, of which 17,914 flops, 81 clock gates
and 20 macros, 2,565 fewer than synth-1, most of them from the two egress
entries removed from each queue. The SLVT share is 13.72% of the synthesized
standard cells and 10.19% of the placed ones (``scripts/check_cells.py``,
PASS on both).

Placement met the clock with ideal clocks. The worst paths are now in stage V
of bank 3, the vector decode and correction::

    u_bank_3.v_sharers[10]$_DFF_P_/D   1053.90  1026.64   27.26 (MET)
    u_bank_3.v_sharers[28]$_DFF_P_/D   1053.84  1025.22   28.63 (MET)
    u_bank_3.v_sharers[17]$_DFF_P_/D   1049.31  1020.17   29.14 (MET)

The ingress paths that failed in place-1 are not among the twelve worst
endpoints any more. The
csr_clk paths have 353 ps or more.

The table compares the two placements.

==============================  ===========  ===========
Figure                          place-1      place-2
==============================  ===========  ===========
Worst setup slack (ps)          -146.3       +27.3
Worst, scan_en held at 0 (ps)   -65.9        +27.3
TNS (ns)                        -694.0       0.0
Hold violations (no repair)     185          175
Slew violations                 0            5
Placed instances                79,018       76,441
Utilization                     53.1%        52.7%
Global placement overflow       0.194        0.194
==============================  ===========  ===========

Repeat
======

The placement was run again as place-3 with the flow scripts of commit
cacc7e3 at the same thread count. It gave the same figures to the last digit
(worst slack +27.26 ps, 76,441 instances, 175 hold violations).

Not checked
===========

No clock tree or routing yet, so these are estimates: stage T starts at the
macros' clock pins, whose early tap is not built, and the wire load of the
bank-3 snoop masks crossing to the north-east queue is only estimated. The
five slew violations were left to the repair after the tree.
