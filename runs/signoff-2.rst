=========
signoff-2
=========

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` from a clean clone of commit
20e6f66, on the rebuild that carries every closure fix (synth-3, place-5,
cts-5, grt-4, route-2) and the ECO stage's database (eco-3). The clone's
build folder was the one that made those stages, so no stage ran again.

Verdict
=======

::

    SIGNOFF FAIL snoop_filter (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, electrical; open: clocks; not applicable: lock, frozen, antenna, levels, faults, record

Timing, slew, load, port buffers and the drop now pass. The checks slack,
electrical and ir failed only on their pending rows from signoff-1, under
which nothing fails any more. Three new failures remain, given below.

Closed classes
==============

The figures of signoff-1 and of this run are given in the following table.

==========================================  ======================  ======================
Figure                                      signoff-1               signoff-2
==========================================  ======================  ======================
Setup, SS, TT, FF (func)                    -24.1, +227.5, +287.4   +3.8, +208.3, +296.1 ps
Hold, SS, TT, FF (func and shift)           -19.0, -10.2, -11.4     +6.1, +7.7, +3.3 ps
Pins over the 320 ps slew limit (SS)        245                     0 (worst 279.6 ps)
Output ports without a buffer               13                      0
Drop, VDD and VSS                           2.36%, 3.22%            1.77%, 1.46%
Port skew, core_clk (SS)                    37.6 ps                 49.2 ps (at most 55.6)
Equivalence with the synthesized netlist    PASS                    PASS (17,916 registers)
Gate-level simulation, synthesized, final   24 of 24                24 of 24
Power, workload at TT                       132.7 mW                132.7 mW
==========================================  ======================  ======================

The worst setup path runs from ``u_bank_2.t_request[51]`` to
``u_bank_2.v_sharers[12]``, the endpoint group that missed in signoff-1, and
the worst hold path at FF from ``u_bank_0.t_vector_row[177]`` to
``u_bank_0.v_vector_row[177]``, a functional path. The worst SS hold path
ends on an SI pin of the bank 0 queue.

New failures
============

Routing and the DRC deck
------------------------

Signoff's routing check counted 28,099 minimum-area markers on M2 and
thousands of corner-spacing markers from M2 to M7, and the DRC deck 38,045
V1 end-cap enclosure markers, spread over every window it ran. The route
stage and the ECO's router had ended with none. The routing check named the
cause::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage wrote its database after its second extraction, so the patch
wires that the router adds for minimum area and via end caps were lost.
The stage now writes its database before that extraction, and keeps the
route stage's database when it changes nothing (commit 7b5641d). The ECO,
the final stage and sign-off must run again.

GDS against the database
------------------------

``gds/wires`` in drc and lvs found 24 wires, vias or pins of the database
missing from the GDS. The five that the report names lie on M2, where a
database wire ends in a 3 nm stub of zero extension beside a VIA23. Whether
they go with the dropped patches was not shown; the rerun will tell.

Clock-pin slew
--------------

At TT, 14 of 17,916 clock pins are over the 60 ps limit, the worst
``u_bank_0.snp_payload[54]`` at 64.5 ps. The reset synchronizer pins of
signoff-1 pass. Read afterwards on the same database and parasitics, all 14
pins hang on two leaf nets of bank 0's gated ``u_meta_clk`` branch:
``clknet_4_11__leaf_u_bank_0.u_meta_clk`` (24 loads over 44.7 x 16.7 um)
and ``clknet_4_5__leaf_u_bank_0.u_meta_clk`` (15 loads over 40.4 x
20.0 um), each driven by one BUFx8 whose output slew is 38 ps and 32 ps. The
wire of these wide leaves brings the edge to 64.5 ps at the far pins.

Own scripts
===========

The own scripts ran beside ``signoff`` on the same build. The approved-cell
check passed on every netlist and database, the ECO's included (SLVT 7.92% of
standard cells on the final database), as did the routed-database check, the
scan shift through all 16 chains on the final netlist and the four-state
check. The own-check cases failed one of 35: the bad case that joins a
``scan_out`` port to its last flop's net no longer failed the port-buffer
check, because on this placement chain 3's last flop feeds only the port
buffer. The case now takes a chain whose last flop also feeds logic
(``scan_out[11]``), and fails as meant (commit 7b5641d).

Not run or left out
===================

The DRC deck ran on 207 of 1,035 windows. ASAP7 has no LVS deck, so LVS
traced metal to the cells' pins. 337 of 58,053 RTL compare points rest on
20,000 random cycles. The macros' timing is a single typical view and their
power the locked figure, so those figures are estimates. The clean clone had
no locked limits beside it, so the lock was not compared in this run.
