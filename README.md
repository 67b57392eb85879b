# Aitutaki-DMR (`dmr`)

`dmr` is the temporal direct-mode refinement unit of a B-frame encoder core, hardened as an
arrayable ASAP7 macro at 1.06 GHz and placed eight times, in two abutted rows of four. For
each 8x8 luma block it scales the collocated vector into list-0 and list-1 vectors (H.264 or
AVS2 rules), tries 25 quarter-pel deltas, scores each bi-predicted candidate by SATD against
the source block, and returns the direct-mode cost, the best delta, both refined vectors and
the best cost. Six SRAM macros hold the collocated vectors and the reference windows.

<img src="runs/route.png" alt="routed dmr" width="240">

The picture is the final layout of release 1.0: the SRAMs in blue on the west and east
edges, the keep-out for the process monitor in red at the northeast corner, and the pins in
yellow (the bus pins at mid-height on both long edges, the result, clock, reset and scan pins
on the south edge). `make picture` draws it from the layout that is handed off.

**Release 1.0 is commit b097902, signed off at the requirements' targets.** Sign-off is the
machine's `signoff` command, which this project needs and does not contain, and only its
`SIGNOFF PASS` is signed off. The release run (run record *Release 1.0*) is one
`make signoff` of commit b097902 from a clean checkout with an empty build folder, started at
the beginning of a session: the flow to GDS, both ECO rounds, the views,
`signoff run --record` and every own check, in 3 h 45 min. Its `signoff run --record` passed
all 28 checks that apply, every own check passed, and `signoff run signoff/dmr.toml --release`
on the same build then gave `SIGNOFF PASS` with 29 checks passed and nothing open. The thin
margins are listed under *Margins* below.

## Release 1.1 in development

Release 1.1 takes the power on the workload at TT from 96.45 mW to at most 86.8 mW at the
same clock, outline and targets (the goal on `power_mw` in `signoff/dmr.toml`). Main carries
its changes, which are not released yet: each SRAM wrapper gates the macro's clock with the
chip enable (row W1 of the design review), the clock tree stage merges the gates of one
enable into 443 regional gates with a tree under each and balances them itself (row W2), the
ECO stage finds cells through the timer, and `make power-estimate` estimates power at any
stage. The development run of these changes reached detailed routing and was stopped there,
so it has no routed or signed-off figure. Its figures before routing, against release 1.0's
flow run the same way (run record *Power recovery for release 1.1*):

| figure | release 1.0 | development run |
|---|---|---|
| clock gates after the tree stage | 4,341 | 449 |
| hold buffers, tree stage | 2,125 | 3,017 |
| skew / latest clock at SS, tree stage, placement estimates with M5 clock wires | 79.3 / 337.0 ps | 73.3 / 355.9 ps |
| worst register clock slew at TT, tree stage | 30.5 ps | 44.7 ps |
| capacitance of the free-running clock at TT | 20.2 pF | 8.6 pF |
| power on the workload at TT, estimate at the clock tree stage | 96.28 mW | 71.15 mW |
| power on the workload at TT, estimate at global route | 98.14 mW | 72.57 mW |

On release 1.0's layout, sign-off read 96.45 mW, 0.2% above the estimate at the clock tree
stage and 1.7% below the one at global route. The estimates run the bench's workload on the
stage's netlist, and on the development run's tree stage it passed with the bench figures
of release 1.0 (400, 64, 449 and 1 cycles).

A first release run of these changes (commit 9d2af57, run record *Release run of 9d2af57*)
routed the design without a violation but did not finish within its session: detailed
routing took 201 min with a peak of 47.8 GB on a 48.3 GB machine, against 50 min and 43.5 GB
for release 1.0. On its routed layout before the ECO:

