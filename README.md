# Quoll-SF snoop filter

`snoop_filter` is the home-slice snoop filter of a 56-core server processor. It
tracks which of the 56 agents may hold each line of its slice in 8,192 entries
(four banks of 256 sets by 8 ways), answers every request from the mesh stop
with one response and at most one snoop, and falls back to a coarse region
vector when a sharer vector is found uncorrectable. It is implemented flat on
ASAP7 with the yield-approved cell list at 900 MHz, with 20 SRAM macros. The
design is described in the specification (`doc/spec.rst`) and its ports and
registers in the interface (`doc/interface.rst`).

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
- CI in two lanes at pinned thread counts, within its 20-minute aim (ci-8:
  12.6 min on a clean clone of 7b5641d, the machine otherwise idle; ci-9:
  11.6 min on a clean clone of 44b1b5f, beside three views sessions;
  ci-10: 12.1 min on a clean clone of 40270a6).
- Hand-off views with a late and an early Liberty model per corner, each
  corner written in a session of its own, with the derates folded into each
  arc of the timing graph, output tables filled at loads outside the block
  and output pins without capacitance. On signoff-3's database every one of
  the 44 checked port arcs is within 0.1 ps of the flat routed block at SS,
  TT and FF (views-3, `doc/integration.rst`).

Open and listed weaknesses (`signoff/pending` is empty):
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

`signoff run signoff/snoop_filter.toml` is the sign-off, and only SIGNOFF PASS
signs the block off. Items that still fail stand in `signoff/pending`, one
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
| `make test` | The CI test command: bench, mutants, coverage and own checks beside the flow through placement, then the placed-design check, the scan shift and `signoff run --early` side by side |
| `make bench` | `signoff run signoff/snoop_filter.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same for mutants and coverage |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make synth` ... `make final` | ORFS stages into `build/flow/`, a database after each; `make eco` is the timing ECO on the routed database and `make eco-vt` its swap stage, between `route` and `final` |
| `make own-checks` | the project's own scripts on their test cases |
| `make scan-shift`, `make xcheck`, `make cell-checks` | scan shift, four-state check and approved-cell check on the built netlists |
| `make signoff` | the whole build, every own script and `signoff run` with every check (synthesis to global route 64 min at 12 threads, routing 65 min and the ECO 82 min at 14 threads, the swap stage 4 min, the final stage 7 min, and the sign-off run with the own scripts 26 min at 12 jobs, in grt-4, route-2, eco-4 and signoff-3) |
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
