=======
route-2
=======

Detailed route of the rebuild with every closure fix (grt-4's database), on
stage inputs of commit 5e7506c, at 14 threads with the machine to itself.

Detailed routing
================

The router reached no marker at iteration 6, the last that the route stage
allows (``flow/route.mk``), so the cap holds. The markers after each
iteration are given in the following table, beside those of signoff-1.

==========  ===========  ========  ===========  ========
Iteration   signoff-1    Minutes   route-2      Minutes
==========  ===========  ========  ===========  ========
0           29,308       39        30,136       16.8
1           4,332        51        4,427        21.9
2           2,988        40        2,728        13.2
3           76           19        57           6.6
4           21           1.5       3            1.5
5           21           0.4       3            0.3
6           12           7         0            1.3
==========  ===========  ========  ===========  ========

::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 12:32:15, elapsed time = 01:01:35, memory = 30028.19 (MB), peak = 37166.25 (MB)

The 0.096 um gap between stacked macros removed the twelve M4 spacing
markers at the macro seams that signoff-1 ended with. The route stage took
65 min against 2 h 47 min, with a peak of 37.2 GB. Wire length is
860,043 um with 919,007 vias, against 884,701 um and 955,479 vias.

Timing on extracted parasitics
==============================

The ECO stage extracts the routed block with OpenRCX and the kit's rules
before it repairs anything. On signoff-1's database this read matched
sign-off's worst figures. Its first lines on this database were::

    [INFO FLW-0960] routed     slow     setup     2.7 ps, TNS       0.0 ps, hold     7.1 ps, slew 0, cap 0
    [INFO FLW-0960] routed     typical  setup   210.0 ps, TNS       0.0 ps, hold     4.6 ps, slew 0, cap 0
    [INFO FLW-0960] routed     fast     setup   296.6 ps, TNS       0.0 ps, hold    -4.3 ps, slew 0, cap 0

The setup margin of 40 ps at global route left 2.7 ps at SS, so the
estimate read 38.7 ps better than extraction at the worst endpoint, within
the margin. The 10 ps hold margin left 7.1 ps at SS and 4.6 ps at TT, and
missed by 4.3 ps at FF. No pin was over its slew or load limit. The ECO
stage repairs the FF hold misses (eco-2, eco-3).

The following table compares the routed figures with signoff-1's sign-off
figures.

======================================  ===================  ===================
Figure                                  signoff-1            route-2
======================================  ===================  ===================
Worst setup, SS                         -24.1 ps             +2.7 ps
Worst hold, SS, TT, FF                  -19.0, -10.2, -11.4  +7.1, +4.6, -4.3 ps
Pins over the slew limit, SS            245                  0
Markers after detailed routing          12                   0
Route stage                             2 h 47 min           65 min
======================================  ===================  ===================

Not checked
===========

The figures above are from the ECO stage's extraction, not from ``signoff``.
No sign-off run was made on this database without the ECO.
