# Quoll-SF snoop filter

`snoop_filter` is the home-slice snoop filter of a 56-core server processor. It
tracks which of the 56 agents may hold each line of its slice in 8,192 entries
(four banks of 256 sets by 8 ways), answers every request from the mesh stop
with one response and at most one snoop, and falls back to a coarse region
vector when a sharer vector is found uncorrectable. It is implemented flat on
ASAP7 with the yield-approved cell list at 900 MHz, with 20 SRAM macros. The
design is described in the specification (`doc/spec.rst`) and its ports and
registers in the interface (`doc/interface.rst`).

The block is not signed off. Its last full sign-off run (signoff-2, from a
clean clone of commit 20e6f66) met setup, hold, slew, load, the port buffers
and the drop at every corner and in both modes, but failed on routing, DRC
and GDS checks, because the ECO stage wrote its database after an
extraction that drops the router's patch wires, and on 14 clock pins over
the 60 ps limit at TT. Each failing item stands in `signoff/pending`. The
ECO stage is fixed (commit 7b5641d) and must run again, with the final stage
and sign-off.

![Routed block by unit](runs/signoff-2-units.png)

The picture shows the routed block of run signoff-2, with its standard cells
coloured by unit: the four bank columns of macros along the south edge, each
bank's logic in its channel and spreading north to the response and snoop
queues under the north pin edge, and the registers beside the west pin edge.
It is drawn by `flow/unit_picture.py` (`make unit-picture`).

## Targets and results

The following table gives each target of the specification against its
measured figure and the run that measured it. The runs and their commits are
listed in `runs/runs.rst`. The figures on the routed design come from run
signoff-2, a `make signoff` from a clean clone of commit 20e6f66, on the
rebuild with every closure fix and the ECO stage. The verdict is SIGNOFF
FAIL, and the block is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (SS, 5% OCV, ideal clocks) | slack >= -55 ps at placement | +13.1 ps, TNS 0 | place-5 |
| Global route (SS, TT, FF, estimated parasitics) | slack >= 0, repaired to margins of 40 ps setup and 10 ps hold | setup +41.4 ps, hold +10.0 ps, no overflow, 6,311 hold buffers | grt-4 |
| Setup, extracted parasitics (func; SS, TT, FF) | slack >= 0 | +3.8 ps, +208.3 ps, +296.1 ps | signoff-2 |
| Hold, extracted parasitics (both modes; SS, TT, FF) | slack >= 0 | +6.1 ps, +7.7 ps, +3.3 ps | signoff-2 |
| Slew (Liberty, 320 ps) and load | no pin over | none over (worst 279.6 ps at SS) | signoff-2 |
| Clock-pin slew at TT | <= 60 ps | 64.5 ps, 14 of 17,916 pins over | signoff-2 |
| Port skew, core_clk | <= 55.6 ps | 49.2 ps (SS) | signoff-2 |
| Output ports with a buffer of their own | every port | every port | signoff-2 |
| Throughput, workload | >= 1.0 request per cycle | 1.0 | signoff-2, `test=workload` |
| Throughput, random addresses | (figure only) | 0.996 | signoff-2, `test=random +seed=1` |
| Request to snoop | <= 7 cycles | 6 | signoff-2, `test=latency` |
| Same-set read to write-back | <= 6 cycles | 4 | signoff-2, every run (`rmw_cycles`) |
| SLVT share | <= 28% of standard cells | 7.92% on the final database | signoff-2 (own script) |
| Approved cells only | no other cell | PASS on every netlist and database, the ECO's included | signoff-2 (own script) |
| Cells (lock ceiling; planned 50,000) | <= 100,000 | 70,081 synthesized, 87,773 placed after the ECO | signoff-2, eco-3 |
| Die area | <= 98,453 um2 | 98,452 um2 (443.16 x 222.16 um) | signoff-2 |
| Mutants (default draw) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff-2 |
| Line and branch coverage | 90% | 98.8%, 98.2% | signoff-2 |
| Equivalence, final against synthesized netlist | every point | 17,916 of 17,916 registers, 249 of 249 outputs | signoff-2 |
| Gate-level simulation, synthesized and final netlists | every run from four starts | 24 of 24 items (12 runs each) | signoff-2 |
| Scan shift, four-state check after reset | own scripts | PASS on the final netlist, RTL and synthesized netlist | signoff-2 (own scripts) |
| Static IR drop | <= 3% per rail | VDD 1.77%, VSS 1.46% | signoff-2 |
| Power, workload at TT | (figure only) | 132.7 mW (112.8 mW in the macros, an estimate) | signoff-2 |
| Routing | no marker, no open or short | route stage and ECO 0 markers; signoff's check 41,462 on dropped patch wires, no open, no short | route-2, eco-3, signoff-2 |
| DRC deck, LVS | clean | FAIL: 41,731 markers (V1 end-cap and corner spacing) on dropped patch wires, 24 database shapes missing from the GDS; LVS traced, no deck, no short or open | signoff-2 |

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the
  protocol models' findings (`model/`, `make model`).
- RTL of every unit at full size, the reference model and the self-checking
  bench. `signoff run --only lock,design,bench` and `--only mutants,coverage`
  pass (bench-3: 50 of 50 mutants, 98.8% lines, 98.2% branches).
- Cell list and cell check, constraints for both modes, the designed
  floorplan, the planned clock tree, detailed routing, the GDS and two full
  sign-off runs (signoff-1 on commit 9fc5b96, signoff-2 on commit 20e6f66).
