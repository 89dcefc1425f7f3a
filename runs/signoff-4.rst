=========
signoff-4
=========

``make signoff-eco SIGNOFF_ARGS=--record JOBS=12`` in the session's checkout
on the ECO database of run eco11-1 (commit 8d397de), with the configuration
of commit 7076ef0, beside the locked limits. The own scripts ran beside it.
It is the first sign-off of the release 1.1 ECO configuration, and it failed.
The run took 30 min. Its figures were not kept in ``runs/signoff.csv``,
since the database will change.

Verdict
=======

::

    SIGNOFF FAIL snoop_filter_eco (not signed off): 24 passed; failed: equiv, rtl, routing, drc, lvs, slack; not applicable: antenna, levels, faults, record

    PASS  eco-cell-checks
    PASS  eco-final-check
    PASS  eco-scan-shift
    PASS  eco-xcheck

The frozen check passed all seven items, with 315 cells added, the 147
listed cells removed, 0 moved, 0 resized and 563 nets rerouted, and every
goal passed. The failures, their cause and the fix are given in the
following table.

=========================  ======================================  ==========================================
Check                      Figure                                  Cause and fix
=========================  ======================================  ==========================================
slack                      setup func SS -2.2 ps at                new wires detour round held ones; a
                           ``log_way[2]``                          flavour-swap stage is the planned fix
equiv                      ``log_overflow`` differs; 81 macro      ``log_overflow``'s cone was not copied
                           inputs undecided                        (fixed in the cone step since)
rtl                        ``log_overflow`` differs, 40            as equiv; the unmatched bits were not read
                           ``u_rsp_queue`` bits unmatched
lvs, drc (FIN.W.2,         3 n-wells without a tap, 22 well        removed gates' sites left empty (filled
WELL.W.1)                  markers at x 227 to 236 um              since)
routing, drc (M2.S.6,      4 and 68 corner-spacing violations,     the scratch router keeps no corner
M3.S.6)                    3 and 41 deck markers                   spacing to held (special) wires; open
=========================  ======================================  ==========================================

Figures
=======

The main figures against signoff-3 (release 1.0) are given in the following
table.

==================================  ==============  ==============
Figure                              signoff-3       signoff-4
==================================  ==============  ==============
Setup, func, SS / TT / FF (ps)      +18.4 / +211.1  -2.2 / +210.3
                                    / +299.0        / +298.3
Hold, both modes, SS / TT / FF      +8.2 / +8.8 /   +8.2 / +8.7 /
(ps)                                +3.2            +3.2
Clock-pin slew at TT (ps)           52.1            52.4
Port skew (ps)                      49.8            50.6
IR drop, worst rail                 1.77%           1.77%
Power, workload at TT (mW)          132.7           132.7
Wire length (um)                    860,581         868,435
Cell area (um2)                     12,852          12,869
Synthesized cells                   70,081          70,374
==================================  ==============  ==============

Own scripts: SLVT share 8.02% of 78,448 standard cells on the final
database, approved cells on the 1.1 netlist and on the cone, route and final
databases, 16 of 16 scan chains shifted, no unknown output after reset on the
patched RTL, its netlist and the final netlist, and the placed-design check
passed on the final database.
