=====================================================
route-1: clean checkout through global route
=====================================================

``make final`` on a clean clone of commit 0e68d72 (flow metrics skipped from
b841f5e on), 8 threads, with ``build/`` empty at the start. Synthesis,
floorplan, placement, the clock tree and global routing completed. Detailed
routing was stopped in its second iteration, because at its pace it could not
end, nor the full sign-off run after it, within the session. No GDS and no
full ``signoff`` run exist yet.

Placement and scan
==================

The first attempt stopped at the placed-design check: with chain ends moved
into their chains from other bands, core chains were 1,189 to 1,192 flops
long, against a spread of one flop at most. Commit 0e68d72 chose the ends
first and cut the rest into equal bands, and the check passed::

    PASS  scan_chains  lengths 1190 1191 1191 1191 1191 1190 1191 1191 1191 1191 1190 1191 1191 1191 1191 52, last flop at most 52 um from the west edge
    PASS  utilization  52.7% of 96915 um2 (cells 11941, macros 39134), allowed 45 to 62

Clock tree and global route
===========================

The planned tree of cts-3 was built in the flow's own stage, with the
don't-use list in force, so hold repair had only ``BUFx2`` and larger buffers::

    [INFO FLW-0942] Bank 0: flops 552.2 ps, SRAM clock pins 471.3 to 480.9 ps, target 472.2 ps
    [INFO FLW-0942] Bank 3: flops 555.3 ps, SRAM clock pins 488.1 to 497.6 ps, target 475.3 ps
    [INFO FLW-0945] csr_clk gap to core_clk after balancing: 12.7 ps
    [INFO RSZ-0032] Inserted 8776 hold buffers.

Repair after the tree stopped with RSZ-0064 at -51.4 ps (TNS -3.56 ns, most
of it scan links between gated branches). Repair with global-route
parasitics inserted 2,704 more hold buffers and ended with every hold slack
above the flow's 10 ps margin, at the cost of 47 minutes::

    final |       0 |    2704 |            0 |    +0.5% |  10.006 |   0.000 | u_bank_3.u_queue.gen_entry[7].entry[41]$_DFF_P_/SI

The figures at each stage are given in the following table (slow corner for
setup, fast for hold, estimated parasitics).

==============================  ==============  ==============  ==============
Figure                          Placement       Clock tree      Global route
==============================  ==============  ==============  ==============
Worst setup slack               --              +0.46 ps        +0.33 ps
Worst hold slack                --              -51.4 ps        +10.0 ps
Hold buffers added              --              8,776           2,704
Instances (taps, macros incl.)  --              --              95,203
Standard-cell area              11,941 um2      --              13,355 um2
SLVT share of cells             --              --              7.99%
Overflow                        --              --              0
==============================  ==============  ==============  ==============

Global routing used 14.7% of the tracks with no overflow. The routing-use
picture (``route-1-congestion.png``) puts the busiest 5 um tiles at 39.5%
of their free tracks, down the bank channels and across the middle of the
north strip, where M3 and M5 reach 64 to 68%.

.. image:: route-1.png

.. image:: route-1-congestion.png

Detailed route
==============

The first iteration took 66 minutes at 8 threads and 30 GB, and left 29,308
markers, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck             31   4555      0   3017      0    816      0    128
    Short                0   2763    106    965     18    323     44    150
    eolKeepOut           0   7956      0   1388      0    622      0     81

The second iteration had reached 10% after 7 minutes with no marker
removed, when it was stopped. A second start from the saved global route at
14 threads, meant to stop after the first iteration for a sign-off run on a
dirty route, repeated the first iteration in 50 minutes with the same 29,308
markers. ``DETAILED_ROUTE_END_ITERATION = 1`` then went on into the second
iteration, so the router's count includes iteration 0, and that run was
stopped too. The M2 markers come from pin access in the
dense bank channels. A trial global route from the same tree database kept
more of M2 free (adjustments of 0.5 on M2, 0.35 on M3 and 0.15 above, in
place of 0.25 on all) and skipped the global-route repair, so it holds about
2,700 fewer buffers. M2 demand fell from 309,238 to 246,246 tracks with no
overflow, and the first detailed iteration left 24,632 markers in 34 minutes
at 14 threads, against 29,308 in 50::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Recheck             27   4619      0   2834      0    745      0    141
    Short                0   1696     51    531     18    417     56    285
    eolKeepOut           0   6423      0    765      0    573      0    105

The trial ran beside a CI run and stopped after its first iteration, so it
says nothing of the final marker count. The flow's own global route is
unchanged, because changing it costs the saved global route and its hour of
repair.

Unchecked
=========

Nothing after global routing was run: detailed routing, fill, the final
report, the GDS, the own scripts on the routed netlist and the full
``signoff`` run are open. The instance count is 95,203 against the 75,000 to
80,000 estimated after the first placement, because hold repair at both
corners added 11,480 buffers, most of them on scan links by the endpoints that
repair reported.
