=====
eco-4
=====

The ECO stage on route-2's database at commit 08f53a6, with the clock-leaf
split added ahead of the timing repair, at 14 threads with the machine to
itself (``make eco FLOW_CORES=14 FLOW_CPUS=0-13``).

Clock leaves
============

On the extracted wires of route-2, two leaf nets had register sinks over the
55 ps target at TT, the two that signoff-2 had found over 60 ps. No other
net was picked. Each got a second ``BUFx8`` and half of its sinks::

    [INFO FLW-0967] Clock leaf clknet_4_11__leaf_u_bank_0.u_meta_clk (BUFx8_ASAP7_75t_L, 24 sinks over 44.7 x 16.7 um) reaches 62.3 ps at TT: 12 sinks stay, 12 move to eco_clock_split_1, cut along x.
    [INFO FLW-0967] Clock leaf clknet_4_5__leaf_u_bank_0.u_meta_clk (BUFx8_ASAP7_75t_L, 15 sinks over 21.1 x 19.7 um) reaches 63.2 ps at TT: 7 sinks stay, 8 move to eco_clock_split_2, cut along x.
    [INFO FLW-0968] 2 clock leaves over 55 ps at TT split.

Sign-off's figure for these pins after the new route is in signoff-3.

Repair
======

Setup repair made one pin swap for the five SS endpoints within 5 ps, as in
eco-3. Hold repair found 155 endpoints and inserted 125 hold buffers (eco-3:
87), each in front of its failing load. The stage added 127 cells and
reconnected 639 nets.

Detailed route
==============

Every signal wire was removed and the block routed again from its guides.
The router reached no marker at iteration 6. The markers after each
iteration are given in the following table.

==========  ===========  ========
Iteration   Markers      Minutes
==========  ===========  ========
0           29,754       20.2
1           4,330        24.7
2           2,929        16.2
3           61           9.0
4           7            1.5
5           7            0.2
6           0            2.3
==========  ===========  ========

::

    [INFO FLW-0965] ECO: 127 cells more, detailed route 76.8 min, 0 DRC markers, peak memory 38.7 GB, 82.4 min in all.

Wire length is 860,581 um with 919,541 vias (eco-3: 860,282 um and 918,487
vias).

Timing
======

The figures from the extraction before the repair, after the repair (changed
nets on global-route estimates) and after the new route are given in the
following table.

======  ============================  ============================  ============================
Corner  Routed (setup, hold)          Repaired                      Rerouted
======  ============================  ============================  ============================
SS      +2.7 ps, +7.1 ps              +22.7 ps, +7.1 ps             -4.0 ps, +8.2 ps
TT      +210.0 ps, +4.6 ps            +210.0 ps, +8.7 ps            +211.3 ps, +8.8 ps
FF      +296.6 ps, -4.3 ps            +296.6 ps, +5.0 ps            +298.0 ps, +3.2 ps
======  ============================  ============================  ============================

No pin was over its slew or load limit at any step. After the new route, 16
endpoints missed setup at SS (TNS -26.4 ps), all of them ``v_sharers`` bits
of bank 2, the worst ``u_bank_2.v_sharers[12]`` at -4.0 ps. The worst path
starts at ``u_bank_2.t_request[51]``, an RVT ``SDFHx4``. In eco-3 the same
step took the worst setup from +22.7 ps to +3.8 ps. The whole-block route
thus moves this group of paths by 19 to 27 ps against the figures that the
repair reads, more than the stage's 5 ps margin.

Cause and fix
=============

The repair reads the old route's extraction for every untouched net, and the
new route changes every net. A larger margin would buy slack back before a
route whose result it cannot predict, at the cost of another 80-minute run.
The misses are instead repaired after the route, without touching it, by a
stage of threshold-voltage swaps (``make eco-vt``, ``flow/eco_vt.tcl``): a
cell of the same function and drive in another flavour has the same
footprint and pins, so placement and wires stay as they are and the ECO's
own extraction still times them. A trial of that step on this database
swapped one cell, ``u_bank_2.t_request[51]`` from ``SDFHx4_ASAP7_75t_R`` to
``SDFHx4_ASAP7_75t_L``, and read back on the unchanged extraction the worst
setup was +18.4 ps at SS, +211.3 ps at TT and +298.0 ps at FF, with hold
unchanged at +8.2, +8.8 and +3.2 ps.

The stage's own check was run once on a bad input: a copy of the script
that, after the swaps, moved one cell by a site and resized one buffer from
``BUFx2`` to ``BUFx4`` stopped as meant, before writing anything::

    [ERROR FLW-0972] The swap stage changed more than flavours: {clkbuf_leaf_68_u_bank_1.u_v_row_clock_gate.gated_clk moved} {scan_branch_11_1049 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R}

The stage's first run from ``make final`` repeated the trial's figures, but
its database had lost the wires of the five nets on the swapped flop, clock
leaf included: ``global_route -end_incremental``, which the stage called
after the swaps, removes the detailed wires of every net that a swap marks.
The hand-off SPEF writer found them before sign-off did::

    [ERROR FLW-0952] .../6_final.odb is not routed: 5 signal nets have no wires and 80173 have, for example _004080_ _004081_ clknet_3_3__leaf_u_bank_2.t_meta_clk.

A trial with one swap by hand (``swapMaster``) showed the five nets with
their wires and extracted parasitics after the swap (worst setup +18.4 ps,
the same as with the extraction read again) and without wires after the
router's end. With the end left out, the resizer's ``repair_timing`` still
removed them, since it rebuilds the global routes of the nets that it
changes. The stage now makes its swaps itself with ``swapMaster`` and leaves
the router's incremental run open, and its check also stops on any net with
more than one pin and no wires. That check stopped the stage's second run,
in which only the router's end had been left out::

    [ERROR FLW-0972] The swap stage changed more than flavours: {_004080_ without wires} {_004081_ without wires} {clknet_3_3__leaf_u_bank_2.t_meta_clk without wires} {scan_enable_u_bank_2_10_7_net without wires} {net14899 without wires}

The third run chose the same swap, in one round, and kept every wire::

    [INFO FLW-0975] Round 1: u_bank_2.t_request\[51\]$_DFF_P_ to SDFHx4_ASAP7_75t_L, worst setup -4.0 to 18.4 ps.
    [INFO FLW-0970] swapped  slow     setup    18.4 ps, hold     8.2 ps
    [INFO FLW-0970] swapped  typical  setup   211.3 ps, hold     8.8 ps
    [INFO FLW-0970] swapped  fast     setup   298.0 ps, hold     3.2 ps
    [INFO FLW-0973] 1 cells swapped to another threshold-voltage flavour, none moved, added or removed, and every net keeps its wires.

The figures of the first run were::

    [INFO FLW-0970] swapped  slow     setup    18.4 ps, hold     8.2 ps
    [INFO FLW-0970] swapped  typical  setup   211.3 ps, hold     8.8 ps
    [INFO FLW-0970] swapped  fast     setup   298.0 ps, hold     3.2 ps
    [INFO FLW-0971] u_bank_2.t_request\[51\]$_DFF_P_: SDFHx4_ASAP7_75t_R -> SDFHx4_ASAP7_75t_L
    [INFO FLW-0973] 1 cells swapped to another threshold-voltage flavour, none moved, added or removed.
