# Quoll-SF snoop filter

`snoop_filter` is the home-slice snoop filter of a 56-core server processor. It
tracks which of the 56 agents may hold each line of its slice in 8,192 entries
(four banks of 256 sets by 8 ways), answers every request from the mesh stop
with one response and at most one snoop, and falls back to a coarse region
vector when a sharer vector is found uncorrectable. It is implemented flat on
ASAP7 with the yield-approved cell list at 900 MHz, with 20 SRAM macros. The
design is described in the specification (`doc/spec.rst`) and its ports and
registers in the interface (`doc/interface.rst`).

![Routed block](runs/signoff-1.png)

The picture shows the routed block of run signoff-1: the four bank columns of
macros along the south edge, the rows between and above them covered by
cells and fill, and the M8 and M9 supply straps.

## Targets and results

The following table gives each target of the specification against its
measured figure and the run that measured it. The runs and their commits are
listed in `runs/runs.rst`. The figures on the routed design come from run
signoff-1, the first full `signoff run`, on commit 9fc5b96. The block is not
signed off: the verdict is SIGNOFF FAIL, and with every failing item listed
in `signoff/pending` it is SIGNOFF OPEN.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (SS, 5% OCV, ideal clocks) | slack >= -55 ps at placement | +27.3 ps, TNS 0 | place-3 |
| Clocks after the tree and global route (SS and FF, estimated parasitics) | slack >= 0 | setup +0.3 ps, hold +10.0 ps | route-1 |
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
| Static IR drop | <= 3% per rail | VDD 2.36%, VSS 3.22% | signoff-1 |
| Power, workload at TT | (figure only) | 132.7 mW | signoff-1 |
| Routing | no marker, no open or short | 12 M4 spacing markers, no open, no short | signoff-1 |
| DRC deck, LVS | clean | PASS (DRC on 207 of 1,035 windows; LVS traced, no deck) | signoff-1 |

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the
  protocol models' findings (`model/`, `make model`).
- RTL of every unit at full size, the reference model and the self-checking
  bench. `signoff run --only lock,design,bench` and `--only mutants,coverage`
  pass.
- Cell list and cell check, constraints for both modes, and the flow through
  placement on the designed floorplan, with scan flops swapped and sixteen
  chains stitched, each ending within 53 um of the west edge.
- The planned clock tree: SRAM clock pins hung 80 ps ahead of their bank's
  flops, LVT clock cells, and the csr_clk tree matched to the core tree
  (cts-3). A clean checkout was built through global routing with setup and
  hold met on estimated parasitics and no overflow (route-1). Global routing
  is a stage of its own, so detailed routing starts again from its database.
- The own scan shift simulation and four-state check, each shown failing on
  a broken case (own-2).
- Detailed routing, the GDS and the first full sign-off (signoff-1): a
  clean checkout's build routed to 12 markers, streamed to GDS, and judged by
  `signoff run` with every check in both modes at three corners. 23 checks
  pass, among them drc, lvs, equiv, rtl, gatesim on the final netlist,
  crossings, power and the goals. The own scripts pass on the routed design,
  and the hand-off views (`make handoff`) were built from it.
- RTL freeze. The RTL is frozen as it stands at commit c1c8d75, unchanged
  since, because no run, review row or failing test has called for a change
  (gate-level simulation of the synthesized netlist, the four-state check, the
  scan shift and the clock-tree and routing runs). From here an RTL change
  needs a reason from a report, a review or a failing test. The outline that
  the 53% starting utilization gives, a die of 443.16 by 222.16 um
  (98,452 um2, derived in the specification's Floorplan section), is a goal
  on `die_area_um2` (at most 98,453 um2) in the locked limits. CI runs coverage.

Open (each failing item stands in `signoff/pending` with its figure and cause):
- Timing on extracted parasitics: setup -24.1 ps on 60 endpoints into
  v_sharers in banks 3 and 2, and hold -10 to -19 ps on 27 to 44
  endpoints, most of them scan links into gated branches. The flow repaired
  on estimated parasitics with a 10 ps hold margin, at SS and FF only.
  These misses are to be repaired by an ECO stage on the routed database,
  which does not exist yet.
- 245 pins over the 320 ps slew limit at SS (15 at FF), one clock pin at
  68.5 ps against 60 ps at TT (the core reset synchronizer's first flop, on
  an upper tree net), and 13 scan_out ports with no port buffer.
- Static drop on VSS is 3.22% against 3%, at bank 1's south macro.
- 12 M4 spacing markers, one at each macro stacked on another, at the upper
  macro's lowest pin. Detailed routing stops after iteration 6
  (`flow/route.mk`). Iterations 3 to 6 took the markers from 76 to 12.
- Detailed routing takes 2 h 47 min at 14 threads and 36.6 GB, most of it in
  the first three iterations, which reroute the whole block.
- Hold repair added 11,480 buffers, most of them on scan links between
  flops of different gated branches, so the block holds 95,203 instances
  against about 80,000 expected.
- CI takes about 45 minutes against its 20-minute aim (run ci-2), with
  placement about half of it.
- Scan flops may be sized to RVT by repair (158 in place-3), which the
  specification now allows, never to SLVT.
- One mutant of the draw with `--seed 2` survives (`sf_csr.v`, write
  registers reloaded at every edge). It shows only with a `csr_rst_n` pulse of
  one `csr_clk` edge, below the specification's minimum (design review D3).
- What signoff-1 left out or estimated: the DRC deck ran on 207 of the
  die's 1,035 windows, drawn by signoff (`--seed` draws others); ASAP7 has no
  LVS deck, so LVS traced metal to the cells' pins; 304 of 58,047 compare
  points of the RTL check rest on 20,000 random cycles; the macros' power is
  the locked figure and their timing a single typical view.
- Known weaknesses are listed in the design review table
  (`doc/design_review.rst`), among them D1: the AXI slave can still accept a
  transfer in the first csr_clk cycle of a core reset, and answers it with
  SLVERR.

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
is a goal on the bench's `rmw_cycles` figure in `signoff/snoop_filter.toml`.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test command: bench, mutants, coverage, own checks, the flow through placement with the placed-design check, the scan shift and `signoff run --early` |
| `make bench` | `signoff run signoff/snoop_filter.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same for mutants and coverage |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make synth` ... `make final` | ORFS stages into `build/flow/`, a database after each |
| `make own-checks` | the project's own scripts on their test cases |
| `make scan-shift`, `make xcheck`, `make cell-checks` | scan shift, four-state check and approved-cell check on the built netlists |
| `make signoff` | the whole build, every own script and `signoff run` with every check (about 3 h 30 min from the global route at 14 threads: routing 2 h 47 min, the sign-off run 42 min) |
| `make handoff` | the hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |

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
