=======
eco11-1
=======

The release 1.1 functional ECO (``make eco-func``) on the final database of
release 1.0, built in the session's checkout at commit 8d397de, with the
1.0 stages of signoff-3 kept by their stamps. The held-wire route was tried in five forms before it reached no marker, and the cones were
then repaired for setup at two margins. The final run took 6 min for the
cones, 9 min for the route at 14 threads (14 GB) and 8 min for the timing of
both modes.

Cones
=====

The patched RTL synthesized in ``build/eco/synth`` (3 minutes at 4 threads).
``cone.py`` took the fan-in of the D pins of ``log_code``, ``log_way``,
``log_set`` and ``log_bank`` from that netlist::

    cone.py: 16 registers, 255 cells, 255 nets, 85 inputs

The same cut on 1.0's netlist gives 155 cells. In the database the new
registers' D pins moved to the copied cones, and 147 gates of 1.0 were left
without loads and removed, with their 147 nets. Eight gates of 1.0's cones
stay, because they also feed ``log_valid`` or ``log_overflow``.

Held-wire route
===============

Every net off the list of changed nets is made special in a scratch session
read from the DEF, with its 1,802,776 shapes as special wires, and only the
listed nets are routed. The attempts are given in the following table.

==========================================  =========================================  ==================
Attempt                                     Markers by iteration                       Outcome
==========================================  =========================================  ==================
Old wires of the changed nets left in the   1,285, 321, ... 196 at 12, 89 to 112        stopped at 42
DEF, cells within 5 um, any free site       from 36 on
Old wires removed                           1,911, 261, 220, 140 at 3                  stopped at 3
Fill gives way only under bins whose M2     1,794, 125, 62, 15, 7, 7, then 2 to        2 markers at 51
and M3 use is at most 30%, 12 um            iteration 51
Use at most 25%, 12 um                      1,771, 102, 41, 0                          0 markers
Use at most 20%, 20 um                      1,695, 109, 30, 1, 1, 0                    0 markers
==========================================  =========================================  ==================

In the first attempt the router kept the old wires of the nets that lost
pins, whose via ends on the removed gates' pins broke M1 minimum area (143
markers) and could not be taken away around fixed shapes. With the old wires
removed, 74 of the 140 markers left were M2 shorts between a new cell's pin
access and a held wire, 61 of them between x = 80 and 100 um, where bank 0's
queue clock wiring crosses the register strip. The bin rule keeps new cells
out of such places. The stage now uses 25%, which displaces cells least of
the two clean settings.

Timing and repair
=================

With the synthesized sizes, the routed cones missed setup badly at SS, where
a path from ``error_code[7]`` passed 15 gates of drive 1 on 12 to 15 fF nets,
with slews up to 233 ps::

    [INFO FLW-0950] func   slow     setup  -468.5 ps, hold     8.2 ps
    func   max u_regs.log_set[5]$_SDFFE_PP0P_/D          -468.5 ps

Before routing, with no wire on the new nets, the same endpoints read
+265 ps. The cone step now repairs the new cells and nets on placement
estimates, with every other cell and net held. Hold repair on estimates was
tried and dropped: it read 4,361 endpoints of 1.0 as misses and stopped
(RSZ-3009) on a held net. The routed results at two setup margins of that
repair are given in the following table (SS, func; TT and FF as in 1.0).

================  ==========  =========  ==============  ===========
Repair margin     Buffers     Resized    Setup SS        Worst
================  ==========  =========  ==============  ===========
none              0           0          -468.5 ps       ``log_set[5]``
40 ps (flow's)    34          49         -74.2 ps        cones
160 ps            60          112        -2.2 ps         ``log_way[2]``
================  ==========  =========  ==============  ===========

At 160 ps one endpoint is left, ``log_way[2]`` at -2.2 ps, and the next is
``log_set[5]`` at +39.6 ps. The rerouted cones read about 114 ps worse than
their estimates at the 40 ps margin, because their wires detour round the
held ones. Hold is unchanged from 1.0: +8.2, +8.7 and +3.2 ps at SS, TT and
FF in func, and shift mode passes at every corner (worst hold +8.8 ps at FF).

Result
======

The results of the repaired run are given in the following table.

==================================  ==================
Item                                eco11-1
==================================  ==================
Cells added (cones, repair)         315 (255, 60)
Gates removed                       147
Fill cells lifted, put back         13,444, 13,121
Nets routed                         416
Nets removed                        147
Markers                             0
Cells of 1.0 moved                  0
==================================  ==================

Not run here: the DRC deck and LVS, which sign-off runs.

Second run (eco11-2)
====================

After signoff-4, ``log_overflow`` joined the copied registers, the removed
gates' sites are filled again and the placement margin is 16 um (commit
95fa3ec). ``make eco-func`` ran the cone step, which wrote its database and
lists, then hit a heap corruption on exit (signal 6) and hung until it was
ended by hand. The route step and the func timing were then run by hand
on that database with the stage's own scripts and settings (14 threads).

==================================  ==================
Item                                eco11-2
==================================  ==================
Cells added (cones, repair)         328 (270, 58)
Gates removed                       163
Nets routed                         435, 0 markers, 10.2 min
Setup, func, SS / TT / FF           +17.9 / +212.4 / +299.5 ps
Hold, func, SS / TT / FF            +8.2 / +8.7 / +3.2 ps
==================================  ==================

Not run on this database: shift-mode timing, the final stage, the GDS and
sign-off.

Third run (eco11-3)
===================

Commit f75b0fb, ``make -o final eco-route`` and then ``make -o final
signoff-eco`` in the session's checkout, with the 1.0 stages kept by their
stamps and 8 threads.

