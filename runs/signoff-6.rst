=========
signoff-6
=========

``make -o final signoff JOBS=10 SIGNOFF_ARGS=--record`` in a checkout of
commit 72aa755 with no local change, beside the locked limits, on the
release 1.0.1 build: synth-4, place-6, cts-6, grt-5, route-3, and the ECO,
swap and final stages of eco-6. No stage ran again. The run took 36 min,
and 41 min with the own scripts beside it; ``make views`` and its checks ran
beside it in two sessions of two threads (views-5).

Verdict
=======

::

    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock was compared (0 of 1 locked files missing or changed). Every own
script passed on the same build. ``signoff/pending`` holds only the three
rows of the release 1.1 ECO's configuration, which this run does not read.

Figures
=======

The figures of signoff-3 (release 1.0) and of this run are given in the
following table.

==========================================  ========================  ==========================
Figure                                      signoff-3                 signoff-6
==========================================  ========================  ==========================
Setup, SS, TT, FF (func)                    +18.4, +211.1, +299.0 ps  +23.5, +242.4, +297.1 ps
Setup, SS, TT, FF (shift)                   +498.6 ps at SS           +496.3, +657.1, +749.6 ps
Hold, SS, TT, FF (func and shift)           +8.2, +8.8, +3.2 ps       +15.9, +12.2, +4.9 ps
Pins over the 320 ps slew limit             0 (worst 282.3 ps)        0 (worst 286.8 ps at SS)
Clock-pin slew at TT (at most 60 ps)        52.1 ps                   55.9 ps, 0 over
Port skew, core_clk (SS, at most 55.6 ps)   49.8 ps                   55.0 ps
Largest register skew                       121.7 ps                  111.6 ps
Routing check markers, opens, shorts        0, 0, 0                   0, 0, 0
DRC deck markers, judged rules              0                         0
Database shapes missing from the GDS        0                         0
Drop, VDD and VSS                           1.77%, 1.46%              1.77%, 1.47%
Equivalence with the synthesized netlist    17,916 registers          17,916 registers
RTL compare points on random cycles         337 of 58,053             301 of 58,053
Gate-level simulation, synthesized, final   24 of 24                  24 of 24
Power, workload at TT                       132.7 mW                  132.7 mW
Synthesized cells                           70,081                    70,592
Standard cells placed, area                 78,280, 12,852 um2        78,568, 12,880 um2
Wire length, vias                           860,581 um                864,117 um, 924,312
==========================================  ========================  ==========================

The worst setup path at SS runs from ``u_bank_3.port_busy`` to a write-data
pin of bank 3's ``u_tag_b`` macro. The worst hold paths are
``req_data[2]`` to ``u_ingress.bank_request[2]`` at SS and TT, and
``u_bank_3.u_tag_row[110]`` to bank 3's ``u_tag_a`` macro at FF (+4.9 ps).
The worst clock pin at TT is ``u_bank_0.rsp_payload[14]`` at 55.9 ps. The
port skew of ``core_clk`` at SS is set by ``u_bank_2.r_request[26]``,
arriving at 541.4 ps against the mean of 486.4 ps, 0.5 ps inside the limit;
at TT and FF it is 38.1 and 27.7 ps.

The mean clock arrivals over the registers, as sign-off reports them, are
given in the following table.

======  ==============  =============
Corner  core_clk (ps)   csr_clk (ps)
======  ==============  =============
SS      486.4           489.2
TT      360.6           361.0
FF      289.5           284.3
======  ==============  =============

Own scripts
===========

The own scripts ran beside ``signoff`` on the same build:

- the approved-cell check on the synthesized netlist and on every database,
  the ECO's and the swap stage's included (SLVT 7.13% of 78,568 standard
  cells on the final database, limit 28%);
- the routed-database check: pins 275 north and 143 west, scan chains of
  1,190, 14 x 1,191 and 52 flops, 84 clock-group crossings each with an SI
  branch of its own, 0 of 265 output ports without a driver of their own,
  17,997 scan-enable pins on the planned tree;
- the scan shift through 16 of 16 chains on the final netlist;
- the four-state check, with no unknown output after reset;
- the own-check cases, 35 of 35 failing as meant.

Not run or left out
===================

The DRC deck ran on 207 of 1,035 windows, drawn by signoff; 115,814 markers
lie in 17 rules that stock blocks break too and were not judged. ASAP7 has
no LVS deck, so LVS traced metal and vias to the cells' pins and extracted
no device. 301 of 58,053 RTL compare points rest on 20,000 random cycles.
Equivalence was proved with ``scan_en`` at 0, and the 16 ``scan_out`` ports
were not compared. Nets with a non-default rule were held to the LEF's
spacing, not to that rule's. The macros' timing is a single typical view and
their power the locked figure, so paths through them, the power and the drop
are estimates. The kit has no antenna rules.
