# Quoll-SF snoop filter

`snoop_filter` is the home-slice snoop filter of a 56-core server processor. It
tracks which of the 56 agents may hold each line of its slice in 8,192 entries
(four banks of 256 sets by 8 ways), answers every request from the mesh stop
with one response and at most one snoop, and falls back to a coarse region
vector when a sharer vector is found uncorrectable. It is implemented flat on
ASAP7 with the yield-approved cell list at 900 MHz, with 20 SRAM macros. The
design is described in the specification (`doc/spec.rst`) and its ports and
registers in the interface (`doc/interface.rst`).

Release 1.1 (error-log ranking) is built as a functional ECO on 1.0's
final database and is not yet signed off. Its last sign-off run
(signoff-5, database of run eco11-3, commit f75b0fb) passed setup, the well
checks, the RTL check, routing, DRC and the frozen check, and failed on 4
pins over the slew limit at SS and 50 undecided registers in the
equivalence check. Both stand in `signoff/pending`; the slew fix is in the
scripts and not yet signed off (section Release 1.1).

The block is signed off and released as 1.0 (commit 773ab80, run
release-1.0). `make signoff` from a clean clone of commit 0fbc533 gave SIGNOFF
PASS at `snoop_filter` with an empty `signoff/pending`, and every own script
passed on the same build (run signoff-3); the release run repeated every
figure. The figures below come from signoff-3 unless another run is named.

![Routed block by unit](runs/signoff-3-units.png)

The picture shows the routed block of run signoff-3, with its standard cells
coloured by unit: the four bank columns of macros along the south edge, each
bank's logic in its channel and spreading north to the response and snoop
queues under the north pin edge, and the registers beside the west pin edge.
It is drawn by `flow/unit_picture.py` (`make unit-picture`).

## Targets and results

The following table gives each target of the specification against its
measured figure and the run that measured it. The runs and their commits are
listed in `runs/runs.rst`. The figures on the routed design come from run
signoff-3, a `make signoff` from a clean clone of commit 0fbc533 beside the
locked limits, on the rebuild with every closure fix, the ECO stage and its
swap stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (SS, 5% OCV, ideal clocks) | slack >= -55 ps at placement | +13.1 ps, TNS 0 | place-5 |
| Global route (SS, TT, FF, estimated parasitics) | slack >= 0, repaired to margins of 40 ps setup and 10 ps hold | setup +41.4 ps, hold +10.0 ps, no overflow, 6,311 hold buffers | grt-4 |
| Setup, extracted parasitics (func; SS, TT, FF) | slack >= 0 | +18.4 ps, +211.1 ps, +299.0 ps | signoff-3 |
| Hold, extracted parasitics (both modes; SS, TT, FF) | slack >= 0 | +8.2 ps, +8.8 ps, +3.2 ps | signoff-3 |
| Slew (Liberty, 320 ps) and load | no pin over | none over (worst 282.3 ps at SS) | signoff-3 |
| Clock-pin slew at TT | <= 60 ps | 52.1 ps, none over | signoff-3 |
| Port skew, core_clk | <= 55.6 ps | 49.8 ps (SS) | signoff-3 |
| Output ports with a buffer of their own | every port | every port | signoff-3 |
| Throughput, workload | >= 1.0 request per cycle | 1.0 | signoff-3, `test=workload` |
| Throughput, random addresses | (figure only) | 0.996 | signoff-3, `test=random +seed=1` |
| Request to snoop | <= 7 cycles | 6 | signoff-3, `test=latency` |
| Same-set read to write-back | <= 6 cycles | 4 | signoff-3, every run (`rmw_cycles`) |
| SLVT share | <= 28% of standard cells | 7.91% on the final database | signoff-3 (own script) |
| Approved cells only | no other cell | PASS on the synthesized netlist and every database, the ECO's and the swap stage's included | signoff-3 (own script) |
| Cells (lock ceiling; planned 50,000) | <= 100,000 | 70,081 synthesized, 78,280 placed standard cells | signoff-3 |
| Die area | <= 98,453 um2 | 98,452 um2 (443.16 x 222.16 um) | signoff-3 |
| Mutants (default draw) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-3 |
| Line and branch coverage | 90% | 98.8%, 98.2% | signoff-3 |
| Equivalence, final against synthesized netlist | every point | 17,916 of 17,916 registers, 249 of 249 outputs | signoff-3 |
| Gate-level simulation, synthesized and final netlists | every run from four starts | 24 of 24 items (12 runs each) | signoff-3 |
| Scan shift, four-state check after reset | own scripts | PASS: 16 of 16 chains on the final netlist; no unknown output after reset | signoff-3 (own scripts) |
| Static IR drop | <= 3% per rail | VDD 1.77%, VSS 1.46% | signoff-3 |
| Power, workload at TT | (figure only) | 132.7 mW (112.8 mW in the macros, an estimate) | signoff-3 |
| Routing | no marker, no open or short | 0 markers, 0 opens, 0 shorts | signoff-3 |
| DRC deck, LVS | clean | 0 markers in the judged rules on 207 of 1,035 windows; LVS traced without a deck, no open or short | signoff-3 |

