==========================================
cts-2: csr_clk balanced, hold left open
==========================================

Clock tree synthesis of place-3 with the csr_clk chain of commit 73e7885 in
``flow/post_cts.tcl``, 8 threads. The stage completed and wrote
``4_cts.odb``. Figures are with placement parasitics, both corners loaded.

Result
======

The chain measured 546 ps between the two clocks' mean arrivals. Its first
buffer read only 8.6 ps, because it takes over the port's own drive, and the
next step of 31 buffers overshot::

    csr_clk gap to core_clk before balancing: 546.3 ps
    csr_clk chain: 1 more buffers, gap 537.7 ps
    csr_clk chain: 31 more buffers, gap -208.7 ps

Setup was then repaired to +1.3 ps. Hold repair inserted 1,234 buffers and
stopped with RSZ-0064 (unable to repair all hold checks within margin)::

    worst slack max 1.31
    worst slack min -295.10
    tns min -64495.61

The table gives the clock figures.

================================  ============  ============
Figure                            slow          fast
================================  ============  ============
core_clk mean register arrival    649 ps        432 ps
csr_clk mean register arrival     872 ps        507 ps
core_clk setup skew (reported)    359 ps        --
================================  ============  ============

The worst hold endpoints are scan links in the banks (for example
``u_bank_3.victim_pointer[2]/SI`` at -141 ps), SRAM data inputs
(``u_bank_0.u_tag_a.u_macro/wd_in[110]`` at -104 ps) and the CSR read data,
whose clock now arrives after the core registers that feed it (-68 ps), with
``scan_in[15]`` into the CSR chain at -295 ps.

Diagnosis
=========

The stock tree balances the gated branches coarsely (a reported skew of
359 ps between a register and a clock gate's clock pin), so direct scan links
between registers of different branches miss hold. The SRAM clock pins sit on the same tree
without the early tap that the clock plan asks for, so their 50 ps hold on
every input is not met. The chain overshoot adds the CSR paths. The step is
now taken as at least 20 ps (commit a3d1d55), which would have given 13
buffers in the second round.

Next
====

The clock tree needs the structure of the plan before hold repair can
converge: the SRAM clock pins tapped early, gated branches balanced, and the
csr_clk chain converged on the core mean. The scan ports' delays in
``flow.sdc`` are counted from core_clk and need the CSR chain's own clock.
Routing has not been started from this database.
