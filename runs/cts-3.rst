==============================================
cts-3: planned clock tree and global route
==============================================

Clock tree synthesis and global routing of the place-3 database with the
tree scripts of commit 9157e42 (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``),
6 threads. The SDC was that commit's ``flow.sdc``. The stitching is still
place-3's, from before the chain ends were moved to their pins.

Changes against cts-2
=====================

The SRAM clock pins were taken off the tree before it was built. The builder
had given them a macro tree of their own, padded with delay buffers to the
registers' latency, which clocked ``u_bank_0.u_tag_a`` at 790 ps against
570 ps at the flops that write it. After the tree, each pin got a ``BUFx8``
beside it, each bank a ``BUFx12`` tap in its channel, fed from the ungated
tree net that lands the pins 80 ps before the bank's mean flop arrival. The
builder balanced levels across the clock gates (``-balance_levels``), both
builder and repair estimated clock wires on M5, and the 545 tree cells that
placement and the builder had taken in SLVT or RVT were swapped to LVT.

A first version hung all five pins of a bank on one ``BUFx12``. A 170 um
wire on M5 then spread the pins over 54 ps and put them 150 ps after the
target, so each pin now has its own driver.

Result
======

The post-tree script reported::

    [INFO FLW-0942] Bank 0: flops 552.4 ps, SRAM clock pins 471.4 to 481.0 ps, target 472.4 ps
    [INFO FLW-0942] Bank 1: flops 543.5 ps, SRAM clock pins 450.5 to 460.0 ps, target 463.5 ps
    [INFO FLW-0942] Bank 2: flops 542.7 ps, SRAM clock pins 460.1 to 469.8 ps, target 462.7 ps
    [INFO FLW-0942] Bank 3: flops 555.3 ps, SRAM clock pins 488.1 to 497.7 ps, target 475.3 ps
    [INFO FLW-0945] csr_clk gap to core_clk after balancing: 11.6 ps

Bank 3's pins land 13 to 22 ps late, because the nearest earlier net was too
early for the delay step and the next was too late. Hold repair then found
11,171 endpoints, nearly all scan links between flops of different gated
branches, and inserted 5,582 buffers. It stopped with RSZ-0064 at -36.9 ps
on one queue scan link. After global routing and its repair, with global
route parasitics, setup was +2.8 ps, and hold missed by 10.4 ps at the fast corner
on one scan link (``u_bank_3.t_request[47]`` to ``u_bank_3.u_queue.count[1]``),
which repair again left with RSZ-0064.

The table compares the runs at the slow corner, placement parasitics, both
corners loaded.

==================================  ============  ============  ============
Figure                              cts-2         cts-3         cts-3 at GR
==================================  ============  ============  ============
core_clk mean flop arrival          649 ps        about 550 ps  --
csr_clk gap to core_clk             -209 ps       11.6 ps       --
Worst hold before repair            --            -83.1 ps      --
Setup after repair                  +1.3 ps       +0.4 ps       +2.8 ps
Hold after repair                   -295 ps       -36.9 ps      -10.4 ps
Hold buffers                        1,234         5,582         +17
Global route overflow               --            --            0
==================================  ============  ============  ============

Global routing used 14.7% of the resources (M2 19.9%, M3 30.2%, M6 and M7
under 5%) with no overflow, for 1,043,725 um of wire.

Unchecked and open
==================

The tree's hold repair in this run was replayed outside the stage on a saved
database, and that session had no don't-use list, so some hold buffers are
``HB4xp67``, which the approved list excludes. The flow's own stage sets the
list before the tree, so the clean run does not share this fault, and the
database is used only to try detailed routing. The reported setup skew of
about 270 ps is between a register and a clock gate's clock pin, where the
gate is timed for its enable, and is not register-to-register skew.
