=======
route-3
=======

Detailed routing of the release 1.0.1 build (record grt-5), in the same
``make final FLOW_CORES=14`` as the stages before it, commit e99f77f. The
router reached no marker at iteration 6, as route-2 did on release 1.0. The
markers after each iteration are given in the following table.

==========  ===========  ===========
Iteration   route-2      route-3
==========  ===========  ===========
0           30,136       30,284
1           4,427        4,218
2           2,728        2,775
3           57           58
4           3            15
5           3            15
6           0            0
==========  ===========  ===========

::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:49:27, elapsed time = 02:04:00, memory = 30997.16 (MB), peak = 36980.48 (MB)

The route took 2 h 4 min against 61.5 min for route-2 on the earlier
machine, with CI run ci-15 niced beside it for 44 minutes, at a peak of
37.0 GB. Wire length is 863,985 um with 923,908 vias, against 860,043 um
and 919,007.

Timing on extracted parasitics
==============================

The ECO stage (``flow/eco.tcl``) extracted the routed block and read it at
the three corners before its repair::

    [INFO FLW-0960] routed     slow     setup    14.7 ps, TNS       0.0 ps, hold    -8.6 ps, slew 0, cap 0
    [INFO FLW-0960] routed     typical  setup   241.8 ps, TNS       0.0 ps, hold    -3.0 ps, slew 0, cap 0
    [INFO FLW-0960] routed     fast     setup   302.4 ps, TNS       0.0 ps, hold    -4.1 ps, slew 0, cap 0

It split one clock leaf of bank 0's ``u_meta_clk`` branch that reached
64.9 ps at TT (limit 60 ps) and inserted 64 hold buffers, after which its
estimate read hold +17.4, +13.8 and +5.0 ps at SS, TT and FF with setup
unchanged::

    [INFO FLW-0962] 153 cells added, removed, resized, moved or reconnected (65 more cells), 308 nets reconnected.

The changed cells make the stage route the block again. That route started
at 15:32 and was ended by hand three minutes later (run eco-5, stopped):
at route-3's pace it would have ended at about 17:30, with the swap stage,
the final stage and the sign-off run still to follow, past the time left for
this build. The machine was used instead for a CI run alone and for the
report between the clocks on the routed block. The route stage's results
and stamp are kept, so ``make final`` starts again at the ECO stage while the
inputs of the earlier stages are unchanged.
