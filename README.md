# Quoll-SF snoop filter

`snoop_filter` is the home-slice snoop filter of a 56-core server processor. It
tracks which of the 56 agents may hold each line of its slice in 8,192 entries
(four banks of 256 sets by 8 ways), answers every request from the mesh stop
with one response and at most one snoop, and falls back to a coarse region
vector when a sharer vector is found uncorrectable. It is implemented flat on
ASAP7 with the yield-approved cell list at 900 MHz, with 20 SRAM macros. The
design is described in the specification (`doc/spec.rst`) and its ports and
registers in the interface (`doc/interface.rst`).

The RTL is that of release 1.0.1, in which each bank's issue logic reads the
CTRL enable at the edge at which a register write acts (interface, Ordering
and collisions, and Revisions). Its layout was built from synthesis and
signed off: `make signoff` on commit 72aa755 beside the locked limits gave
SIGNOFF PASS (29 passed; frozen, antenna, levels, faults and record not
applicable), and every own script passed on the same build (run
signoff-6). Release 1.0.1 is commit 4e1cc51: `make signoff` with
`--release` from a clean clone of that commit gave SIGNOFF PASS (30 passed,
the record check finding all 19 recorded figures again), with every own
script passing (run release-1.0.1). `signoff/pending` holds only the rows of
release 1.1 (section Release 1.1).

Release 1.0 (commit 773ab80, run release-1.0) was signed off the same way.
Its bank issue logic gave a request that issues at the second edge after a
CTRL write's handshake the old enable, so release 1.0.1 replaces it.

![Routed block by unit](runs/signoff-6-units.png)

The picture shows the routed block of run signoff-6, with its standard cells
coloured by unit: the four bank columns of macros along the south edge, each
bank's logic in its channel and spreading north to the response and snoop
queues under the north pin edge, and the registers beside the west pin edge.
It is drawn by `flow/unit_picture.py` (`make unit-picture`).

## Targets and results

The following table gives each target of the specification against its
measured figure and the run that measured it. The runs and their commits are
listed in `runs/runs.rst`. The figures on the routed design come from run
signoff-6, a `make signoff` on commit 72aa755 beside the locked limits, on
the release 1.0.1 build from synthesis (synth-4, place-6, cts-6, grt-5,
route-3) with the ECO stage and its swap stage (eco-6).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (SS, 5% OCV, ideal clocks) | slack >= -55 ps at placement | -13.6 ps, TNS -0.014 ns | place-6 |
| Global route (SS, TT, FF, estimated parasitics) | slack >= 0, repaired to margins of 40 ps setup and 10 ps hold | setup +40.1 ps, hold +10.0 ps, no overflow, 6,027 hold buffers | grt-5 |
| Setup, extracted parasitics (func; SS, TT, FF) | slack >= 0 | +23.5 ps, +242.4 ps, +297.1 ps | signoff-6 |
| Hold, extracted parasitics (both modes; SS, TT, FF) | slack >= 0 | +15.9 ps, +12.2 ps, +4.9 ps | signoff-6 |
| CTRL enable to each bank's issue logic (SS, TT, FF) | slack >= 0 | setup at least +190.9 ps, hold at least +85.0 ps | views-5 |
| Slew (Liberty, 320 ps) and load | no pin over | none over (worst 286.8 ps at SS) | signoff-6 |
| Clock-pin slew at TT | <= 60 ps | 55.9 ps, none over | signoff-6 |
| Port skew, core_clk | <= 55.6 ps | 55.0 ps (SS) | signoff-6 |
| Output ports with a buffer of their own | every port | every port | signoff-6 |
| Throughput, workload | >= 1.0 request per cycle | 1.0 | signoff-6, `test=workload` |
| Throughput, random addresses | (figure only) | 0.996 | signoff-6, `test=random +seed=1` |
| Request to snoop | <= 7 cycles | 6 | signoff-6, `test=latency` |
| Same-set read to write-back | <= 6 cycles | 4 | signoff-6, every run (`rmw_cycles`) |
| SLVT share | <= 28% of standard cells | 7.13% on the final database | signoff-6 (own script) |
| Approved cells only | no other cell | PASS on the synthesized netlist and every database, the ECO's and the swap stage's included | signoff-6 (own script) |
| Cells (lock ceiling; planned 50,000) | <= 100,000 | 70,592 synthesized, 78,568 placed standard cells | signoff-6 |
| Die area | <= 98,453 um2 | 98,452 um2 (443.16 x 222.16 um) | signoff-6 |
| Mutants (default draw) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-6 |
| Line and branch coverage | 90% | 98.8%, 98.2% | signoff-6 |
| Equivalence, final against synthesized netlist | every point | 17,916 of 17,916 registers, 249 of 249 outputs | signoff-6 |
| Gate-level simulation, synthesized and final netlists | every run from four starts | 24 of 24 items (12 runs each) | signoff-6 |
| Scan shift, four-state check after reset | own scripts | PASS: 16 of 16 chains on the final netlist; no unknown output after reset | signoff-6 (own scripts) |
| Static IR drop | <= 3% per rail | VDD 1.77%, VSS 1.47% | signoff-6 |
| Power, workload at TT | (figure only) | 132.7 mW (112.8 mW in the macros, an estimate) | signoff-6 |
| Routing | no marker, no open or short | 0 markers, 0 opens, 0 shorts | signoff-6 |
| DRC deck, LVS | clean | 0 markers in the judged rules on 207 of 1,035 windows; LVS traced without a deck, no open or short | signoff-6 |