| figure | release 1.0 (signed off) | release run of 9d2af57, routed, before the ECO |
|---|---|---|
| setup at SS | +12.5 ps | +14.8 ps (flow's final report) |
| hold at FF | +0.3 ps | -4.4 ps, 8 endpoints (sign-off; the flow's final report read -3.8 ps) |
| clock insertion / skew at SS (check-clock) | 318.0 / 77.1 ps | 334.8 / 83.9 ps, skew fails |
| power on the workload at TT (`signoff run --only power,...` on the routed layout) | 96.45 mW | 71.13 mW, within the 86.8 mW goal |

The skew fails and hold misses by 4.4 ps before the ECO. The first ECO round swapped one clock
buffer (skew 78.9 ps with its parasitics) and placed eight hold buffers, and the run was
stopped before the detailed route that they need. The ECO's reroute, the views, the whole
sign-off run and the own checks have not run on this design. **Release 1.1 is not signed
off**, and release 1.0 stays the signed-off release.

## Targets and results

The figures come from the release run of release 1.0 (commit b097902): its
`signoff run --record` and its own checks on the result of the second ECO round.

| target | limit | measured | run |
|---|---|---|---|
| block cadence (bench_block_cycles) | at most 400 cycles | 400 | release 1.0, sign-off |
| direct cost latency (bench_direct_cycles) | at most 64, fixed | 64 | release 1.0, sign-off |
| best result latency (bench_result_cycles) | at most 464 | 449 | release 1.0, sign-off |
| pass-through (bench_pass_cycles) | exactly 1 | 1 | release 1.0, sign-off |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | pass (4 mutant survivors argued in *Mutants and their survivors*) | release 1.0, sign-off |
| cells | locked limit 250,000 | 125,976 after synthesis, 132,019 placed | release 1.0, sign-off |
| die area | at most 49,386 um2 | 49,386 um2 (157.14 x 314.28 um) | release 1.0, sign-off |
| starting utilization | 54% | 53.7% | release 1.0, check-floorplan |
| setup at SS, FF, TT, both modes | 0 | +12.5 ps at func/SS | release 1.0, sign-off |
| hold | 0 | +0.3 ps at FF, +7.6 ps at TT, +19.3 ps at SS | release 1.0, sign-off |
| slew and load | 320 ps, library load limits | pass at SS, TT and FF (worst 319.5 ps at FF) | release 1.0, sign-off |
| clock slew at TT | 60 ps | 30.4 ps | release 1.0, sign-off |
| clock insertion at SS | at most 350 ps | 318.0 ps (FF 217.9 ps) | release 1.0, check-clock |
| clock skew at SS | at most 80 ps | 77.1 ps (FF 53.5 ps) | release 1.0, check-clock |
| SLVT share | at most 35% | 7.9% of cells | release 1.0, check-vt |
| static IR drop | 3% per rail | 0.55% (3.8 mV) on VDD and VSS | release 1.0, sign-off |
| routing, DRC, LVS | clean | clean (DRC as signoff samples it) | release 1.0, sign-off |
| west/east pins (exit criterion 2) | match | 176 pairs matched | release 1.0, check-pins |
| abutted pair (exit criterion 3) | meet | setup +381.7 ps at SS, hold +106.0 ps at FF | release 1.0, check-pair |
| views against the macro | within 10 ps | within 0.3 ps at SS, TT and FF, 870 figures each | release 1.0, check-views |
| power at 943 ps | none | 96.5 mW on the workload run at TT | release 1.0, sign-off |

### Margins

- Hold at FF passes by 0.3 ps, on one link from a shadow to an active bank register in lane 1.
- The worst slew at FF is 319.5 ps against 320 ps, on the test enable of a split clock gate.
- The skew passes by 2.9 ps. A clock gate copy with a single register switches early, and the
  tree builder does not balance gated branches against each other. The ECO stage's clock
  step swaps the two earliest copies from SL to L (run record *Release 1.0*).

The release run of f646920 before it (run record *Release run*) had the same figures but a
skew of 82.0 ps, which the clock step mends. The closure run before that (run record *Closure
run*, built stage by stage) had passed every check, with skew 66.1 ps. The run table
(*Runs*) has a row for each decisive run, and each has a record under `runs/`.
`runs/signoff.csv` is generated: `signoff run --record` (`make signoff-run`) writes it with
the main figures of a whole run, here release 1.0's. There is one level, so flat timing across
a hierarchy does not apply.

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
| `make power-estimate POWER_DB=...` | power on the workload at TT for a stage's database, from a gate-level run of the workload in Verilator, grouped by unit and clock gate under `build/power/` (about 25 minutes); `make power-groups POWER_TABLE=...` groups sign-off's own `power/instances.tsv` |

`build/` is a link to a folder outside the checkout on the development machine, and a plain
folder elsewhere. The chip team's notes are *dmr integration*.

## RTL freeze

RTL freeze was declared at commit fbfa306. One change followed it, with its reason from the
first full pass: the lane-wide select registers were copied per column (row V1 of the design
review, commit 8b217d9). The frozen floorplan is in doc/spec.rst (RTL freeze).