## Release 1.0

Release 1.0 of `snoop_filter` is commit 773ab80. `make signoff` with
`--release` from a clean clone of that commit gave SIGNOFF PASS at
`snoop_filter` (30 checks passed; frozen, antenna, levels and faults not
applicable), and every own script passed on the same build (run
release-1.0). Every figure that it measured equals the one in the table
above; its record check found all 19 recorded figures again.

- Closed: all seven failing classes of signoff-1 and review finding D1
  (`doc/design_review.rst`), the routing, DRC and GDS failures and the
  clock-pin slew of signoff-2, and the hand-off views with models within
  0.1 ps of the flat block (views-3).
- Open in `signoff/pending`: nothing.
- Left out by the run: the DRC deck ran on 207 of the die's 1,035 windows;
  LVS traced the GDS's metal to the cells' pins without a deck, since ASAP7
  has none; 337 of 58,053 RTL compare points rest on random cycles; the
  fakeram macros have a single typical timing view and a fixed power figure,
  so timing through them, the power and the drop are estimates.
- `signoff` takes `--record` and `--release` only in separate runs, so the
  figures were recorded by signoff-3 on the same database and compared by
  the release run.

## Release 1.1

Release 1.1 changes the error log only: errors are ranked by code (2, 4, 5,
1, 3 from highest), a held error is replaced by one of strictly higher rank,
and of several banks in one cycle the highest rank is captured (interface,
ERR_LOG and Revisions). It is made as a functional ECO on release 1.0's final
database, and `rtl/`, the 1.0 scripts and the 1.0 configuration are
unchanged, so `make` still rebuilds and signs off 1.0.

- `eco/sf_regs.patch` and `eco/bench.patch` are applied by make to copies in
  `build/eco`. The patched RTL is synthesized with the 1.0 settings in a work
  folder of its own, and that netlist is the ECO configuration's
  `files.synth`.
- `make eco-func` copies the next-state cones of the 17 changed log
  registers (270 cells) into 1.0's `6_final.odb` under the prefix `eco11_`,
  removes the 163 gates of 1.0 left without loads and fills their sites,
  buffers cone inputs whose 1.0 drivers lie more than 40 um away, repairs
  the new cones on placement estimates with every 1.0 cell and net held,
  routes only the changed nets around held wires in rounds that keep corner
  spacing to them, and runs the flow's final stage and GDS merge in the
  variant folder `eco11` (specification, section Functional ECO of revision
  1.1; runs eco11-1 to eco11-5).
- `signoff/snoop_filter_eco.toml` includes the same locked limits, names the
  patched RTL, bench and netlist, and adds `[frozen]` from 1.0's
  `6_final.odb` (ports, clock tree, placement, pins, pin order and outline),
  with the removed gates listed in `signoff/snoop_filter_eco_removed.toml`,
  which make writes again and sign-off compares. Its goals: cells moved 0,
  cells added at most 540 (twice the copied cones), nets rerouted at most
  the 610 changed nets (447 routed, 163 removed with the gates).
- The bench of 1.1 passes all 12 runs on the patched copy, with 30 of 30 and
  20 of 20 mutants and 99.05% of lines covered; its errors and races runs
  fail on 1.0's RTL. The 1.0 bench still passes on 1.0's RTL. CI runs both.

![ECO database by unit, new cells marked](runs/signoff-4-units.png)

The picture shows the ECO database of run signoff-4 by unit, with its 315
new cells drawn a micron larger in red: they lie along the north strip
between the banks' error registers and the log registers beside the west
edge, where 1.0's cone gates lay. It has not been drawn again for the later
databases.

