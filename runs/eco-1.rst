=====
eco-1
=====

Trial of the ECO stage (``flow/eco.tcl``, commit 001b00c) on a copy of the
routed database of run signoff-1, at 4 threads. The repair ran to the end;
the detailed route of the changes was stopped twice, so the stage has not yet
written a routed result.

Repair
------

Extraction read at each corner gave signoff-1's worst hold at all three
corners, its worst setup at SS and its slew counts. The repair then ran on
the extracted parasitics with the ECO's margins of 5 ps::

    [INFO RSZ-0034] Found 46 slew violations.
    [INFO RSZ-0038] Inserted 71 buffers in 46 nets.
    [INFO RSZ-0094] Found 88 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 8 buffers.
    [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0046] Found 119 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 110 hold buffers.

The results before the changed nets were routed again are given in the
following table. Changed nets carry the global router's estimate there.

=======  =========================================  =========================================
Corner   Routed: setup, hold, slew pins             After repair: setup, hold, slew pins
=======  =========================================  =========================================
SS       -24.1 ps (TNS -0.639 ns), -19.0 ps, 245    +5.6 ps, +5.1 ps, 0
TT       +227.5 ps, -10.2 ps, 3                     +227.5 ps, +5.6 ps, 0
FF       +287.4 ps, -11.4 ps, 15                    +287.4 ps, +5.1 ps, 0
=======  =========================================  =========================================

The stage added 209 cells. Each hold buffer drives only loads that miss hold,
92 of them on a branch of a net that keeps its other loads. 687 cells
changed, 693 wires were removed, and legalization moved one cell by up to
35 um. The approved-cell check passed on the repaired database (SLVT 8.05%).

Detailed route
--------------

Pin access took 15.7 min and track assignment handled as many wires as the
full route did (62,394 against 62,016). The first iteration then takes in
the whole block, not only the rewired nets::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:08:08, memory = 23253.68 (MB).

A first run was stopped at 19.5 GB, and a second at about 33 GB after 20 min
of the first iteration, to keep memory for the clock-tree stage of the
rebuild. The ECO's detailed route therefore needs about the memory and the
threads of the route stage, and must run alone. Its runtime, the DRT-1231
retry and the marker count after it were not measured. The steps after
routing (fill, extraction again, reports, writes) were run once with the
route left out, and completed.
