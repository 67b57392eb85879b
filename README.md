# Aitutaki-DMR (`dmr`)

`dmr` is the temporal direct-mode refinement unit of a B-frame encoder core, hardened as an
arrayable ASAP7 macro at 1.06 GHz and placed eight times, in two abutted rows of four. For
each 8x8 luma block it scales the collocated vector into list-0 and list-1 vectors (H.264 or
AVS2 rules), tries 25 quarter-pel deltas, scores each bi-predicted candidate by SATD against
the source block, and returns the direct-mode cost, the best delta, both refined vectors and
the best cost. Six SRAM macros hold the collocated vectors and the reference windows.

<img src="runs/route.png" alt="routed dmr" width="240">

The picture is release 1.2's layout from its release run (run record *Release run of
836178b*): the SRAMs in blue on the west and east edges, the keep-out for the process monitor
in red at the northeast corner, the pins in yellow (the bus pins at mid-height on both long
edges, the result, clock, reset and scan pins on the south edge), and the 660 cells of
release 1.2's ECO in green, each drawn as a 1 um square. `make picture` draws it from the
layout that is handed off.

Sign-off is the machine's `signoff` command, which this project needs and does not contain,
and only its `SIGNOFF PASS` is signed off.

**Release 1.2 is commit 836178b, signed off at the requirements' targets, with power on the
workload at TT of 71.51 mW.** Release 1.2 adds a motion-vector rate term to the candidate
score (*dmr interface*, RATE packet and Per-block arithmetic) as a functional ECO on release
1.1's layout: 660 cells added and 102 removed, 1,400 nets rerouted, every other cell, pin and
clock cell where release 1.1 has it. Its release run (run record *Release run of 836178b*) is
one `make signoff` of commit 836178b from a clean checkout with an empty build folder,
started in the first minute of a session on a machine of 48 GB with no swap: release 1.1's
flow and ECO rounds, `signoff run signoff/dmr.toml --record` on that base (its database
differs from release 1.1's by checksum, because its ECO rounds route in a process of their
own), the ECO of `eco/rate`, the views, `signoff run signoff/dmr_rate.toml --record` and
every own check on the ECO's layout, in 5 h 51 min. Both sign-offs gave `SIGNOFF PASS` (28
checks on the base, 29 on the ECO's layout, with setup +10.9 ps at SS and hold +1.5 ps at
FF), every own check passed, and `signoff run signoff/dmr_rate.toml --release` on the same
build then gave `SIGNOFF PASS` with 30 checks passed and nothing open. The ECO's route took
two passes, no process of it above 15.4 GB. The release run of 6bd2f3f before it (run record *Release run
of 6bd2f3f*) built the same databases, checksum for checksum, but its `make signoff` failed
on the call of one own check, which commit b27f927 mended. Release 1.2 stays buildable from
its own commit.

**Release 1.1 is commit 90625d5, signed off at the requirements' targets, with power on the
workload at TT of 71.36 mW against release 1.0's 96.45 mW.** The release run (run record
*Release run of 90625d5*) is one `make signoff` of commit 90625d5 from a clean checkout with
an empty build folder, started 53 minutes into a session: the flow to GDS, both ECO rounds,
the views, `signoff run --record` and every own check, in 4 h 32 min. Its
`signoff run --record` passed all 28 checks that apply, with the goal of at most 86.8 mW on
`power_mw`, every own check passed, and `signoff run signoff/dmr.toml --release` on the same
build then gave `SIGNOFF PASS` with 29 checks passed and nothing open. Release 1.1 stays
buildable from its own commit.

**Release 1.0 is commit b097902, signed off at the requirements' targets.** Its release run
(run record *Release 1.0*) is one `make signoff` of commit b097902 from a clean checkout with
an empty build folder, started at the beginning of a session, in 3 h 45 min. Its
`signoff run --record` passed all 28 checks that apply, every own check passed, and
`signoff run signoff/dmr.toml --release` on the same build then gave `SIGNOFF PASS` with 29
checks passed and nothing open. Release 1.0 stays buildable from its own commit.

## Release 1.2 against release 1.1

Release 1.2 keeps release 1.1's flow, clock, outline, pins and targets, and changes its layout
only by the ECO of `eco/rate`: the 28 registers whose next state the rate term changes get new
cones, 78 new flops carry lambda from the RATE packet to select and the rate term and wider
score through select and result, and everything else stays where release 1.1 put it
(sign-off's frozen check, against the base's final database). Power by unit is in the run
record *Release run of 836178b*. The base itself is release 1.1 rebuilt, except that its ECO
rounds route in a process of their own (row E1 of the design review), so its database differs
from release 1.1's by checksum and was signed off again in the same run.

