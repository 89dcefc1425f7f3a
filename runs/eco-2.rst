=====
eco-2
=====

First run of the ECO stage (``make eco``) on route-2's database, commit
5e7506c, at 14 threads. It was stopped in the first iteration of its
detailed route.

Repair
======

The extraction of the routed block read setup +2.7 ps at SS and hold -4.3 ps
at FF. At the stage's 5 ps margins the repair found five setup endpoints,
mended by one pin swap, and 87 hold endpoints, each given a buffer in front
of its failing load::

    [INFO RSZ-0094] Found 5 endpoints with setup violations.
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0046] Found 87 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 87 hold buffers.
    [INFO FLW-0960] repaired   slow     setup    22.7 ps, TNS       0.0 ps, hold     7.1 ps, slew 0, cap 0
    [INFO FLW-0960] repaired   typical  setup   210.0 ps, TNS       0.0 ps, hold     8.7 ps, slew 0, cap 0
    [INFO FLW-0960] repaired   fast     setup   296.6 ps, TNS       0.0 ps, hold     5.0 ps, slew 0, cap 0
    [INFO FLW-0962] 207 cells added, removed, resized, moved or reconnected (87 more cells), 81 wires removed.

Detailed route
==============

The wires of the 81 reconnected nets were removed and every other wire was
kept. The router then read guides for every net (855,312), assigned tracks
to all of them, and counted markers by the million in its first iteration::

    [INFO DRT-0157] Number of guides:     855312
    [INFO DRT-0184] Done with 370742 vertical wires in 16 frboxes and 279013 horizontal wires in 8 frboxes.
        Completing 60% with 2217484 violations.
        elapsed time = 00:09:04, memory = 41470.69 (MB).

The run was stopped there, at 41.5 GB of the machine's 47 GB. The router
takes the old wire of each untouched net as that net's shapes, and lays the
track-assignment wires of every guide over them. The new wires do not
follow the old ones after six iterations of repair, so they short to the
old wires of neighbouring nets. A trial on a small block showed the same
track assignment over every net, with few markers only because its new
wires fell on the old ones.

Fix
===

When any cell changed, the stage now removes every signal wire and routes
the block again from its guides, which equal the route stage's guides except
on the changed nets. It may run 12 iterations, since later iterations
reroute only where markers stand (commit b3a4dff). The rerun is eco-3.
