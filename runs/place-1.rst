==========================================
place-1: first placement of the full block
==========================================

RTL and constraints of commit 17e8c11 (``EGRESS_DEPTH`` 12), synthesized as
synth-1 and placed with the first version of
``flow/config.mk`` on the designed floorplan at 1.111 ns, 8 threads. Figures
are at the slow corner with placement parasitics and ideal clocks.

Result
======

Synthesis gave 72,465 cells, of which 18,327 flops, 85 clock gates and 20
macros, with an SLVT share of 12.65% (``scripts/check_cells.py`` on the
synthesized netlist, PASS). Placement gave 79,018 instances at 53.1%
utilization, with no slew or capacitance violation and 185 hold violations
before any hold repair. Global placement took 33 minutes of the 43.

The worst setup slack of -146 ps lay on ``scan_en``, which the flow's
constraints leave free so that shift paths get hold repair::

    555.50  555.50 v input external delay
    ...
    1162.75 v u_bank_2.v_vector_row[154]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    -146.26   slack (VIOLATED)

With ``scan_en`` held at 0, as sign-off holds it in both modes, the worst
paths were all in the ingress credit counters::

    u_ingress.bank_free[2][2]$_SDFFCE_PN0P_/D   1049.34  1115.23  -65.89 (VIOLATED)
    u_ingress.bank_free[2][3]$_SDFFCE_PN1P_/D   1053.70  1098.51  -44.81 (VIOLATED)
    u_ingress.ready$_SDFF_PN0_/D                1055.67  1068.67  -12.99 (VIOLATED)
    u_bank_3.v_sharers[39]$_DFF_P_/D            1054.77  1042.96   11.81 (MET)

Cause and fix
=============

The ingress took the whole 20-group bank hash between the request pins and
the credit counters, behind the 450 ps input budget: five XNOR levels, the
bank decode and the counter update. The plan puts the hash in stage R, after
the request register. The hash is now split across the register (each quarter
of the groups folded at the pins, the last two levels after it), and a bank
credit is taken one edge after acceptance, with a spare credit held in every
bank for the request accepted at that edge.

The flow's budget on ``scan_en`` grew a repair tree over every scan flop for
a level that never switches in either mode. ``constraints/flow.sdc`` now
times ``scan_en`` from the clock edge, and ``constraints/func.sdc`` restores
the specification's budget before holding it at 0.

The size was over the plan's 50,000 placed instances, so ``EGRESS_DEPTH``
was set to 10, the smallest value that holds the workload at one request per
cycle. Both changes were placed as place-2.

Not checked
===========

No clock tree, routing or extraction, so the figures are estimates. Hold
was read but not repaired.