| figure | release 1.1 (90625d5) | release 1.2 (836178b) | run |
|---|---|---|---|
| power on the workload at TT | 71.36 mW | 71.51 mW (goal at most 86.8 mW) | sign-off of each release run |
| of it: clock / SRAMs / sequential / combinational | 12.08 / 19.88 / 15.80 / 23.59 mW | 12.11 / 19.88 / 15.90 / 23.61 mW | the same |
| setup at SS | +12.4 ps | +10.9 ps, on a patch path into `u_select.minimum_score` | the same |
| hold at FF | +1.6 ps | +1.5 ps, on `west_fill_data[42]` into its pass-through register | the same |
| flops / synthesised cells | 24,565 / 126,513 | 24,643 / 126,905 | the same |
| standard cell area | 19,944 um2 | 20,018 um2 | the same |
| ECO size (goals) | | 660 cells added (at most 700), 102 removed (at most 102), 1,400 nets rerouted (at most 2,000) | sign-off's frozen and goals checks |
| route of the base's ECO rounds | whole design, 34.7 min, 47.1 GB with a swap file added | held nets, one pass, 11.7 min, 15.1 GB | flow logs of release 1.1's release run; memory samples of release 1.2's |
| route of the functional ECO | | held nets, two passes, 40.3 min, 15.4 GB | memory samples of the release run of 836178b |
| clock insertion / skew at SS | 336.3 / 66.9 ps | 336.3 / 67.4 ps | check-clock of each release run |
| clock slew at TT | 44.1 ps | 44.1 ps | sign-off of each release run |
| SLVT share | 6.2% | 6.2% (8,176 of 131,698 cells) | check-vt of each release run |

## Release 1.1 against release 1.0

Release 1.1 keeps the clock, outline, port budgets and targets of release 1.0 and takes the
power down: each SRAM wrapper gates the macro's clock with the chip enable (row W1 of the
design review), and the clock tree stage merges the gates of one enable into 443 regional
gates with a tree under each and pads them itself (row W2). The tree stage also takes the
tree builder's non-default rule off the gated trees' nets, which brought detailed routing back
from 201 to 55 minutes, and pads a register that the builder hangs on an upper level of the
tree (run record *Clock tree: routed arrivals against the tree stage*).

| figure | release 1.0 (b097902) | release 1.1 (90625d5) | run |
|---|---|---|---|
| power on the workload at TT | 96.45 mW | 71.36 mW (goal at most 86.8 mW) | sign-off of each release run |
| of it: clock | 22.80 mW | 12.08 mW | the same |
| of it: SRAMs (with the fixed 16 mW) | 33.97 mW | 19.88 mW | the same |
| of it: sequential / combinational | 15.82 / 23.86 mW | 15.80 / 23.59 mW | the same |
| setup at SS | +12.5 ps | +12.4 ps | the same |
| hold at FF | +0.3 ps | +1.6 ps | the same |
| clock insertion / skew at SS | 318.0 / 77.1 ps | 336.3 / 66.9 ps | check-clock of each release run |
| clock swaps by the ECO | 2 | 0 | ECO logs of each release run |
| ECO buffers | 11 in round 1, 1 in round 2 | 2 hold buffers in round 1, none in round 2 | the same |
| clock slew at TT | 30.4 ps | 44.1 ps (limit 60 ps) | sign-off of each release run |
| SLVT share | 7.9% | 6.2% | check-vt of each release run |
| standard cell area | 20,656 um2 | 19,944 um2 | sign-off of each release run |
| detailed route | 50 min, 43.5 GB | 54.5 min, 43.7 GB | flow logs of each release run |

## Targets and results

The figures come from the release run of release 1.2 (commit 836178b, run record *Release
run of 836178b*): its `signoff run signoff/dmr_rate.toml --record` and its own checks on the
ECO's layout, which is handed off. Release 1.1's figures stand in its run record *Release run
of 90625d5* and in the table above, and release 1.0's in its run record *Release 1.0*.

