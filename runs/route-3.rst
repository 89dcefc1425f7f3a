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

Paths between the clocks and from the bank enables
==================================================

``make views-clocks VIEWS_ODB=.../5_3_fillcell.odb`` timed the routed block,
before the ECO stage, with its own extraction and the sign-off constraints of
functional mode, one corner per session. ``flow/views_tables.py
--clocks-only`` printed the tables below. The first gives the worst slack of
the paths between the clocks. The second turns it into the window in which
the ``csr_clk`` pin may arrive against the ``core_clk`` pin, negative for
earlier, at each corner and at all three. The third gives the worst paths
from each bank's enable register into that bank, whose setup paths all end at
a macro's chip enable.

======================  ======  ========  ========  ========
Paths                   Check   SS (ps)   TT (ps)   FF (ps)
======================  ======  ========  ========  ========
core_clk to csr_clk     setup   +318.5    +543.3    +668.7
core_clk to csr_clk     hold    +69.7     +46.5     +37.5
csr_clk to core_clk     setup   +357.8    +565.9    +691.0
csr_clk to core_clk     hold    +145.8    +86.3     +47.3
======================  ======  ========  ========  ========

======  ==============  ==============
Corner  Earliest (ps)   Latest (ps)
======  ==============  ==============
SS      -145.8          +69.7
TT      -86.3           +46.5
FF      -47.3           +37.5
All     -47.3           +37.5
======  ==============  ==============

============================  ======  ========  ========  ========
Register                      Check   SS (ps)   TT (ps)   FF (ps)
============================  ======  ========  ========  ========
``u_regs.bank_enable[0]``     setup   +353.6    +544.4    +652.5
``u_regs.bank_enable[0]``     hold    +160.3    +115.9    +84.3
``u_regs.bank_enable[1]``     setup   +378.1    +559.6    +662.6
``u_regs.bank_enable[1]``     hold    +226.4    +153.5    +111.6
``u_regs.bank_enable[2]``     setup   +253.0    +471.8    +597.6
``u_regs.bank_enable[2]``     hold    +248.3    +172.8    +128.5
``u_regs.bank_enable[3]``     setup   +197.8    +420.5    +547.4
``u_regs.bank_enable[3]``     hold    +265.8    +189.3    +145.4
============================  ======  ========  ========  ========

These figures are of the routed block before the ECO stage's hold buffers
and clock-leaf split and its second route, so they are not those of the
block to be handed off, which the integration notes will take from its
sign-off. The enable paths are at least 197.8 ps clear for setup and 84.3 ps
for hold at every corner.
