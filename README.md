# Quoll-SF snoop filter

`snoop_filter` is the home-slice snoop filter of a 56-core server processor. It
tracks which of the 56 agents may hold each line of its slice in 8,192 entries
(four banks of 256 sets by 8 ways), answers every request from the mesh stop
with one response and at most one snoop, and falls back to a coarse region
vector when a sharer vector is found uncorrectable. It is implemented flat on
ASAP7 with the yield-approved cell list at 900 MHz, with 20 SRAM macros. The
design is described in the specification (`doc/spec.rst`) and its ports and
registers in the interface (`doc/interface.rst`).

![Placed block](runs/place-2.png)

The picture shows run place-2 (place-3 is the same placement): the four bank columns of macros along the south
edge with their channels of logic, and the ingress and egress queues in the
north strip.

## Targets and results

The following table gives each target of the specification against its
measured figure and the run that measured it. The runs and their commits are
listed in `runs/runs.rst`; the placement figures are those of place-3 (flow of
commit cacc7e3, RTL of c1c8d75), and the bench figures of bench-1 (c1c8d75) and bench-2 (0b50d18).
The block is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at placement (SS, 5% OCV, ideal clocks) | slack >= -55 ps at placement | +27.3 ps, TNS 0 | place-3 |
| Core and CSR clocks after the tree (placement parasitics) | slack >= 0 | setup +1.3 ps, hold -295 ps | cts-2 |
| Throughput, workload | >= 1.0 request per cycle | 1.0 | bench-1, `test=workload` |
| Throughput, random addresses | (figure only) | 0.996 | bench-2, `test=random +seed=1` |
| Request to snoop | <= 7 cycles | 6 | bench-1, `test=latency` |
| Same-set read to write-back | <= 6 cycles | 4 | bench-1, every run (`rmw_cycles`) |
| SLVT share | <= 28% of standard cells | 13.72% synthesized, 10.19% placed | synth-2, place-2 |
| Approved cells only | no other cell | PASS on the synthesized and placed netlists | synth-2, place-2 |
| Cells (lock ceiling; planned 50,000) | <= 100,000 | 69,900 synthesized (17,914 flops), 76,441 placed | synth-2, place-3 |
| Utilization at start | 53% | 52.7% (outline 443 x 222 um) | place-3 |
| Mutants (default draw) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | mutants-2 |
| Line and branch coverage | 90% | 98.8%, 98.2% | mutants-2 |
| Static IR drop | <= 3% per rail | not yet measured | |
| DRC, LVS, routing | clean | not yet run | |

## Status

Closed:
- Specification, interface and design review table (`doc/`), with the
  protocol models' findings (`model/`, `make model`).
- RTL of every unit at full size, the reference model and the self-checking
  bench. `signoff run --only lock,design,bench` and `--only mutants,coverage`
  pass.
- Cell list and cell check, constraints for both modes, and the flow through
  placement on the designed floorplan, with scan flops swapped and sixteen
  chains stitched.

Open:
- Clock trees, routing, GDS and the full sign-off (`make signoff`) have not
  completed. The first clock-tree run (cts-1) stopped in hold repair, because
  the csr_clk tree arrived about 450 ps before the core tree. The second
  (cts-2) balanced csr_clk with a buffer chain and met setup (+1.3 ps), but
  hold stays at -295 ps: the stock tree leaves the gated branches and the
  SRAM clock pins unbalanced. Routing has not started. No item that `signoff`
  judges after placement has been run, so none is listed in `signoff/pending`
  yet.
- Scan chains 0 and 1 end about 200 um from their `scan_out` pins
  (run check-placed-1).
- CI takes about an hour, most of it timing-driven global placement (about
  32 minutes), against its 20-minute aim.
- RTL freeze is not declared.
- One mutant of the draw with `--seed 2` survives (`sf_csr.v`, a capture
  enable stuck at 1, run mutants-3); no proof of its equivalence was run.
- Known weaknesses are listed in the design review table
  (`doc/design_review.rst`), among them D1: the AXI slave can still accept a
  transfer in the first csr_clk cycle of a core reset, and answers it with
  SLVERR.

## Use

| Command | What it does |
|---|---|
| `make test` | The CI test command: bench, mutants, own checks, the flow through placement, the placed-design check and `signoff run --early` |
| `make bench` | `signoff run signoff/snoop_filter.toml --only lock,design,bench` |
| `make mutants`, `make coverage` | the same for mutants and coverage |
| `make model` | the two Murphi models with rumur (outside CI) |
| `make synth`, `make floorplan`, `make place` | ORFS stages into `build/flow/`, a database after each |
| `make own-checks` | the project's own scripts on their test cases |
| `make signoff` | the whole build and `signoff run` with every check |

`build/` may be a link to a folder outside the checkout. A stage is rebuilt
by make when its inputs change.

## Tools

The project needs the machine's `signoff` command (the sign-off, version
1.6d), OpenROAD-flow-scripts with the asap7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3 and, for `make model` only, Debian's `rumur`. No other package is
installed by the project.