Sign-off of the ECO has run twice; each miss and its fix stand in the runs
signoff-4 and signoff-5, and what is open in `signoff/pending`.

| Item | signoff-4 (eco11-1, 8d397de) | signoff-5 (eco11-3, f75b0fb) | Fix |
|---|---|---|---|
| Setup, func, SS | -2.2 ps at `u_regs.log_way[2]` | +17.9 ps (worst ECO endpoint `log_overflow` +50.6 ps in the flow's timing) | setup margin of the cones' repair; closed |
| Equivalence | `u_regs.log_overflow` differs | 50 of 17,916 registers undecided (`u_bank_1.v_sharers` among them) | `log_overflow` copied; the undecided registers are open, cause not read |
| RTL check | `log_overflow` differs, 40 `u_rsp_queue` bits unmatched | every register and macro input equal | closed |
| LVS wells, DRC FIN.W.2 and WELL.W.1 | 3 n-wells without a tap, 22 markers | none | removed gates' sites filled again; closed |
| Routing corner spacing, DRC M2.S.6 and M3.S.6 | 72 violations, 44 deck markers | none | corner rounds in the route step; closed |
| Slew at SS, both modes | none over | 4 pins over 320 ps, worst 342.5 ps at a cone gate 90 um from a held 1.0 register of drive 1 | far cone inputs buffered (eco11-4); not yet signed off |

The frozen check passed every item in both runs (signoff-5: 328 cells
added, the 163 listed gates removed, 0 moved, 0 resized, 598 nets
rerouted), every goal passed, and every own script passed on the ECO's
netlists and databases: approved cells and SLVT share, the placed-design
check, the scan shift through 16 of 16 chains, the four-state check.

The held-wire route now checks every round for corners of new metal too
close to held wires and closes them with obstructions for the next round,
since the detailed router keeps no corner spacing to special wires: on
eco11-3's cones, 77, 12, 2 and 0 corners in four rounds (run eco11-3). The
fix for the slew misses gives the 24 cone inputs whose drivers lie more than
40 um away a buffer of their own (run eco11-4). Its route stopped twice at
one M2 pin where a round's obstruction lay on the only access, and the step
now drops such obstructions (commit f343499). In run eco11-5 the rounds went
57, 9, 3 and 2 corners with 0 markers, and the corner at that pin came back
once its obstruction was dropped: the new cell there sits where its pin can
only be reached beside a held M2 line end, so the fix belongs in the cone
step's placement, not yet written. The run was ended in round 5, and
`make eco-func` does not yet complete on the committed scripts.

The from-empty release run of both configurations was not started, so
release 1.1 is not released.

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the
  protocol models' findings (`model/`, `make model`).
- RTL of every unit at full size, the reference model and the self-checking
  bench. `signoff run --only lock,design,bench` and `--only mutants,coverage`
  pass (bench-3: 50 of 50 mutants, 98.8% lines, 98.2% branches).
- Cell list and cell check, constraints for both modes, the designed
  floorplan, the planned clock tree, detailed routing, the GDS and three full
  sign-off runs (signoff-1 on commit 9fc5b96, signoff-2 on commit 20e6f66,
  signoff-3 on commit 0fbc533, the last one SIGNOFF PASS).
- RTL freeze at commit c1c8d75, with one change since for review finding D1
  (commit 43c1727): the AXI slave takes the synchronized core reset and drops
  its readys at the next csr_clk edge, and the core logic takes the reset two
  core cycles later, so no transfer is accepted while the core logic is in
  reset. The minimum `core_rst_n` length is now 5 core cycles. The resets run
  starts a core reset in each of 26 core cycles around a write and a read.
  In signoff-3 the final netlist was proved equal to the synthesized one, and
  gate-level simulation of both passed every run.
- Cause fixes of the seven failing classes of signoff-1, each in
  `doc/design_review.rst` (closure table), rebuilt from synthesis and judged
  by signoff-3:
  - scan chains stitched by clock-gate group (84 crossings, each SI pin at a
    crossing on a branch buffer of its own), a port buffer on every
    `scan_out`, and a planned `scan_en` tree of 984 buffers;
  - a leaf buffer of its own for each reset synchronizer, and the csr_clk
    chain stopped 60 ps short of the estimated core tree;
  - repair margins derived from signoff-1's estimated against extracted
    figures (hold 10 ps, setup 40 ps, slew 25%), and a third timing corner
    (TT) in every repair;
  - stacked macros 0.096 um apart with the seams blocked, so detailed routing
    ends at 0 markers within its 6 iterations in 65 min (route-2, against
    2 h 47 min and 12 markers in signoff-1);
  - M8 straps at 5.4 um (VDD 1.77%, VSS 1.46%);
  - an ECO stage on the routed database (`make eco`), which splits clock
    leaves over 55 ps of slew at TT, repairs on extracted parasitics, routes
    the block again and writes its database before extracting it (eco-4:
    two leaves split, 125 hold buffers, 82 min at 14 threads);
  - a swap stage after it (`make eco-vt`), which repairs setup misses of the
    ECO's new route by threshold-voltage swaps alone, keeping every
    footprint and wire (eco-4: one flop to LVT, -4.0 ps to +18.4 ps at SS).
- Release 1.1 ECO stage and configuration (section Release 1.1): bench,
  mutants and coverage of the patched copies pass (eco-bench-1), the held-wire
  route reaches 0 markers and no corner too close with no other net changed
  (eco11-3), the frozen check and goals pass, and the views pass their check
  (views-4, on eco11-1's database); sign-off failed (signoff-4, signoff-5).
- CI in two lanes at pinned thread counts, within its 20-minute aim (ci-8:
  12.6 min on a clean clone of 7b5641d, the machine otherwise idle; ci-9:
  11.6 min on a clean clone of 44b1b5f, beside three views sessions;
  ci-10: 12.1 min on a clean clone of 40270a6; ci-11: 14.4 min with the 1.1
  steps, 12 of 12, on a clean clone of 8d397de; ci-12: 13.1 min, 12 of 12,
  on a clean clone of bb273e0; ci-13: 11.1 min, 12 of 12, on a clean clone
  of 5d2948d).
- Hand-off views with a late and an early Liberty model per corner, each
  corner written in a session of its own, with the derates folded into each
  arc of the timing graph, output tables filled at loads outside the block
  and output pins without capacitance. On signoff-3's database every one of
  the 44 checked port arcs is within 0.1 ps of the flat routed block at SS,
  TT and FF (views-3, `doc/integration.rst`).

Open and listed weaknesses (`signoff/pending` lists the release 1.1 items
of the table in section Release 1.1; nothing of 1.0):
- Release 1.1 is not signed off, and its from-empty release run was not
  started. The held-wire route holds the clock nets' non-default rule only as
  the LEF's spacing, so new wires may lie nearer a clock wire than its
  double spacing. Its own corner check measures rectangle corners by their
  distance across; it missed one marker of `drt::check_drc` between two new
  nets whose corners lie 18 nm and 14 nm apart (eco11-3), and needed all
  four of eco11-3's rounds. With the cone inputs buffered, one M2 corner at
  a new cell's pin cannot be closed by routing (eco11-5), so `make eco-func`
  and the ECO half of `make signoff` stop in the route step.
- The equivalence check of the ECO left 50 registers of bank 1's sharer
  vectors undecided (signoff-5), logic that the ECO does not touch; the
  cause was not read.
- The 1.1 ECO's port arcs differ from 1.0's: `s_axi_awready` and
  `s_axi_bvalid` clock-to-output +9.1 ps at SS, the input arcs up to 3.0 ps
  (`doc/integration.rst`, section Release 1.1).
- No test logs an error in the cycle in which a core reset takes effect.
- The detailed router cannot route only the changed nets of a routed block,
  so the ECO routes the whole block again. The new route moved the worst
  setup by 19 to 27 ps against the figure that the repair read (eco-3,
  eco-4), which the swap stage repairs after it, and the FF hold from
  +5.0 ps after repair to +3.2 ps. Hold misses after the route could not be
  repaired without another route.
- The clock-leaf split sits in the ECO, on extracted wires, rather than in
  the tree step, whose estimated clock wires did not show the wide leaves.
- The hold work left after the stitch change is skew between gated branches
  of the clock tree: the worst hold before repair after the tree was
  -125 ps in grt-4, and 5,614 hold buffers went on functional flops there.
- The `csr_clk` chain stops in steps of about 24 ps, so it came out 70.7 ps
  short of the estimated core mean at SS against the 60 ps planned (grt-4).
- `flow/post_cts.tcl` repeats its delay-padding loop for the SRAM taps and
  the reset leaves, and `flow/eco_vt.tcl` repeats the ECO's reading of the
  database and constraints.
- Scan flops may be sized to RVT by repair, which the specification allows,
  never to SLVT.
- One mutant of the draw with `--seed 2` survives (`sf_csr.v`, write
  registers reloaded at every edge). It shows only with a `csr_rst_n` pulse of
  one `csr_clk` edge, below the specification's minimum (design review D3).
- What signoff-3 left out or estimated: the DRC deck ran on 207 of the
  die's 1,035 windows, drawn by signoff (`--seed` draws others); ASAP7 has no
  LVS deck, so LVS traced metal to the cells' pins; 337 of 58,053 compare
  points of the RTL check rest on 20,000 random cycles; equivalence was
  proved with `scan_en` at 0 and left the 16 `scan_out` ports out; the
  macros' power is the locked figure and their timing a single typical view.

## Sign-off

`signoff run signoff/snoop_filter.toml` is the sign-off of release 1.0 and
`signoff run signoff/snoop_filter_eco.toml` that of the 1.1 ECO, and only
SIGNOFF PASS signs either off. `make signoff` runs both, each beside the own
scripts on its own netlists and databases. Items that still fail stand in `signoff/pending`, one
row each with its figure, cause and run. `runs/signoff.csv` holds the main
figures of run signoff-3, written by `signoff run --record`. The
block is one level with no hardened partition, so no flat-timing script is
needed. The project's own scripts cover what `signoff` does not judge: the
approved-cell list and SLVT share on every netlist (`scripts/check_cells.py`),
the scan shift through every chain (`tests/scan/`), the four-state check after
reset (`tests/xcheck/`), and the floorplan, pin and scan targets on the placed
and routed databases (`flow/check_placed.tcl`). The read-to-write-back bound
is a goal on the bench's `bench_max_rmw_cycles` figure in the locked limits.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test command: bench, mutants, coverage and own checks of 1.0 and the bench, mutants and coverage of 1.1, beside the flow through placement, then the placed-design check, the scan shift and `signoff run --early` side by side |
| `make bench` | `signoff run signoff/snoop_filter.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same for mutants and coverage |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make synth` ... `make final` | ORFS stages into `build/flow/`, a database after each; `make eco` is the timing ECO on the routed database and `make eco-vt` its swap stage, between `route` and `final` |
| `make own-checks` | the project's own scripts on their test cases |
| `make scan-shift`, `make xcheck`, `make cell-checks` | scan shift, four-state check and approved-cell check on the built netlists |
| `make signoff` | the whole build, every own script and `signoff run` with every check (synthesis to global route 64 min at 12 threads, routing 65 min and the ECO 82 min at 14 threads, the swap stage 4 min, the final stage 7 min, and the sign-off run with the own scripts 26 min at 12 jobs, in grt-4, route-2, eco-4 and signoff-3) |
| `make eco-func` | the release 1.1 ECO on 1.0's final database, into `build/flow/results/asap7/snoop_filter/eco11/`: patched copies and their synthesis, cones, held-wire route, timing, final stage |
| `make eco-bench`, `make eco-mutants`, `make eco-coverage` | bench, mutants and coverage of the patched copies (`signoff/snoop_filter_eco.toml`) |
| `make signoff-base`, `make signoff-eco` | the sign-off of one configuration with its own scripts; `make signoff` runs both, 1.0 first |
| `make handoff` | the hand-off views of 1.0 in `build/views/` and of 1.1 in `build/views-1.1/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make views-check` | each Liberty model against the flat routed block, at 5 ps |
| `make unit-picture` | the layout picture by unit, from the final database |

`build/` may be a link to a folder outside the checkout. A stage is rebuilt
by make when its inputs change. CI places without timing-driven global
placement, in `build/ci_flow`, to keep within its time; `make` and
`make signoff` place timing-driven.

## Tools

The project needs the machine's `signoff` command (the sign-off, version
1.6d), OpenROAD-flow-scripts with the asap7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3 and, for `make model` only, Debian's `rumur`. CI installs Debian's
`iverilog` when it is missing. No other package is installed.
