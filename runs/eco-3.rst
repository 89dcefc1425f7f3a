=====
eco-3
=====

The ECO stage on route-2's database after the fix of eco-2, commit b3a4dff,
at 14 threads with the machine to itself.

Repair
======

The repair was the same as in eco-2: one pin swap for the five setup
endpoints within 5 ps at SS, and 87 hold buffers for the FF endpoints, each
in front of its failing load. The stage added 87 cells and reconnected 329
nets. The approved-cell check on its database is part of ``make signoff``.

Detailed route
==============

Every signal wire was removed and the block routed again from its guides.
The router reached no marker at iteration 6, as route-2 did. The markers
after each iteration are given in the following table.

==========  ===========  ========
Iteration   Markers      Minutes
==========  ===========  ========
0           29,865       18.0
1           4,502        23.7
2           2,899        14.7
3           46           8.5
4           7            0.8
5           7            0.1
6           0            2.6
==========  ===========  ========

::

    [INFO FLW-0965] ECO: 87 cells more, detailed route 70.8 min, 0 DRC markers, peak memory 39.2 GB, 76.6 min in all.

Wire length is 860,282 um with 918,487 vias (route-2: 860,043 um and
919,007 vias).

Timing
======

The figures from the extraction before the repair, after the repair (changed
nets on global-route estimates) and after the new route are given in the
following table.

======  ============================  ============================  ============================
Corner  Routed (setup, hold)          Repaired                      Rerouted
======  ============================  ============================  ============================
SS      +2.7 ps, +7.1 ps              +22.7 ps, +7.1 ps             +3.8 ps, +6.1 ps
TT      +210.0 ps, +4.6 ps            +210.0 ps, +8.7 ps            +208.0 ps, +7.7 ps
FF      +296.6 ps, -4.3 ps            +296.6 ps, +5.0 ps            +295.0 ps, +3.3 ps
======  ============================  ============================  ============================

No pin was over its slew or load limit at any step. The new route moved the
worst hold at FF from the repaired +5.0 ps to +3.3 ps, and the worst setup at
SS from +22.7 ps, read with the changed nets on global-route estimates, to
+3.8 ps. Which endpoints set the worst figures after the new route was not
read here. Both stay positive, but the 5 ps margins did not survive the
second route in full.