## Release 1.0.1

Release 1.0.1 changes the bank issue logic only (commit e99f77f). The
enable register now takes part in each bank's issue decision beside the
bank's registered state: a lookup needs the enable and the in-service state,
and an enabled bank that is not yet in service holds its queue. A request
that issues at the edge at which a CTRL write acts sees the old enable, and
one that issues at any later edge the new one (interface, Ordering and
collisions). Ports, registers, pins, clocks, memories and scan chains are
those of release 1.0.

- The bench passes 16 of 16 items, with 30 of 30 and 20 of 20 mutants
  (bench-4, and again in signoff-6). Its enables run places a request at a
  CTRL write's handshake edge and at the edge after it, for a disable and
  an enable, checks the outcome of each, and fails on release 1.0's RTL.
- The layout was rebuilt from synthesis, because no routed database of
  release 1.0 was left to take an ECO. Detailed routing ended at 0 markers
  (route-3). The ECO stage split one clock leaf (64.9 ps at TT), added 64
  hold buffers and routed the block again to 0 markers; the swap stage found
  no setup miss and swapped no cell (eco-6).
- Sign-off: SIGNOFF PASS with every own script passing (signoff-6). The
  paths from each bank's enable register into its bank are at least
  190.9 ps clear for setup and 85.0 ps for hold at every corner (views-5).
- Release run: SIGNOFF PASS with `--release` from a clean clone of
  commit 4e1cc51, every own script passing and every recorded figure
  measured again (release-1.0.1).
- Hand-off views: every view written, each corner's two models within
  0.2 ps of the flat block (views-5). The integration notes give their
  figures and the window of the `csr_clk` pin against the `core_clk` pin,
  -45.9 to +37.9 ps.

## Release 1.0

Release 1.0 of `snoop_filter` is commit 773ab80. `make signoff` with
`--release` from a clean clone of that commit gave SIGNOFF PASS at
`snoop_filter` (30 checks passed; frozen, antenna, levels and faults not
applicable), and every own script passed on the same build (run
release-1.0). Every figure that it measured equals that of signoff-3
(setup +18.4, +211.1 and +299.0 ps and hold +8.2, +8.8 and +3.2 ps at SS,
TT and FF); its record check found all 19 recorded figures again. Its
layout is replaced by release 1.0.1's, and its database is not kept.

## Release 1.1

Release 1.1 changes only the error log's capture rule, which then ranks
errors by code (interface, Revisions). It was built as a functional ECO on release 1.0's
final database and is not signed off. Its scripts, patches and sign-off
configuration stay in the tree (`eco/`, `design_eco.json`,
`signoff/snoop_filter_eco.toml`, `signoff/snoop_filter_eco_removed.toml`),
outside `make signoff`, `make handoff` and CI, because its cones, its list of
removed gates and its goals are those of release 1.0's layout, which the
issue-rule change of release 1.0.1 replaced. They run at commit a38326a,
where `make eco-func` builds release 1.0 and applies them (specification,
section Functional ECO of revision 1.1; runs eco11-1 to eco11-5).

