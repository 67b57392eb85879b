# Aitutaki-DMR (`dmr`)

`dmr` is the temporal direct-mode refinement unit of a B-frame encoder core, hardened as an
arrayable ASAP7 macro at 1.06 GHz and placed eight times, in two abutted rows of four. For
each 8x8 luma block it scales the collocated vector into list-0 and list-1 vectors (H.264 or
AVS2 rules), tries 25 quarter-pel deltas, scores each bi-predicted candidate by SATD against
the source block, and returns the direct-mode cost, the best delta, both refined vectors and
the best cost. Six SRAM macros hold the collocated vectors and the reference windows.

![placed dmr](runs/place.png)

The picture is the placed design of commit 2d44944 (SRAM columns on the west and east edges,
the keep-out at the northeast corner).

**The design is not signed off.** The RTL passes its bench, coverage and mutant checks, the
design places on its floorplan within 5% of the period at SS, its clock tree stage completes with setup and hold met on
estimated wires and global routing has no overflow, but insertion and skew are over their limits, detailed routing has not finished yet
and no whole `signoff` run exists. Open items are listed in `signoff/pending`.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| block cadence (bench_block_cycles) | at most 400 cycles | 400 | bench workload, e320ec7 |
| direct cost latency (bench_direct_cycles) | at most 64, fixed | 64 | bench workload, e320ec7 |
| best result latency (bench_result_cycles) | at most 464 | 449 | bench workload, e320ec7 |
| pass-through (bench_pass_cycles) | exactly 1 | 1 | bench workload, e320ec7 |
| bench, coverage, mutants | pass | pass (survivors in runs/02_mutants.rst) | signoff --only, e320ec7 |
| cells | about 50,000 (estimate) | 124,529 after synthesis | runs/03_placement.rst, fbfa306 |
| starting utilization | 54% | 53.4% | runs/03_placement.rst, fbfa306 |
| setup at SS, placed | within 5% of 943 ps (-47.15 ps) | -12.3 ps | runs/03_placement.rst, fbfa306 |
| setup / hold after the clock tree, estimated wires | 0 | -0.02 ps at SS / +4.2 ps at FF | runs/04_clock_tree.rst, 01c9552 with efe8f5e's flow |
| clock insertion at SS | at most 350 ps | 499.5 ps (check-clock, no SPEF) | runs/04_clock_tree.rst, same run |
| clock skew at SS | at most 80 ps | 92.3 ps (check-clock, no SPEF) | runs/04_clock_tree.rst, same run |
| SLVT share | at most 35% | 4.0% placed | runs/03_placement.rst, 2d44944 |
| static IR drop | 3% per rail | not run | |
| setup and hold after routing, IR drop, DRC, LVS | sign-off | not run | |
| west/east pins (exit criterion 2) | match | not run on the final layout | |
| abutted pair (exit criterion 3) | meet | not run (needs the views) | |

The run table is `runs/index.rst`. There is one level, so flat timing across a hierarchy
does not apply.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the SRAM and clock-gate simulation models, the four-state and scan testbenches |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | ORFS settings and Tcl hooks: floorplan, macros, pins, power grid, scan, clock tree |
| `scripts/` | own checks for the targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts with its ASAP7
platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD and Python 3 with
pytest. `.ci/run` installs what the machine lacks.

## Use

The test command is

    make test

which runs the model's self-checks (pytest) and all twelve bench runs in Verilator.

Other targets:

| target | what it does |
|---|---|
| `make signoff-ci` | `signoff run` of lock, design, bench, mutants and coverage |
| `make -f flow.mk synth floorplan place cts route final` | the flow, one database a stage under `build/flow/` |
| `make ci-place` | the CI variant of the flow through placement, with its checks |
| `make early` | `signoff run --early` on the CI placement |
| `make checks` | the own checks on the final layout (pins, clock, Vt, four-state, scan, pair, views) |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a link to a folder outside the checkout on the development machine, and a plain
folder elsewhere.

## RTL freeze

RTL freeze is not declared yet, because the first full pass through routing has not run.
The last RTL changes (01c9552, 7d8a71b, fbfa306) answered the placed timing reports.
Coverage already runs in CI.
