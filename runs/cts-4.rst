=====
cts-4
=====

Clock-tree trial of the reset synchronizer leaves and the ``csr_clk`` chain
stop (``flow/post_cts.tcl`` of commit 2e08871) on the placed database of run
signoff-1, at three corners, with that run's margins (hold 10 ps, setup 0).
The stage took 45 min, of which ``post_cts.tcl`` took 43 min beside other
runs.

Reset synchronizer leaves
-------------------------

In signoff-1 sink clustering hung ``u_core_reset_sync.stage_1`` at the west
edge on ``clknet_3_1__leaf_core_clk_regs``, an upper tree net whose other ten
loads were leaf buffers up to 94 um away, and its clock pin saw 68.5 ps
against the 60 ps limit at TT. Each synchronizer now gets an LVT leaf buffer
of its own beside its flops, hung on the tree net that brings them nearest
the clock's mean arrival. The core leaf is fed from the same upper net, and
the rest of the core tree came out unchanged (mean 558.1 ps at SS).

The clock pins of the synchronizer flops are given in the following table.

===============================  ======================  ==========================
Flops                            Slew SS / TT / FF (ps)  From clock mean SS / TT / FF (ps)
===============================  ======================  ==========================
core stage_1, signoff-1          80.4 / 68.1 / 63.6      -40.9 / -27.0 / -18.8
core stage_2, signoff-1          21.5 / 15.2 / 12.3      +2.1 / +4.6 / +6.0
core, both flops, cts-4          19.8 / 13.6 / 10.6      -4.4 / -2.3 / -1.2
csr, both flops, cts-4           12.6 / 8.7 / 6.8        -5.1 / -3.6 / -2.9
===============================  ======================  ==========================

The ``csr_clk`` chain
---------------------

The CSR hold misses of signoff-1 (``s_axi_bresp``, read data) came from the
clock estimate. After global route the estimate put the core tree's mean
arrival at 582 / 429 / 343 ps (SS / TT / FF) against 481 / 356 / 286 ps
extracted, while the ``csr_clk`` chain, nearly all cell delay, was estimated
at 560 / 412 / 324 against 536 / 395 / 311. The chain, matched to the
estimated core mean, therefore arrived 54 / 39 / 25 ps after the extracted
core tree. It now stops 60 ps short of the estimated core mean::

    core minus csr gap 59.3 / 43.6 / 38.7 ps, after repair 52.7 / 39.1 / 35.5 ps

On estimated parasitics the core-to-csr hold at ``s_axi_bresp[1]`` rose from
40.7 / 24.5 / 20.7 ps to 82.6 / 53.8 / 42.4 ps. The csr-to-core hold at
``u_regs.flag_copy`` fell from 55.4 / 27.8 / 6.0 ps to 17.9 / 2.4 / -12.6 ps,
and the repair stopped with "Unable to repair all hold checks" on it,
although that path has 874 ps of setup slack. Corrected by signoff-1's gap
between estimate and extraction, both directions would come out positive,
but that is a projection and was not measured. The clock wire model itself
was not calibrated to extraction.
