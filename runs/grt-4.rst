=====
grt-4
=====

Rebuild from synthesis with every cause fix of the closure (synth-3, place-5,
cts-5 and grt-4), on stage inputs as of commit c69b44e, at 6 threads. It was
judged at the clock tree and at global routing, and stopped there, before
detailed routing, at the end of a working session.

Scan and placement
------------------

The stitch by clock-gate group made 16 balanced chains with 84 crossings,
each with its own SI branch buffer, a port buffer on every ``scan_out``, and
the planned ``scan_en`` tree::

    [INFO FLW-0936] Scan chains cross between clock groups 84 times, at least 67 with whole groups.
    [INFO FLW-0939] Scan enable: 17997 pins, 503 placement buffers removed.
    [INFO FLW-0938] Scan enable tree: 984 buffers over 8 regions, at most 31 pins a leaf.
    PASS  scan_groups  84 clock group crossings, at most 84, 0 without an SI branch of their own
    PASS  port_buffers  0 of 265 output ports without a driver of their own

After detailed placement the worst setup slack at SS on placement parasitics
with ideal clocks was +13.1 ps, TNS 0, with 77,241 instances and 51,169 um2
of cell area (53%). No pin was over its slew or load limit on that estimate.
The stacked macros stand 0.096 um apart, and the placed-design check passed.

Clock tree
----------

Both reset synchronizers have a leaf of their own, within 5 ps of their
clock's mean::

    [INFO FLW-0947] core_reset_sync: 2 flops on core_reset_sync_clk from net13758, arrival 585.4 to 585.4 ps (before 587.3 to 587.4 ps), clock mean 589.7 ps.
    [INFO FLW-0947] csr_reset_sync: 2 flops on csr_reset_sync_clk from clknet_0_csr_clk, arrival 103.9 to 103.9 ps (before 104.2 to 105.5 ps), clock mean 104.8 ps.
    [INFO FLW-0945] csr_clk gap to core_clk after balancing: 70.7 ps at SS, 53.2 ps at TT, 47.9 ps at FF

The ``csr_clk`` chain stopped in steps of about 24 ps, so it came out 70.7 ps
short of the estimated core mean at SS, against the 60 ps planned. The
repair after the tree met setup at the 40 ps margin (+40.1 ps) and hold at
10 ps. The endpoints that needed hold were functional flops behind different
clock gates (ingress bank requests, snoop-queue entries, bank words), not
scan links.

Global route
------------

The layout picture (``grt-4-units.png``) shows the globally routed
database with its cells coloured by unit. Global routing ended without overflow, with 1,012,440 um of wire against
1,042,171 um in signoff-1. The repair met setup at the margin and then hold::

    final |       0 |     127 |        2 |      0 |     2 |    +0.0% |   41.411 |   -54898.3 |        0.0 |      0 | u_bank_2.u_coarse.u_macro/ce_in
    [INFO RSZ-0046] Found 700 endpoints with hold violations.
    final |       0 |     697 |            0 |    +0.1% |  10.004 |   0.000 | u_bank_2.t_request[8]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 697 hold buffers.

The stage took 26.9 min, against 59.2 min in signoff-1. The drop on the
clock-tree database, with the new grid and the instance power of signoff-1
(new cells unpowered), was 1.78% on VDD and 1.47% on VSS (ir-2).

Before and after
----------------

The figures of signoff-1's build and of this rebuild are given in the
following table.

==========================================  ===============  ===============
Figure                                      signoff-1        grt-4
==========================================  ===============  ===============
Endpoints repaired for hold after the tree  11,027           4,061
Hold buffers after the tree                 8,776            5,614
Endpoints repaired for hold at global route 3,117            700
Hold buffers at global route                2,704            697
Hold buffers in all                         11,480           6,311
Worst hold before repair, after the tree    -83.3 ps         -125.4 ps
Setup after global-route repair (estimate)  +0.3 ps          +41.4 ps
Hold after global-route repair (estimate)   +10.0 ps         +10.0 ps
Overflow at global route                    0                0
Wire length at global route                 1,042,171 um     1,012,440 um
Instances after the tree                    not kept         86,962
Global-route stage                          59.2 min         26.9 min
==========================================  ===============  ===============

Not yet run or not met
----------------------

Detailed routing, the ECO stage, the final stage and sign-off have not run on
this rebuild, so none of the signoff-1 pending rows is closed by a sign-off
figure yet. The setup figure after global route was read before the hold
repair, and the figure after it was not reported, although the hold repair
was given the setup margin. The worst hold before repair grew from -83 to
-125 ps. The remaining hold work is skew between gated branches of the tree,
which the builder's level balancing leaves, and it is the next thing to
reduce. The placed-design check did not hold the ``scan_en`` tree when it
passed on place-4, where the tree was built behind placement's buffers. It
now does (every scan-enable pin on a leaf of the planned tree, at most 32 a
leaf): on place-5's database it passes with 17,997 pins and at most 31 on a
leaf, and with one pin moved onto the port's net it fails.

Repeat on another machine
-------------------------

The same stage inputs (commit 80ae233, whose changes since c69b44e touch only
the ECO stage and the picture scripts) were built again from synthesis on a
new machine at 12 threads, with an empty build folder. Every figure above came
out equal: 49,028 um2 synthesized, the same 84 crossings and 984-buffer
``scan_en`` tree, 5,614 hold buffers and +40.1 ps after the tree, and 697
hold buffers, +41.4 ps and 1,012,440 um at global route. Synthesis through
global route took 64 min (placement 22 min, clock tree 21 min, global route
11 min).
