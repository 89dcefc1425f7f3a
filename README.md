# Quoll-SF snoop filter

`snoop_filter` is the home-slice snoop filter of a 56-core server processor. It
tracks which of the 56 agents may hold each line of its slice in 8,192 entries
(four banks of 256 sets by 8 ways), answers every request from the mesh stop
with one response and at most one snoop, and falls back to a coarse region
vector when a sharer vector is found uncorrectable. It is implemented flat on
ASAP7 with the yield-approved cell list at 900 MHz, with 20 SRAM macros. The
design is described in the specification (`doc/spec.rst`) and its ports and
registers in the interface (`doc/interface.rst`).

The block is not signed off. Its last full sign-off run (signoff-1) failed
on timing, slew, one clock pin, the port buffers, the drop on VSS and twelve
routing markers, each listed in `signoff/pending`. The fixes of every class
are in the flow and the RTL, and a rebuild from synthesis that carries them
has reached global routing (grt-4); detailed routing, the ECO stage and
sign-off of that rebuild are the next work.

![Routed block by unit](runs/signoff-1-units.png)

The picture shows the routed block of run signoff-1, with its standard cells
coloured by unit: the four bank columns of macros along the south edge, each
bank's logic in its channel and spreading north to the response and snoop
queues under the north pin edge, and the registers beside the west pin edge.
It is drawn by `flow/unit_picture.py` (`make unit-picture`).

## Targets and results

