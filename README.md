# Aitutaki-DMR (`dmr`)

`dmr` is the temporal direct-mode refinement unit of a B-frame encoder core, hardened as an
arrayable ASAP7 macro at 1.06 GHz and placed eight times, in two abutted rows of four. For
each 8x8 luma block it scales the collocated vector into list-0 and list-1 vectors (H.264 or
AVS2 rules), tries 25 quarter-pel deltas, scores each bi-predicted candidate by SATD against
the source block, and returns the direct-mode cost, the best delta, both refined vectors and
the best cost. Six SRAM macros hold the collocated vectors and the reference windows.

<img src="runs/route.png" alt="routed dmr" width="240">

The picture is the final layout of the release run: the SRAMs in blue on the west and east
edges, the keep-out for the process monitor in red at the northeast corner, and the pins in
yellow (the bus pins at mid-height on both long edges, the result, clock, reset and scan pins
on the south edge). `make picture` draws it from the layout that is handed off.

**Not signed off at the targets: the release run's sign-off is `SIGNOFF PASS`, but its clock
skew misses by 2 ps.** Sign-off is the machine's `signoff` command, which this project needs
and does not contain, and only its `SIGNOFF PASS` is signed off. The release run (run record
*Release run*) is one `make signoff` of commit f646920 from a clean checkout with an empty
build folder. Its `signoff run --record` passed all 28 checks that apply, and every own check
passed except check-clock: skew at SS is 82.0 ps against the requirements' 80 ps, from one
register alone on a split clock gate. `make signoff` therefore failed, and release 1.0 has not
been made. The ECO stage now starts with a clock step that slows the branches that arrive
earliest. Run as a third ECO round on the release run's layout, in a build folder of its own,
it made two swaps and left a skew of 77.1 ps, and that result passed the whole sign-off and
every own check (run record *Release run*, section Third round with the clock step). That
result was not made by one `make signoff` from a clean checkout, so it is not released
either; such a run with the clock step has not yet been made.

## Targets and results

The figures come from the release run (commit f646920): its `signoff run --record` and its own
checks on the result of the second ECO round.

| target | limit | measured | run |
|---|---|---|---|
| block cadence (bench_block_cycles) | at most 400 cycles | 400 | release run, sign-off |
| direct cost latency (bench_direct_cycles) | at most 64, fixed | 64 | release run, sign-off |
| best result latency (bench_result_cycles) | at most 464 | 449 | release run, sign-off |
| pass-through (bench_pass_cycles) | exactly 1 | 1 | release run, sign-off |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | pass (4 mutant survivors argued in *Mutants and their survivors*) | release run, sign-off |
| cells | locked limit 250,000 | 125,976 after synthesis, 132,019 placed | release run, sign-off |
| die area | at most 49,386 um2 | 49,386 um2 (157.14 x 314.28 um) | release run, sign-off |
| starting utilization | 54% | 53.7% | release run, check-floorplan |
| setup at SS, FF, TT, both modes | 0 | +12.5 ps at func/SS | release run, sign-off |
| hold | 0 | +0.3 ps at FF, +7.6 ps at TT, +19.3 ps at SS | release run, sign-off |
| slew and load | 320 ps, library load limits | pass at SS, TT and FF (worst 319.5 ps at FF) | release run, sign-off |
| clock slew at TT | 60 ps | 30.4 ps | release run, sign-off |
| clock insertion at SS | at most 350 ps | 318.0 ps (FF 217.9 ps) | release run, check-clock |
| clock skew at SS | at most 80 ps | **82.0 ps: missed** (FF 56.0 ps) | release run, check-clock |
| SLVT share | at most 35% | 7.9% of cells | release run, check-vt |
| static IR drop | 3% per rail | 0.55% (3.8 mV) on VDD and VSS | release run, sign-off |
| routing, DRC, LVS | clean | clean (DRC as signoff samples it) | release run, sign-off |
| west/east pins (exit criterion 2) | match | 176 pairs matched | release run, check-pins |
| abutted pair (exit criterion 3) | meet | setup +381.7 ps at SS, hold +106.0 ps at FF | release run, check-pair |
| views against the macro | within 10 ps | within 0.3 ps at SS, TT and FF, 870 figures each | release run, check-views |
| power at 943 ps | none | 96.5 mW on the workload run at TT | release run, sign-off |

The closure run before it (run record *Closure run*, built stage by stage) had passed every
check, with skew 66.1 ps. The run table is `runs/index.rst`, with a record for each decisive
run. `runs/signoff.csv` is generated: `signoff run --record` (`make signoff-run`) writes it
with the main figures of a whole run, here the release run's. There is one level, so flat
timing across a hierarchy does not apply.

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
| `make signoff` | the whole flow from the RTL to GDS, the ECO stage, the hand-off views, `signoff run` with `--record` (beside the views and own checks, its log in `build/signoff-run.log`), and every own check; it fails if any of them fails |
| `make -f flow.mk synth floorplan place cts grt route final`, then `make -f flow.mk eco` | the flow, one database a stage under `build/flow/`; `eco` runs the ECO stage twice and writes the variant `eco` that is handed off |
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