| target | limit | measured | run |
|---|---|---|---|
| block cadence (bench_block_cycles) | at most 400 cycles | 400 | release 1.2, sign-off |
| direct cost latency (bench_direct_cycles) | at most 64, fixed | 64 | release 1.2, sign-off |
| best result latency (bench_result_cycles) | at most 464 | 449 | release 1.2, sign-off |
| pass-through (bench_pass_cycles) | exactly 1 | 1 | release 1.2, sign-off |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | pass (4 mutant survivors of release 1.1 argued in *Mutants and their survivors*) | release 1.2, sign-off |
| cells | locked limit 250,000 | 126,905 after synthesis, 131,698 placed | release 1.2, sign-off |
| die area | at most 49,386 um2 | 49,386 um2 (157.14 x 314.28 um) | release 1.2, sign-off |
| starting utilization | 54% | 53.8% | release 1.2, check-floorplan |
| setup at SS, FF, TT, both modes | 0 | +10.9 ps at func/SS | release 1.2, sign-off |
| hold | 0 | +1.5 ps at FF, +7.1 ps at TT, +11.7 ps at SS | release 1.2, sign-off |
| slew and load | 320 ps, library load limits | pass at SS, TT and FF (no pin over the slew or capacitance limit in the ECO's reading) | release 1.2, sign-off; ECO log |
| clock slew at TT | 60 ps | 44.1 ps | release 1.2, sign-off |
| clock insertion at SS | at most 350 ps | 336.3 ps (FF 233.1 ps) | release 1.2, check-clock |
| clock skew at SS | at most 80 ps | 67.4 ps (FF 50.1 ps) | release 1.2, check-clock |
| SLVT share | at most 35% | 6.2% of cells | release 1.2, check-vt |
| static IR drop | 3% per rail | 0.45% (3.1 mV) | release 1.2, sign-off |
| routing, DRC, LVS | clean | clean (DRC as signoff samples it) | release 1.2, sign-off |
| ECO size | cells added at most 700, removed at most 102, nets rerouted at most 2,000 | 660, 102, 1,400 | release 1.2, sign-off |
| layout outside the ECO | frozen: ports, pins, pin order, outline, placement, clock tree | pass | release 1.2, sign-off |
| west/east pins (exit criterion 2) | match | 176 pairs matched | release 1.2, check-pins |
| abutted pair (exit criterion 3) | meet | setup +394.1 ps at SS, hold +82.7 ps at FF | release 1.2, check-pair |
| views against the macro | within 10 ps | within 0.2 ps at SS, TT and FF, 870 figures each | release 1.2, check-views |
| power at 943 ps | at most 86.8 mW (release 1.1's goal) | 71.51 mW on the workload run at TT | release 1.2, sign-off |

### Margins

- Hold at FF passes by 1.5 ps on release 1.2's layout, on a west input into its
  pass-through register. The base, which is frozen, still closes hold at FF with two ECO
  hold buffers; its routed layout before them missed by 2.1 ps on two links (run record
  *Release run of 90625d5*). The flow's hold margin of 7 ps at global route does not cover
  the routed clock's departure from its estimate, which differs by gate (run record *Clock
  tree: routed arrivals against the tree stage*). The new paths of release 1.2's ECO keep
  11.7 ps of hold at FF.
- Setup at SS passes by 10.9 ps, on a patch path into the select's minimum score.
- Skew at SS passes by 12.6 ps with no clock swap.
- The ECO's reroute of release 1.1 covered the whole design: 34.7 min, and a peak of 47.1 GB
  on a 48.3 GB machine, for which a swap file was added during the run (it was not used).
  The route now runs in processes of its own. In the release run of 836178b the base's
  rounds routed their 47 nets in one pass (11.7 min) and release 1.2's ECO its 1,316 nets in
  two (40.3 min), with no process of either above 15.4 GB and no swap (run record
  *Release run of 836178b*).

The release runs before (run records *Release run of 6bd2f3f*, *Release run of 9d2af57*,
*Release 1.0*, *Release run*) and the closure run have records of their own. The run table
(*Runs*) has a row for each decisive run, and each has a record under `runs/`.
`runs/signoff.csv` is generated: `signoff run --record` (`make signoff-base`,
`make signoff-run`) writes it with the main figures of a whole run, here those of the release
run of 836178b: the rebuilt base (`dmr`) and release 1.2's layout (`dmr_rate`). There is one
level, so flat timing across a hierarchy does not apply.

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
| `make signoff` | the whole flow from the RTL to GDS and the ECO stage (release 1.1's final database), `signoff run signoff/dmr.toml --record` on it when it differs from release 1.1's by checksum (log `build/signoff-base.log`), release 1.2's ECO, the hand-off views of the ECO's layout, `signoff run signoff/dmr_rate.toml --record` (beside the views and own checks, its log in `build/signoff-run.log`), and every own check on the ECO's layout; it fails if any of them fails |
| `make rate-sources`, `make rate-synth`, `make rate-eco` | release 1.2: the RTL and bench patches of `eco/rate` applied to copies under `build/rate`, their synthesis with release 1.1's settings, and the functional ECO on the base's final database (variant `rate_eco`) |
| `make rate-bench`, `make rate-signoff-ci`, `make rate-early` | release 1.2's bench runs on the patched RTL, its `signoff run` of lock, design, bench, mutants and coverage, and `--early` on its synthesised netlist |
| `make -f flow.mk synth floorplan place cts grt route final`, then `make -f flow.mk eco` | the flow, one database a stage under `build/flow/`; `eco` runs the ECO stage twice and writes the variant `eco` that is handed off |
| `make views` | hand-off views of the final layout under `build/views/`: GDS, LEF abstract, netlist, the SDC of each mode, SPEF, and Liberty at SS, TT and FF |
| `make own-checks` | the own checks on the final layout: pins, clock, Vt, four-state, scan, pair, views and floorplan |
| `make picture` | the layout picture above |
| `make port-figures` | worst port and `scan_enable` slack by group in both modes at SS, TT and FF, with sign-off's extraction (`PORTS_SPEF_DIR`), and the models' port arcs and `clk` capacitance, for *dmr integration*; `make check-clock CLOCK_CORNERS=TT` runs the clock check at other corners |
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
