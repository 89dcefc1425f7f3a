=============
release-1.0.1
=============

``make signoff JOBS=12 SIGNOFF_ARGS=--release`` from a clean clone of commit
4e1cc51 beside the locked limits, the release commit of ``snoop_filter``
1.0.1. The clone's build folder was the one that made every stage, so no
stage ran again; ORFS merged the GDS again in the final stage. ``signoff``
takes ``--record`` and ``--release`` only in separate runs, so this run
compared its figures with ``runs/signoff.csv``, which signoff-6 recorded on
the same database. The run took 36 min, and 45 min with the own scripts
beside it.

Verdict
=======

::

    SIGNOFF PASS snoop_filter: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives the release as true and no check as left out. The
record check passed 19 of 19 items: every recorded figure was measured again
within its bound. ``signoff/pending`` holds only the three rows of the
release 1.1 ECO's configuration, which this run does not read.

Figures against the README
==========================

The figures of the README's target table that this run measures were read
from its report and are equal to signoff-6's: setup +23.5, +242.4 and
+297.1 ps and hold +15.9, +12.2 and +4.9 ps at SS, TT and FF; no pin over
the slew limit, the worst 286.8 ps at SS; clock-pin slew 55.9 ps at TT; port
skew 55.0 ps at SS; VDD 1.77% and VSS 1.47%; 132.7 mW; 0 routing markers,
opens and shorts; 0 DRC markers in the judged rules and no database shape
missing from the GDS; 70,592 synthesized cells and 78,568 placed standard
cells; 98,452 um2; 864,117 um of wire; 98.8% lines; 30 of 30 mutants.

Own scripts
===========

On the same build: the approved-cell check on the synthesized netlist and
every database, the routed-database check, the scan shift through 16 of 16
chains, the four-state check and the 35 own-check cases all passed.

Hand-off views
==============

The views of views-5 were written at commit 72aa755 from this build's final
database, before the release run. The GDS that the final stage merged again
for this run has the same records as the hand-off GDS apart from their
dates (14,430,156 records compared by a session script that is not kept).
``make views`` was not run again in the clone.

Left out
========

The DRC deck ran on 207 of 1,035 windows. ASAP7 has no LVS deck, so LVS
traced metal and vias to the cells' pins and extracted no device. 301 of
58,053 RTL compare points rest on 20,000 random cycles, and equivalence left
the 16 ``scan_out`` ports out, with ``scan_en`` at 0. The fakeram macros have
a single typical timing view and the locked power figure, so timing through
them, the power and the drop are estimates. The kit has no antenna rules.
