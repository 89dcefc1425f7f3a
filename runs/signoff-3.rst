=========
signoff-3
=========

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` from a clean clone of commit
0fbc533 beside the locked limits, on the rebuild that carries every closure
fix (synth-3, place-5, cts-5, grt-4, route-2), the ECO stage's database with
the clock-leaf split (eco-4) and the threshold-voltage swap stage after it.
The clone's build folder was the one that made those stages, so no stage
ran again. The run took 21 min, and 26 min with the own scripts beside it.

Verdict
=======

::

    SIGNOFF PASS snoop_filter: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` was empty, and every own script passed on the same
build. The lock was compared (0 of 1 locked files missing or changed).

Figures
=======

The figures of signoff-2 and of this run are given in the following table.

==========================================  ======================  ========================
Figure                                      signoff-2               signoff-3
==========================================  ======================  ========================
Setup, SS, TT, FF (func)                    +3.8, +208.3, +296.1    +18.4, +211.1, +299.0 ps
Hold, SS, TT, FF (func and shift)           +6.1, +7.7, +3.3        +8.2, +8.8, +3.2 ps
Pins over the 320 ps slew limit             0 (worst 279.6 ps)      0 (worst 282.3 ps at SS)
Clock-pin slew at TT (at most 60 ps)        64.5 ps, 14 pins over   52.1 ps, 0 over
Port skew, core_clk (SS, at most 55.6 ps)   49.2 ps                 49.8 ps
Routing check markers, opens, shorts        41,462, 0, 0            0, 0, 0
DRC deck markers, judged rules              41,731                  0
Database shapes missing from the GDS        24                      0
Drop, VDD and VSS                           1.77%, 1.46%            1.77%, 1.46%
Equivalence with the synthesized netlist    17,916 registers        17,916 registers
Gate-level simulation, synthesized, final   24 of 24                24 of 24
Power, workload at TT                       132.7 mW                132.7 mW
Standard-cell area                          12,849 um2              12,852 um2 (78,280 cells)
Wire length                                 860,282 um              860,581 um
==========================================  ======================  ========================

The worst setup path at SS runs from ``u_bank_2.t_lookup`` to
``u_bank_2.v_sharers[12]``, after the swap of ``u_bank_2.t_request[51]`` to
LVT (eco-4). The worst hold paths are functional: ``u_bank_1.t_vector_row``
to ``v_vector_row`` at SS and TT, and ``u_bank_0.t_tag_row[9]`` to
``v_tag_row[9]`` at FF (+3.2 ps). The worst clock pin at TT is
``u_bank_3.t_request[1]`` at 52.1 ps; the split leaves of bank 0 are no
longer the worst.

What closed
===========

- Routing and DRC: the ECO stage now writes its database before its second
  extraction, which drops the router's patch wires (commit 7b5641d). The
  routing check found no marker and the deck none in the judged rules.
- GDS against the database: none of the 24 missing shapes of signoff-2 is
  left. They went with the same cause; no other change touched the GDS
  writer.
- Clock-pin slew: the ECO split the two wide leaves of bank 0's
  ``u_meta_clk`` branch (eco-4).
- Setup after the ECO's new route: one flavour swap in the swap stage
  (eco-4).

Own scripts
===========

The own scripts ran beside ``signoff`` on the same build: the approved-cell
check on the synthesized netlist and on every database, the ECO's and the
swap stage's included (SLVT 7.91% of 78,280 standard cells on the final
database, limit 28%); the routed-database check (0 of 265 output ports
without a driver of their own, 17,997 scan-enable pins on the planned tree);
the scan shift through 16 of 16 chains on the final netlist; the four-state
check with no unknown output after reset; and the own-check cases, 35 of 35
failing as meant.

Not run or left out
===================

The DRC deck ran on 207 of 1,035 windows, drawn by signoff; 114,965 markers
lie in 15 rules that stock blocks break too and were not judged. ASAP7 has
no LVS deck, so LVS traced metal and vias to the cells' pins and extracted
no device. 337 of 58,053 RTL compare points rest on 20,000 random cycles.
Equivalence was proved with ``scan_en`` at 0, and the 16 ``scan_out`` ports
were not compared. The macros' timing is a single typical view and their
power the locked figure, so paths through them, the power and the drop are
estimates. The kit has no antenna rules.
