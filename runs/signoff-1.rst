=====================================================
signoff-1: detailed route, GDS and the full sign-off
=====================================================

``make final`` and then ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in
the clean clone of route-1, at commit 9fc5b96, 14 threads for the router.
The stages up to global routing were taken from route-1 by their content
stamps, so detailed routing started from route-1's global route. This run
made the first GDS of the block and the first ``signoff run`` with every
check in both modes (``func``, ``shift``) at the three corners.

Verdict: ``SIGNOFF FAIL``, 23 checks passed, 5 failed (routing, ir, slack,
clocks, electrical), and lock, frozen, antenna, levels, faults and record
not applicable. Each failing item stands in ``signoff/pending`` with its
figure and cause. With those rows the verdict is ``SIGNOFF OPEN``, not PASS.

Detailed routing
================

The router stopped after iteration 6 (``flow/route.mk``). The first three
iterations reroute the whole block, and later ones reroute only where markers
stand. The markers after each iteration are given in the following table.

==========  =========  ==========
Iteration   Markers    Minutes
==========  =========  ==========
0           29,308     39
1           4,332      51
2           2,988      40
3           76         19
4           21         1.5
5           21         0.4
6           12         7
==========  =========  ==========

The whole route step took 2 h 47 min, with 36.6 GB peak memory. Wire length
is 884,701 um with 955,479 vias. The 12 markers left are M4 spacing, one at
each macro that is stacked on another. The wire from the upper macro's
``rdata[0]`` pin, its lowest pin, passes within spacing of the lower macro's
top edge::

    violation type: Metal Spacing
        srcs: inst:u_bank_0.u_coarse.u_macro net:u_bank_0.tag_b_rdata\[0\]
        bbox = (89.3210, 43.1040) - (89.3450, 43.1520) on Layer M4

The layout picture (``signoff-1.png``) shows the fill-covered rows, the 20
macros in their four bank columns, and the M8 and M9 straps. The
routing-use picture (``signoff-1-congestion.png``) is drawn from the routed
wires. The busiest 5 um tiles reach 40% of their free tracks, down the bank
channels and across the middle of the north strip::

    Routing use: M2 mean 11.8% p99 39.0%, M3 mean 22.0% p99 63.7%, M4 mean 12.9% p99 51.9%,
                 M5 mean 7.6% p99 63.2%, M6 mean 2.9% p99 40.8%, M7 mean 1.5% p99 28.7%

Sign-off figures
================

The figures from ``runs/signoff.csv`` and the report are given in the
following table.

================================  =============================================
Figure                            signoff-1
================================  =============================================
Setup, func SS                    -24.1 ps, 60 endpoints, TNS -0.639 ns
Setup, func TT and FF             +226.8 ps, +285.7 ps
Hold, SS / TT / FF                -19.0 / -10.2 / -11.4 ps (27, 28, 44 endpoints)
Slew over 320 ps, SS / TT / FF    245 / 3 / 15 pins
Clock-pin slew at TT              68.5 ps at one pin (limit 60 ps)
Port skew, core_clk SS            37.6 ps (limit 55.6 ps)
Static IR drop VDD / VSS          2.36% / 3.22% (limit 3%)
Power, workload at TT             132.7 mW
Standard cells                    85,674 (fill, tap and decap out), SLVT 7.99%
Instances before fill             95,203 with taps and macros
Cell area over core               54.4% (cells 13,632 um2, macros 39,134 um2)
Wire length                       884,701 um
Gate-level simulation             24 of 24 (synthesized and final, 4 starts each)
DRC deck                          pass on the windows drawn (see below)
LVS                               pass (traced, see below)
================================  =============================================

Worst paths
-----------

Setup at SS, from bank 3's tag stage to its vector stage. The path carries a
hold buffer and an RVT OA22 driving 16.7 fF (123 ps)::

    0.5133 ^ u_bank_3.t_request[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.6097 ^ hold26447/Y (BUFx2_ASAP7_75t_R)
    1.1408 ^ _088234_/Y (OA22x2_ASAP7_75t_R)
    1.5326 ^ u_bank_3.v_sharers[49]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    1.5085   data required time
   -0.0241   slack (VIOLATED)

Of the 60 setup misses, 51 end on v_sharers and v_vector_uncorrectable in
bank 3 and 9 on v_sharers in bank 2.

Hold at SS, a scan link into a gated slot of the snoop queue. The capture
clock runs through the slot's clock gate and reaches the flop 130 ps after
the launch flop's clock::

    0.4970 v u_snp_queue.out_data[87]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.5368 v hold14165/Y (BUFx2_ASAP7_75t_R)
    0.5371 v u_snp_queue.gen_slot[0].entry[67]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.5561   data required time
   -0.0190   slack (VIOLATED)

Of the hold misses, 26 of 27 at SS, 24 of 28 at TT and 36 of 44 at FF end on
scan SI pins. The rest end on the CSR read data and write response
(csr_clk). The flow repaired hold with a 10 ps margin on estimated
parasitics at the slow and fast corners. Signoff judges extracted
parasitics, and TT too.

What the checks left out
========================

- drc: the deck ran on 207 of the die's 1,035 windows, drawn by signoff.
  83,910 markers lie in 15 rules that signoff does not judge, because stock
  blocks break them too. The macros are black boxes with no layout.
- lvs: ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- rtl: 304 of 58,047 compare points (SRAM write-data pins in bank 3) rest
  on 20,000 random cycles, not on a proof. equiv and rtl compare with
  ``scan_en`` at 0 and leave the 16 ``scan_out`` ports out.
- power and ir: the macros' power is the locked figure per macro, and the
  activity comes from a run without cell delays. Paths through the macros
  rest on their single typical timing view.

Own scripts
===========

``make signoff`` ran the own scripts beside ``signoff run``. The own-check
cases, the approved-cell check on every netlist and database (synthesized,
floorplan, placed, clock tree, global route, routed), the scan shift through
all 16 chains on the routed netlist, and the four-state check after reset on
the RTL, the synthesized and the routed netlist all passed. The routed-database
check (``flow/check_placed.tcl``) failed on utilization at first. It counted
the 192,115 fill and decap cells and read 90.5%. With fill and decap left out
(commit bd26bd5) it passed on the same database::

    PASS  utilization  54.4% of 96915 um2 (cells 13632, macros 39134), allowed 45 to 62
    PASS  scan_chains  lengths 1190 1191 ... 1191 52, last flop at most 52 um from the west edge

The hand-off views (``make handoff``) were built on this routed database:
GDS, LEF, netlist, SDC, the SPEF for each corner and Liberty for the slow
and fast corners, each written in a session of its own.

Faults found in the build
=========================

- Each make of the final stage ran the final report again (about 15 minutes).
  ORFS makes the report's log the step's target, and the stamps dated only
  the results. The stamps now date the logs too (commit 4b1987b).
- Each make of the final stage merges the GDS again, because ORFS gives the
  merge a phony prerequisite. The own scripts, which ran beside
  ``signoff run``, rewrote the GDS while signoff read it. The GDS held the
  same shapes, and the drc and lvs checks passed, but ``make signoff`` now
  gives the own scripts the final stage as made (``-o final``).