- RTL freeze at commit c1c8d75, with one change since for review finding D1
  (commit 43c1727): the AXI slave takes the synchronized core reset and drops
  its readys at the next csr_clk edge, and the core logic takes the reset two
  core cycles later, so no transfer is accepted while the core logic is in
  reset. The minimum `core_rst_n` length is now 5 core cycles. The resets run
  starts a core reset in each of 26 core cycles around a write and a read.
  In signoff-2 the final netlist was proved equal to the synthesized one, and
  gate-level simulation of both passed every run.
- Cause fixes of the seven failing classes of signoff-1, each in
  `doc/design_review.rst` (closure table), rebuilt from synthesis and judged
  by signoff-2. Hold, setup, slew, the port buffers and the drop pass
  there, and no M4 spacing marker is left at the macro seams:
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
  - M8 straps at 5.4 um (VDD 1.77%, VSS 1.46% in signoff-2);
  - an ECO stage on the routed database (`make eco`), which repairs on
    extracted parasitics and routes the block again (eco-3: 87 hold buffers,
    setup +3.8 ps and hold +3.3 ps after its route, 77 min at 14 threads).
- CI in two lanes at pinned thread counts (ci-7: 19.0 min, ci-8: 12.6 min).
- Hand-off views with a late and an early Liberty model per corner, each
  corner written in a session of its own, and checked against the flat
  routed block of signoff-1 at 5 ps on 44 port arcs for setup and hold: the
  largest difference is 3.8 ps at SS, 2.3 ps at TT and 2.2 ps at FF (views-2).
  The first models missed by up to 291 ps (views-1), because
  `write_timing_model` leaves out the derates and keeps one clock-to-output
  arc per output; the writer now folds the derates into the delays and fills
  the output tables from the block's own shortest and longest paths.

Open (each failing item of signoff-2 stands in `signoff/pending` with its
figure and cause):
- Routing, DRC and the GDS check. The ECO stage wrote its database after its
  second extraction, and `extract_parasitics` drops the router's patch
  wires, so signoff's routing check found 41,462 markers (minimum area and
  corner spacing) and the DRC deck 41,731 (V1 end cap and corner spacing),
  where the router had left none. The stage now writes its database before
  that extraction (commit 7b5641d). The ECO (77 min), the final stage and
  `make signoff` (about 25 min) must run again. The 24 database shapes
  missing from the GDS lie where wires end in 3 nm stubs of zero extension;
  whether they go with the same cause is not yet shown.
- Clock-pin slew at TT: 14 of 17,916 clock pins are over 60 ps, the worst
  64.5 ps at `u_bank_0.snp_payload[54]`. All hang on two leaf nets of bank
  0's gated `u_meta_clk` branch, each from one BUFx8 over about 45 by 20 um
  (24 and 15 loads), whose wires slow the edge from 38 ps at the driver.
  Those leaves must be split or their sinks clustered tighter.
- The hand-off views of signoff-2's database were not all built. The writer's
  own check stops the FF late model: with the derates folded into the delays
  the worst setup slack reads 434.8 ps, against 434.2 ps with them read as
  derates, over its 0.5 ps bound. The views of the next database must be
  built and checked against the flat block again, and the integration notes'
  figures still come from signoff-1.
- The detailed router cannot route only the changed nets of a routed block,
  so the ECO routes the whole block again and its repair margins (5 ps) are
  partly spent by the new route: the FF hold went from +5.0 ps after repair
  to +3.3 ps after the route (eco-3).
- CI took 12.6 min on a clean clone of commit 7b5641d on this machine
  (ci-8, idle but for a two-thread timing script), within its 20-minute aim,
  against 19.0 min for ci-7 on the earlier machine. The critical lane is the
  flow through placement (554 s) followed by the placed-design check
  (197 s).
- The hold work left after the stitch change is skew between gated branches
  of the clock tree: the worst hold before repair after the tree was
  -125 ps in grt-4, and 5,614 hold buffers went on functional flops there.
- The `csr_clk` chain stops in steps of about 24 ps, so it came out 70.7 ps
  short of the estimated core mean at SS against the 60 ps planned (grt-4).
- `flow/post_cts.tcl` repeats its delay-padding loop for the SRAM taps and
  the reset leaves.
- Scan flops may be sized to RVT by repair, which the specification allows,
  never to SLVT.
- One mutant of the draw with `--seed 2` survives (`sf_csr.v`, write
  registers reloaded at every edge). It shows only with a `csr_rst_n` pulse of
  one `csr_clk` edge, below the specification's minimum (design review D3).
- What signoff-2 left out or estimated: the DRC deck ran on 207 of the
  die's 1,035 windows, drawn by signoff (`--seed` draws others); ASAP7 has no
  LVS deck, so LVS traced metal to the cells' pins; 337 of 58,053 compare
  points of the RTL check rest on 20,000 random cycles; the macros' power is
  the locked figure and their timing a single typical view.

## Sign-off

`signoff run signoff/snoop_filter.toml` is the sign-off, and only SIGNOFF PASS
signs the block off. Items that still fail stand in `signoff/pending`, one
row each with its figure, cause and run. `runs/signoff.csv` holds the main
figures of run signoff-2, written by `signoff run --record`. The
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
| `make signoff` | the whole build, every own script and `signoff run` with every check (synthesis to global route 64 min at 12 threads, routing 65 min and the ECO 77 min at 14 threads, the final stage about 15 min, and the sign-off run with the own scripts 25 min at 12 jobs, in grt-4, route-2, eco-3 and signoff-2) |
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