At that commit the ECO's last sign-off, signoff-5 (database of run eco11-3,
commit f75b0fb), passed setup, the well checks, the RTL check, routing, DRC,
the frozen check, the goals and every own script, and failed on 4 pins over
the slew limit at SS and 50 undecided registers in the equivalence check,
which stand in `signoff/pending` under `snoop_filter_eco`. With the cone
inputs buffered for the slew misses, one M2 corner at a new cell's pin could
not be closed by routing (eco11-5), so `make eco-func` stops in its route
step there.

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the
  protocol models' findings (`model/`, `make model`).
- RTL of every unit at full size, the reference model and the self-checking
  bench. `signoff run --only lock,design,bench` and `--only mutants,coverage`
  pass (bench-3: 50 of 50 mutants, 98.8% lines, 98.2% branches).
- Cell list and cell check, constraints for both modes, the designed
  floorplan, the planned clock tree, detailed routing, the GDS and four full
  sign-off runs of the block (signoff-1 on commit 9fc5b96, signoff-2 on
  commit 20e6f66, signoff-3 on commit 0fbc533 for release 1.0, and
  signoff-6 on commit 72aa755 for release 1.0.1, the last two SIGNOFF
  PASS).
- RTL freeze at commit c1c8d75, with one change since for review finding D1
  (commit 43c1727): the AXI slave takes the synchronized core reset and drops
  its readys at the next csr_clk edge, and the core logic takes the reset two
  core cycles later, so no transfer is accepted while the core logic is in
  reset. The minimum `core_rst_n` length is now 5 core cycles. The resets run
  starts a core reset in each of 26 core cycles around a write and a read.
  In signoff-6 the final netlist was proved equal to the synthesized one, and
  gate-level simulation of both passed every run.
- Cause fixes of the seven failing classes of signoff-1, each in
  `doc/design_review.rst` (closure table), rebuilt from synthesis and judged
  by signoff-3, and carried by release 1.0.1's build (signoff-6):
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
- The bank issue logic reads the CTRL enable at the edge at which the write
  acts (release 1.0.1, commit e99f77f). The enables run of the bench checks
  requests accepted at the write's handshake edge and at the edge after it,
  for a disable and an enable, and fails on the RTL of release 1.0 with 20
  errors (bench-4). The rebuilt layout is signed off (signoff-6), with the
  enable paths at least 190.9 ps clear for setup and 85.0 ps for hold
  (views-5).
- CI in two lanes at pinned thread counts, within its 20-minute aim on the
  earlier machine (ci-8:
  12.6 min on a clean clone of 7b5641d, the machine otherwise idle; ci-9:
  11.6 min on a clean clone of 44b1b5f, beside three views sessions;
  ci-10: 12.1 min on a clean clone of 40270a6; ci-11: 14.4 min with the 1.1
  steps, 12 of 12, on a clean clone of 8d397de; ci-12: 13.1 min, 12 of 12,
  on a clean clone of bb273e0; ci-13: 11.1 min, 12 of 12, on a clean clone
  of 5d2948d). On the present machine, about half as fast, ci-16 passed 9 of
  9 in 24.6 min alone (c37021f), set by the flow lane, and with that lane at
  10 threads ci-17 passed 9 of 9 in 20.3 min (503fc5d), 18 s over the aim,
  ci-18 9 of 9 in 24.1 min (03adaca) and ci-19 9 of 9 in 19.0 min
  (9449a67), all alone.
  ci-14 (12 of 12, 24.9 min) and ci-15 (9 of 9, 43.5 min) ran niced beside
  the flow.
- Hand-off views with a late and an early Liberty model per corner, each
  corner written in a session of its own, with the derates folded into each
  arc of the timing graph, output tables filled at loads outside the block
  and output pins without capacitance. On signoff-6's database every one of
  the 44 checked port arcs is within 0.2 ps of the flat routed block at SS,
  TT and FF (views-5, `doc/integration.rst`).

Open and listed weaknesses (`signoff/pending` lists only the release 1.1
items of section Release 1.1):
- Release 1.1 is not signed off, and its scripts run only at commit a38326a,
  on release 1.0's database. There, the held-wire route holds the clock
  nets' non-default rule only as the LEF's spacing, so new wires may lie
  nearer a clock wire than its double spacing. Its own corner check measures
  rectangle corners by their distance across; it missed one marker of
  `drt::check_drc` between two new nets whose corners lie 18 nm and 14 nm
  apart (eco11-3). With the cone inputs buffered, one M2 corner at a new
  cell's pin cannot be closed by routing (eco11-5). The ECO's equivalence
  check left 50 registers of bank 1's sharer vectors undecided (signoff-5),
  logic that the ECO does not touch, for a cause not read. Its port arcs
  differed from 1.0's by up to +9.1 ps (`s_axi_awready` and `s_axi_bvalid`
  clock to output at SS, views-4).