The cone step of eco11-2 ended in a heap corruption because the dead-gate
queue held net handles: a net queued twice (two inputs of removed gates, or
one old D net of two registers) was used after its destruction. The queue
now holds names and looks each up again. Run under gdb before the fix, the
step aborted in a Tcl list operation right after the gate removal
("malloc_consolidate(): unaligned fastbin chunk detected"); after it, the
step ran to its end with the figures of eco11-2 (328 cells, 163 gates
removed, 435 nets) and the same removed-cell list.

Corner spacing at held wires
----------------------------

``drt::check_drc`` on the spliced database of eco11-2, over x 60 to 290 um
and y 160 to 205 um with the guides removed (33.7 GB), read 75 M2 and M3
corner-spacing markers between a changed and a held net, 2 on M5, and 1
between two changed nets. The same check on the scratch database, where
the held nets are special, read none of the 75: the detailed router does not
check corner spacing against special wires. Three ways of keeping it were
tried, as given in the following table.

==================================  =========================================  ==================
Attempt                             Result                                     Outcome
==================================  =========================================  ==================
Held nets left as regular nets      the router took up the held wires: 1,289   stopped at 30% of
with their wires and no guides      violations at 20% of its first iteration,  the first
                                    31 GB                                      iteration
Own corner check after the route,   the second route gave the same 75 corners  stopped after the
obstructions over each gap, and a   at the same places: the router reads the   second round
second route in the same session    design once a session
The same, each round a session      77, 12, 2 and 0 corners in rounds 1 to 4   0 corners, 0
of its own (the stage now)          (91 obstructions); 0 markers in each       markers, spliced
==================================  =========================================  ==================

The route step's own check (``corner_violations`` in ``route_changed.tcl``)
found 75 of the 75 M2 and M3 markers of ``drt::check_drc`` on eco11-2 and
both M5 ones, each at the same pair of nets. It did not find the marker
between the two changed nets, whose corners are 18 nm and 14 nm apart
(22.8 nm across, over the 20 nm rule); two pairs of 1.0 nets read the same
way there, and the cause of that measure was not read. In round 2 most
corners were gone, and some nets met the same held line end from its other
side. The run needed all four rounds that the stage allows.

==================================  ==================
Item                                eco11-3
==================================  ==================
Cells added (cones, repair)         328 (270, 58)
Gates removed                       163
Nets routed                         435 in each of 4 rounds, 12.1 min for the last
Corners (rounds 1 to 4)             77, 12, 2, 0
Markers                             0
Other nets changed                  0
Setup, func, SS / TT / FF           +17.9 / +212.4 / +299.5 ps
Hold, func, SS / TT / FF            +8.2 / +8.7 / +3.2 ps
Worst ECO endpoint, SS setup        ``log_overflow`` +50.6 ps
==================================  ==================

Buffered cone inputs (eco11-4)
==============================

Commits bb273e0 and d0326bb, ``make -o final eco-func`` at 8 threads. After
signoff-5, each cone input whose 1.0 driver lies more than 40 um from its
new loads gets a buffer (``BUFx4_ASAP7_75t_R``) that takes those loads, at
most 20 um from the driver. A slew margin of 50% in the cones' repair was
tried first and stopped at once: ``repair_design`` would not buffer a net in
front of its held 1.0 loads (RSZ-3006, at ``u_regs.error_valid[3]``'s SI
pin).

==================================  ==================
Item                                eco11-4
==================================  ==================
Cone inputs buffered                24
Cells added (cones, input           340 (270, 24, 46)
buffers, repair)
Gates removed                       163
Nets to route                       447
==================================  ==================

The route's rounds are given in the following table.

=========  ======================================================  ==========================================
Commit     Rounds                                                  Outcome
=========  ======================================================  ==========================================
bb273e0    57 corners, then 9 corners and 1 marker: a short        stopped in round 2: any marker stopped the
           between an obstruction and ``eco11__048736_`` on M2     step
           at x 194.39 um, y 193.70 um
d0326bb    as above, the obstruction marker counted apart; round   stopped in round 3 on the short, between
           3: 3 corners and 1 short between ``eco11__048736_``     the same pin's net and a held wire
           and the held net ``net12211`` on M2 at x 194.41 um
=========  ======================================================  ==========================================

The obstruction of round 1 at that place lay on the only access to a pin of
``eco11__048736_``'s cell, so the router crossed it in round 2 and shorted
to the held wire beside it in round 3. Since commit f343499 an obstruction
that a wire had to cross is dropped for the later rounds and is not made
again (run eco11-5).

Dropped obstructions (eco11-5)
==============================

Commit f343499, ``make -o final eco-func`` at 8 threads, on the cone
database of eco11-4. The route's rounds are given in the following table.

=======  =======  =============================  ===========  ==========================
Round    Markers  Markers over obstructions      Corners      Obstructions dropped
=======  =======  =============================  ===========  ==========================
1        0        0                              57           0
2        0        1                              9            1 (M2, x 194.39 um)
3        0        0                              3            1
4        0        0                              2            1
=======  =======  =============================  ===========  ==========================

The run was ended by hand in round 5, at the session's landing time, so the
timing, final stage and sign-off did not run on it. In rounds 3 and 4 the
M2 corner at the dropped obstruction came back between
``eco11__048689_`` and the held net ``net12707`` (3 nm and 18 nm apart),
where the new wire reaches its cell's pin beside the held wire's end; an
obstruction there is crossed, and without it the corner stays. The step
cannot close that corner by routing alone. The next fix is in placement:
the new cell there must take a site whose pin is not beside a held M2 line
end, which the cone step does not yet check.