The following table gives each target of the specification against its
measured figure and the run that measured it. The runs and their commits are
listed in `runs/runs.rst`. The figures on the routed design come from run
signoff-1, the first full `signoff run`, on commit 9fc5b96. The rebuild with
the closure fixes (stage inputs of commit c69b44e) has reached global routing
(grt-4), and its figures are marked with that run. The block is not
signed off: the verdict is SIGNOFF FAIL, and with every failing item listed
in `signoff/pending` it is SIGNOFF OPEN.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (SS, 5% OCV, ideal clocks) | slack >= -55 ps at placement | +27.3 ps, TNS 0 | place-3 |
| Clocks after the tree and global route (SS and FF, estimated parasitics) | slack >= 0 | setup +0.3 ps, hold +10.0 ps | route-1 |
| Rebuild with the closure fixes, global route (SS, TT, FF, estimated parasitics) | slack >= 0, repaired to margins of 40 ps setup and 10 ps hold | setup +41.4 ps, hold +10.0 ps, no overflow, 6,311 hold buffers (11,480 in signoff-1) | grt-4 |
| Setup, extracted parasitics (func; SS, TT, FF) | slack >= 0 | -24.1 ps (60 endpoints), +226.8 ps, +285.7 ps | signoff-1 |
| Hold, extracted parasitics (both modes; SS, TT, FF) | slack >= 0 | -19.0 ps, -10.2 ps, -11.4 ps (27, 28, 44 endpoints) | signoff-1 |
| Slew (Liberty, 320 ps) | no pin over | 245 pins at SS, 3 at TT, 15 at FF | signoff-1 |
| Clock-pin slew at TT | <= 60 ps | 68.5 ps at one pin | signoff-1 |
| Port skew, core_clk | <= 55.6 ps | 37.6 ps (SS) | signoff-1 |
| Throughput, workload | >= 1.0 request per cycle | 1.0 | bench-1, `test=workload` |
| Throughput, random addresses | (figure only) | 0.996 | bench-2, `test=random +seed=1` |
| Request to snoop | <= 7 cycles | 6 | bench-1, `test=latency` |
| Same-set read to write-back | <= 6 cycles | 4 | bench-1, every run (`rmw_cycles`) |
| SLVT share | <= 28% of standard cells | 13.72% synthesized, 10.19% placed, 7.99% routed | synth-2, place-2, signoff-1 |
| Approved cells only | no other cell | PASS on every netlist and database, synthesized to routed | signoff-1 |
| Cells (lock ceiling; planned 50,000) | <= 100,000 | 69,900 synthesized (17,914 flops), 76,441 placed, 95,203 routed (85,674 standard cells without taps) | synth-2, place-3, signoff-1 |
| Utilization at start | 53% | 52.7% (die 443.16 x 222.16 um); 54.4% routed, fill out | place-3, signoff-1 |
| Die area (goal from freeze) | <= 98,453 um2 | 98,452 um2 | signoff-1 |
| Mutants (default draw) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | mutants-2 |
| Line and branch coverage | 90% | 98.8%, 98.2% | mutants-2 |
| Gate-level simulation, synthesized and final netlists | every run from four starts | 24 of 24 items (12 runs each) | signoff-1 |
| Scan shift, four-state check after reset | own scripts | PASS on the routed netlist, RTL and synthesized netlist | own-3 |
| Static IR drop | <= 3% per rail | VDD 2.36%, VSS 3.22%; on the new grid VDD 1.78%, VSS 1.47% (own analysis with signoff-1's instance power) | signoff-1, ir-2 |
| Power, workload at TT | (figure only) | 132.7 mW | signoff-1 |
| Routing | no marker, no open or short | 12 M4 spacing markers, no open, no short | signoff-1 |
| DRC deck, LVS | clean | PASS (DRC on 207 of 1,035 windows; LVS traced, no deck) | signoff-1 |

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the
  protocol models' findings (`model/`, `make model`).
- RTL of every unit at full size, the reference model and the self-checking
  bench. `signoff run --only lock,design,bench` and `--only mutants,coverage`
  pass (bench-3: 50 of 50 mutants, 98.8% lines, 98.2% branches).
- Cell list and cell check, constraints for both modes, the designed
  floorplan, the planned clock tree, detailed routing, the GDS and the first
  full sign-off (signoff-1, commit 9fc5b96), where 23 checks passed.
- RTL freeze at commit c1c8d75, with one change since for review finding D1
  (commit 43c1727): the AXI slave takes the synchronized core reset and drops
  its readys at the next csr_clk edge, and the core logic takes the reset two
  core cycles later, so no transfer is accepted while the core logic is in
  reset. The minimum `core_rst_n` length is now 5 core cycles. The resets run
  starts a core reset in each of 26 core cycles around a write and a read.
- Cause fixes of the seven failing classes of signoff-1, each in
  `doc/design_review.rst` (closure table):
  - scan chains stitched by clock-gate group (84 crossings, each SI pin at a
    crossing on a branch buffer of its own), a port buffer on every
    `scan_out`, and a planned `scan_en` tree of 984 buffers;
  - a leaf buffer of its own for each reset synchronizer (cts-4), and the
    csr_clk chain stopped 60 ps short of the estimated core tree;
  - repair margins derived from signoff-1's estimated against extracted
    figures (hold 10 ps, setup 40 ps, slew 25%), and a third timing corner
    (TT) in every repair;
  - stacked macros 0.096 um apart with the seams blocked;
  - M8 straps at 5.4 um, which bring the drop on signoff-1's placed design to
    1.47% (VSS) and 1.78% (VDD) (ir-1);
  - an ECO stage on the routed database (`make eco`), whose repair met setup
    and hold at every corner on signoff-1's database with 209 cells (eco-1).
- CI in two lanes at pinned thread counts (ci-5, ci-6, ci-7: 19.0 min).
- Hand-off views with a late and an early Liberty model per corner, each
  corner written in a session of its own, and checked against the flat
  routed block of signoff-1 at 5 ps on 44 port arcs for setup and hold: the
  largest difference is 3.8 ps at SS, 2.3 ps at TT and 2.2 ps at FF (views-2).
  The first models missed by up to 291 ps (views-1), because
  `write_timing_model` leaves out the derates and keeps one clock-to-output
  arc per output; the writer now folds the derates into the delays and fills
  the output tables from the block's own shortest and longest paths.

Open (each failing item of signoff-1 stands in `signoff/pending` with its
figure and cause):
- The rebuild with every fix has not been routed. Its detailed route, the
  ECO stage, the final stage and `make signoff` must run, and the pending
  rows are to be closed from that run. Detailed routing took 2 h 47 min at 14
  threads and 36.6 GB in signoff-1, and the ECO's detailed route takes in the
  whole block again (about 33 GB after 20 min of its first iteration at 4
  threads, eco-1), so each needs the machine to itself.
- CI took 19.0 min on a clean clone of commit 95790f5 (ci-7), on a machine
  that was otherwise idle but for two one-thread checks in its first
  7 minutes, within its 20-minute aim with little to spare. The critical lane
  is the flow through placement (858 s) followed by the placed-design check
  (271 s).
- The hold work left after the stitch change is skew between gated branches
  of the clock tree: the worst hold before repair after the tree was
  -125 ps in grt-4, and 5,614 hold buffers went on functional flops there.
- The `csr_clk` chain stops in steps of about 24 ps, so it came out 70.7 ps
  short of the estimated core mean at SS against the 60 ps planned (grt-4).
- The three picture scripts repeat their KLayout drawing loop, and
  `flow/post_cts.tcl` repeats its delay-padding loop for the SRAM taps and
  the reset leaves.
- Scan flops may be sized to RVT by repair, which the specification allows,
  never to SLVT.
- One mutant of the draw with `--seed 2` survives (`sf_csr.v`, write
  registers reloaded at every edge). It shows only with a `csr_rst_n` pulse of
  one `csr_clk` edge, below the specification's minimum (design review D3).
- What signoff-1 left out or estimated: the DRC deck ran on 207 of the
  die's 1,035 windows, drawn by signoff (`--seed` draws others); ASAP7 has no
  LVS deck, so LVS traced metal to the cells' pins; 304 of 58,047 compare
  points of the RTL check rest on 20,000 random cycles; the macros' power is
  the locked figure and their timing a single typical view.
- The RTL change for D1 has passed the bench, mutants, coverage and the
  four-state check on RTL. Equivalence and gate-level simulation of the new
  netlists run with the next `make signoff`.

## Sign-off

`signoff run signoff/snoop_filter.toml` is the sign-off, and only SIGNOFF PASS
signs the block off. Items that still fail stand in `signoff/pending`, one
row each with its figure, cause and run. `runs/signoff.csv` holds the main
figures of run signoff-1, written by `signoff run --record`. The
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
| `make test` | The CI test command: bench, mutants, coverage and own checks beside the flow through placement, then the placed-design check, the scan shift and `signoff run --early` side by side |
| `make bench` | `signoff run signoff/snoop_filter.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same for mutants and coverage |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make synth` ... `make final` | ORFS stages into `build/flow/`, a database after each; `make eco` is the timing ECO on the routed database, between `route` and `final` |
| `make own-checks` | the project's own scripts on their test cases |
| `make scan-shift`, `make xcheck`, `make cell-checks` | scan shift, four-state check and approved-cell check on the built netlists |
| `make signoff` | the whole build, every own script and `signoff run` with every check (from the global route at 14 threads: routing 2 h 47 min and the sign-off run 42 min in signoff-1, and the ECO stage, whose route was not yet timed) |
| `make handoff` | the hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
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
