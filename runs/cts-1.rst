===================================
cts-1: stock clock trees, stopped
===================================

Clock tree synthesis of place-3 (flow of commit cacc7e3), 8 threads, with the
stock tree builder and the flow's ``post_cts.tcl`` reading the SDC again and
repairing setup and hold at both corners.

Result
======

The stage stopped in hold repair::

    [INFO RSZ-0046] Found 17334 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 16097 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Before the repair, setup was at -292 ps and hold at -563 ps, both on paths
between the two clocks::

    setup  u_csr.read_accept$_SDFF_PN0_/D      -291.957
    hold   u_regs.flag_copy$_DFF_P_/D           -563.134

Diagnosis
=========

The tree builder gave ``csr_clk`` its own small tree for the 52 registers of
the AXI slave, so their clock arrived about 450 ps before the core tree's.
Paths from the CSR registers into the core registers then missed hold by that
much, and paths the other way missed setup. This is the failing case R12 of
the design review, whose fix (the csr_clk tree built to the core tree's
insertion delay) was not yet in the flow.

The other hold violations, about 17,000 endpoints, are the scan links: each
chain link is a direct connection from one flop's output to the next flop's
scan input, and ``flow.sdc`` leaves ``scan_en`` free so that these links get
hold repair. With the tree's skew, most need a buffer, more than the
repair's default limit of a fifth of the instance count.

Fix
===

``flow/post_cts.tcl`` now measures the mean clock arrival of both clocks at
their registers after the tree is built, and adds a chain of BUFx4 buffers at
the ``csr_clk`` root until the two means agree, before any repair. The repair
may add buffers up to 40% of the instance count. Both go into cts-2.

Not checked
===========

No database was written, so no clock-tree figures (latency, skew) are
recorded for this run.
