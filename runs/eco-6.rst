=====
eco-6
=====

The ECO stage, the swap stage and the final stage of the release 1.0.1
build, in ``make final FLOW_CORES=14`` at commit 72aa755, with the machine to
itself. The build folder held route-3's results and stamps, so make started
at the ECO stage; every earlier stage's inputs were unchanged. The ECO stage
took 129.4 min, and the swap and final stages 18 min together.

Repair
======

The extraction of route-3's database, the clock-leaf split and the repair
gave the same figures as in the stopped run eco-5 (record route-3): one
clock leaf of bank 0's ``u_meta_clk`` branch split (64.9 ps at TT), and 64
hold buffers::

    [INFO FLW-0967] Clock leaf clknet_4_10__leaf_u_bank_0.u_meta_clk (BUFx8_ASAP7_75t_L, 24 sinks over 20.5 x 13.5 um) reaches 64.9 ps at TT: 12 sinks stay, 12 move to eco_clock_split_1, cut along x.
    [INFO RSZ-0032] Inserted 64 hold buffers.
    [INFO FLW-0962] 153 cells added, removed, resized, moved or reconnected (65 more cells), 308 nets reconnected.

Detailed route
==============

Every signal wire was removed and the block routed again from its guides.
The router reached no marker at iteration 6. The markers and times of each
iteration are given in the following table.

==========  ===========  ========
Iteration   Markers      Minutes
==========  ===========  ========
0           30,228       32.0
1           4,410        39.5
2           2,734        24.5
3           47           12.4
4           10           0.8
5           10           0.0
6           0            6.4
==========  ===========  ========

::

    [INFO FLW-0965] ECO: 65 cells more, detailed route 120.1 min, 0 DRC markers, peak memory 38.4 GB, 129.4 min in all.

Wire length is 864,117 um with 924,312 vias (route-3: 863,985 um and
923,908 vias).

Timing
======

The figures of the ECO stage from the extraction before the repair, after
the repair (changed nets on global-route estimates) and after the new route
are given in the following table.

======  ============================  ============================  ============================
Corner  Routed (setup, hold)          Repaired                      Rerouted
======  ============================  ============================  ============================
SS      +14.7 ps, -8.6 ps             +14.7 ps, +17.4 ps            +23.5 ps, +14.6 ps
TT      +241.8 ps, -3.0 ps            +241.8 ps, +13.8 ps           +240.7 ps, +11.7 ps
FF      +302.4 ps, -4.1 ps            +302.4 ps, +5.0 ps            +298.2 ps, +3.8 ps
======  ============================  ============================  ============================

No pin was over its slew or load limit at any step. The new route moved the
worst setup at SS by +8.8 ps and the worst hold at FF by -1.2 ps against the
repaired figures. The swap stage extracted the database again and read setup
+23.5, +241.6 and +297.3 ps and hold +15.2, +12.4 and +4.5 ps at SS, TT and
FF. With no setup miss it swapped no cell::

    [INFO FLW-0973] 0 cells swapped to another threshold-voltage flavour, none moved, added or removed, and every net keeps its wires.

Sign-off's figures on the final database are in record signoff-6.
