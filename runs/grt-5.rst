=====
grt-5
=====

Rebuild of ``snoop_filter`` from synthesis for release 1.0.1, whose bank
issue logic reads the CTRL enable at the edge at which the write acts (RTL of
commit e99f77f). ``make grt FLOW_CORES=12`` and then ``make final
FLOW_CORES=14`` started at 11:13 from an empty build folder on a clean
checkout of that RTL. The runs synth-4, place-6, cts-6 and grt-5 of the runs
table are its stages up to global routing. Detailed routing and the start of
the ECO stage are recorded in route-3.

Issue path
==========

The lookup and issue decision of each bank now take ``bank_enable[b]`` from
``sf_regs`` beside the bank's registered state, so the enable register drives
the issue logic and, through it, the chip enables of the bank's five macros.
On the placed database (ideal clocks, placement parasitics, SS) the worst
path from any enable register ends at bank 3's coarse macro with 229.1 ps of
slack, against a worst setup slack of -13.6 ps for the whole block::

    u_bank_3.u_coarse.u_macro/ce_in (fakeram_256x64) 1028.00  798.93  229.07 (MET)
    u_bank_3.u_tag_b.u_macro/ce_in (fakeram_256x64)  1028.00  789.69  238.31 (MET)

The enable paths are not near the critical ones, so the change needs no
constraint or flow change.

Figures
=======

The figures of each stage are given in the following table beside those of
the release 1.0 build (synth-3, place-5, cts-5, grt-4). Slack is at SS.

=====================  ===================  ===================
Figure                 release 1.0          release 1.0.1
=====================  ===================  ===================
Synthesized cells      70,101               70,612
Synthesized area       49,028 um2           49,063 um2
Placed cells           77,241               77,884
Setup at placement     +13.1 ps             -13.6 ps (limit -55)
Setup after the tree   +40.1 ps             +40.7 ps
Hold after the tree    +10.0 ps             +10.0 ps
Hold buffers, tree     --                   5,353
csr_clk gap at SS      70.7 ps              55.2 ps
Setup, global route    +41.4 ps             +40.1 ps
Hold, global route     +10.0 ps             +10.0 ps
Hold buffers, route    --                   674
Overflow               0                    0
Cells after route      --                   88,036
=====================  ===================  ===================

The worst placement endpoint is ``u_bank_0.v_vector_uncorrectable``
(-13.6 ps), which the tree step's repair closed with the other setup misses.
The placed-design check passed every item (utilization 52.8%, 16 chains of
1,190 to 1,191 and 52 flops, 84 group crossings, 0 port outputs without a
driver of their own, 17,997 ``scan_en`` pins on the planned tree).

Run time
========

Synthesis to global route took 122 min at 12 threads, against 64 min for
grt-4 on the earlier machine. Timing-driven global placement alone took
44 min (``Took 2622 seconds: global_placement``), beside CI run ci-14 for
its first 23 minutes, and the tree step 33 min against 21. The first
iteration of detailed routing took about 37 min at 14 threads against
16.8 min in route-2, and the whole route 2 h 4 min against 61.5 min
(route-3). At that rate the ECO stage, which routes the block again, the
final stage and the sign-off run do not fit in the time left for this build,
so they are the next work.

Not done
========

The ECO and swap stages, the final stage, the sign-off run, the hand-off
views and the integration notes' figures of release 1.0.1.
