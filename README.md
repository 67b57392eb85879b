# Aitutaki-DMR (`dmr`)

`dmr` is the temporal direct-mode refinement unit of a B-frame encoder core, hardened as an
arrayable ASAP7 macro at 1.06 GHz and placed eight times, in two abutted rows of four. For
each 8x8 luma block it scales the collocated vector into list-0 and list-1 vectors (H.264 or
AVS2 rules), tries 25 quarter-pel deltas, scores each bi-predicted candidate by SATD against
the source block, and returns the direct-mode cost, the best delta, both refined vectors and
the best cost. Six SRAM macros hold the collocated vectors and the reference windows.

<img src="runs/route.png" alt="routed dmr" width="240">

The picture is the final layout of the closure run: the SRAMs in blue on the west and east
edges, the keep-out for the process monitor in red at the northeast corner, and the pins in
yellow (the bus pins at mid-height on both long edges, the result, clock, reset and scan pins
on the south edge). `make picture` draws it from the layout that is handed off.

**The closure run's layout is signed off: `SIGNOFF PASS`.** Sign-off is the machine's
`signoff` command, which this project needs and does not contain, and only its `SIGNOFF PASS`
is signed off. The closure run (run record *Closure run*: RTL of 8b217d9, flow of ac33752,
ECO stage of 081ec83 run twice, as `make -f flow.mk eco` now does) passed all 28 checks that
apply, and every own check passes. Hold at FF passes by only 0.06 ps. The run was made stage
by stage in the build folder, not as one `make signoff` from a clean checkout, so release 1.0
has not been made: it waits for that run.

## Targets and results

The figures come from the closure run's whole `signoff run --record` and own checks on the
result of the second ECO round (the commit after 081ec83 that records them).

| target | limit | measured | run |
|---|---|---|---|
| block cadence (bench_block_cycles) | at most 400 cycles | 400 | closure run, sign-off |
| direct cost latency (bench_direct_cycles) | at most 64, fixed | 64 | closure run, sign-off |
| best result latency (bench_result_cycles) | at most 464 | 449 | closure run, sign-off |
| pass-through (bench_pass_cycles) | exactly 1 | 1 | closure run, sign-off |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | pass (4 mutant survivors argued in *Mutants and their survivors*) | closure run, sign-off |
| cells | locked limit 250,000 | 125,976 after synthesis, 132,355 placed | closure run, sign-off |
| die area | at most 49,386 um2 | 49,386 um2 (157.14 x 314.28 um) | closure run, sign-off |
| starting utilization | 54% | 53.7% | closure run, check-floorplan |
| setup at SS, FF, TT, both modes | 0 | +10.7 ps at func/SS | closure run, sign-off |
| hold | 0 | +0.06 ps at FF, +5.7 ps at TT, +14.0 ps at SS | closure run, sign-off |
| slew and load | 320 ps, library load limits | pass at SS, TT and FF | closure run, sign-off |
| clock slew at TT | 60 ps | 32.5 ps | closure run, sign-off |
| clock insertion at SS | at most 350 ps | 317.5 ps (FF 219.2 ps) | closure run, check-clock |
| clock skew at SS | at most 80 ps | 66.1 ps (FF 47.6 ps) | closure run, check-clock |
| SLVT share | at most 35% | 7.9% of cells | closure run, check-vt |
| static IR drop | 3% per rail | 0.60% (4.2 mV) on VSS | closure run, sign-off |
| routing, DRC, LVS | clean | clean (DRC as signoff samples it) | closure run, sign-off |
| west/east pins (exit criterion 2) | match | 176 pairs matched | closure run, check-pins |
| abutted pair (exit criterion 3) | meet | setup +385.2 ps at SS, hold +113.4 ps at FF | closure run, check-pair |
| views against the macro | within 10 ps | within 0.3 ps at SS, TT and FF, 870 arcs each | closure run, check-views |
| power at 943 ps | none | 96.5 mW on the workload run at TT | closure run, sign-off |

The run table is `runs/index.rst`, with a record for each decisive run. `runs/signoff.csv` is
generated: `signoff run --record` (`make signoff-run`) writes it with the main figures of a
whole run. There is one level, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the SRAM and clock-gate simulation models, the four-state and scan testbenches |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, the flow's SDC and the SDC of the timing views |
| `flow/` | ORFS settings and Tcl hooks: floorplan, macros, pins, power grid, scan, clock gates and tree, ECO |
| `scripts/` | own checks for the targets that `signoff` does not measure, the views and the picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts with its ASAP7
platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout's Python
module and Python 3 with pytest. `.ci/run` installs what the machine lacks.

## Use

The test command is

    make test

which runs the model's self-checks (pytest) and all twelve bench runs in Verilator.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the whole flow from the RTL to GDS, the ECO stage, the hand-off views, `signoff run` with `--record`, and every own check; it fails if any of them fails |
| `make -f flow.mk synth floorplan place cts grt route final eco` | the flow, one database a stage under `build/flow/`; `eco` writes the variant `eco` that is handed off |
| `make views` | hand-off views of the final layout under `build/views/`: GDS, LEF abstract, netlist, the SDC of each mode, SPEF, and Liberty at SS, TT and FF |
| `make own-checks` | the own checks on the final layout: pins, clock, Vt, four-state, scan, pair, views and floorplan |
| `make picture` | the layout picture above |
| `make signoff-ci` | `signoff run` of lock, design, bench, mutants and coverage |
| `make ci-place` | the CI variant of the flow, through legalised global placement |
| `make ci-check-place`, `make ci-check-floorplan` | the placement and floorplan checks on the CI placement |
| `make early` | `signoff run --early` on the CI placement |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a link to a folder outside the checkout on the development machine, and a plain
folder elsewhere. The chip team's notes are in doc/integration.rst.

## RTL freeze

RTL freeze was declared at commit fbfa306. One change followed it, with its reason from the
first full pass: the lane-wide select registers were copied per column (row V1 of the design
review, commit 8b217d9). The frozen floorplan is in doc/spec.rst (RTL freeze).
