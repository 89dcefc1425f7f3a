===========
release-1.0
===========

``make signoff JOBS=12 SIGNOFF_ARGS=--release`` from a clean clone of commit
773ab80 beside the locked limits, the release commit of ``snoop_filter`` 1.0.
The clone's build folder was the one that made every stage, so no stage ran
again. ``signoff`` refuses ``--record`` together with ``--release``::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the release run compared its figures with ``runs/signoff.csv``, which
signoff-3 recorded on the same database, and did not record. The run took
21 min, and 26 min with the own scripts beside it.

Verdict
=======

::

    SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives the release as true and no check as left out.
``signoff/pending`` is empty. The record check passed 19 of 19 items: every
recorded figure was measured again within its bound, and each was equal to
the recorded one.

Figures against the README
==========================

Every figure of the README's target table that this run measures was read
from its report and found equal to the README's, which come from signoff-3:
setup +18.4, +211.1 and +299.0 ps and hold +8.2, +8.8 and +3.2 ps at SS, TT
and FF (hold the same in shift mode); no pin over the slew limit, the worst
282.3 ps at SS; clock-pin slew 52.1 ps at TT; port skew 49.8 ps at SS;
VDD 1.77% and VSS 1.46%; 132.7 mW; 0 routing markers, opens and shorts;
0 DRC markers in the judged rules; 70,081 synthesized cells and 78,280
placed standard cells; 98,452 um2; 98.8% lines and 98.2% branches; 30 of 30
and 20 of 20 mutants; 17,916 of 17,916 registers proved equal; 24 of 24
gate-level items; throughput 1.0 and 0.996, snoop latency 6 and
read-to-write-back 4 cycles.

Own scripts
===========

On the same build: the approved-cell check on the synthesized netlist and
every database (SLVT 7.91%), the routed-database check, the scan shift
through 16 of 16 chains, the four-state check and the 35 own-check cases
all passed.

Hand-off views
==============

After the run, ``make -j4 handoff`` in the same clean clone made the final
stage again (ORFS merges the GDS at every make of it) and wrote every view
into ``build/views/`` in 8 min; ``make -j3 views-check`` then checked the new
models against the flat block::

    Corner SS, largest difference 0.1 ps, tolerance 5.0 ps, PASS
    Corner FF, largest difference 0.1 ps, tolerance 5.0 ps, PASS
    Corner TT, largest difference 0.1 ps, tolerance 5.0 ps, PASS

Left out
========

The DRC deck ran on 207 of 1,035 windows. ASAP7 has no LVS deck, so LVS
traced metal and vias to the cells' pins and extracted no device. 337 of
58,053 RTL compare points rest on 20,000 random cycles, and equivalence left
the 16 ``scan_out`` ports out, with ``scan_en`` at 0. The fakeram macros have
a single typical timing view and the locked power figure, so timing through
them, the power and the drop are estimates. The kit has no antenna rules.