- The CTRL edge test covers requests accepted at a write's handshake edge
  and at the edge after it, in the one `csr_clk` phase that the bench
  drives. A request already waiting in a busy bank queue when the write
  acts is checked only by the reference model, which accepts either enable
  for it.
- No test logs an error in the cycle in which a core reset takes effect.
- CI takes 19.0 to 24.1 min alone on the present machine (ci-17 to ci-19),
  over its 20-minute aim in ci-17 and ci-18. Its flow lane sets that time:
  placement took 768 to 1,014 s and the placed-design check after it 314 to
  422 s. Which part of that check takes the time was not read.
- The detailed router cannot route only the changed nets of a routed block,
  so the ECO routes the whole block again, in 120 min on the present
  machine (eco-6). The new route moved the worst setup by -19 to -27 ps
  against the figure that the repair read in eco-3 and eco-4, which the swap
  stage repairs after it, and by +8.8 ps in eco-6; it moved the FF hold from
  +5.0 ps after repair to +3.2 ps (eco-4) and +3.8 ps (eco-6). Hold misses
  after the route could not be repaired without another route.
- The port skew of `core_clk` at SS is 55.0 ps against the 55.6 ps limit
  (signoff-6), set by `u_bank_2.r_request[26]`; release 1.0's was 49.8 ps.
- Read in plain OpenSTA, the written SDC of shift mode gives setup 19.25 ps
  below sign-off's at SS, because its port budgets name one reference
  register chosen over all three corners, which arrives 19.2 ps later at SS
  than sign-off's own choice there, and 11.3 ps below at FF, whose path was
  not read. The functional figures differ by up to 0.8 ps, for a cause not
  read (views-5).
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
- What signoff-6 left out or estimated: the DRC deck ran on 207 of the
  die's 1,035 windows, drawn by signoff (`--seed` draws others); ASAP7 has no
  LVS deck, so LVS traced metal to the cells' pins; 301 of 58,053 compare
  points of the RTL check rest on 20,000 random cycles; equivalence was
  proved with `scan_en` at 0 and left the 16 `scan_out` ports out; the
  macros' power is the locked figure and their timing a single typical view.

## Sign-off

`signoff run signoff/snoop_filter.toml` is the sign-off of the block, and
only SIGNOFF PASS signs it off. `make signoff` runs it beside the own scripts
on the block's netlists and databases. Items that still fail stand in
`signoff/pending`, one row each with its figure, cause and run. `runs/signoff.csv` holds the main
figures of run signoff-6, written by `signoff run --record`. The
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
| `make test` | The CI test command: bench, mutants, coverage and own checks, beside the flow through placement, then the placed-design check, the scan shift and `signoff run --early` side by side |
| `make bench` | `signoff run signoff/snoop_filter.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same for mutants and coverage |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make synth` ... `make final` | ORFS stages into `build/flow/`, a database after each; `make eco` is the timing ECO on the routed database and `make eco-vt` its swap stage, between `route` and `final` |
| `make own-checks` | the project's own scripts on their test cases |
| `make scan-shift`, `make xcheck`, `make cell-checks` | scan shift, four-state check and approved-cell check on the built netlists |
| `make signoff` | the whole build, every own script and `signoff run` with every check (synthesis to global route 64 min at 12 threads, routing 65 min and the ECO 82 min at 14 threads, the swap stage 4 min, the final stage 7 min, and the sign-off run with the own scripts 26 min at 12 jobs, in grt-4, route-2, eco-4 and signoff-3; on the present machine synthesis to global route took 122 min, routing 124 min, the ECO 129 min, the swap and final stages 18 min and the sign-off run with the own scripts 41 min at 10 jobs, in grt-5, route-3, eco-6 and signoff-6) |
| `make handoff` | the hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make views-check` | each Liberty model against the flat routed block, at 5 ps |
| `make views-clocks` | worst slacks between the two clocks and from the bank enables at SS, TT and FF, with the sign-off constraints; `flow/views_tables.py build/views/check` prints them and the model check as the integration notes' tables |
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
