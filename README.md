# Aitutaki-DMR (`dmr`)

`dmr` is the temporal direct-mode refinement unit of a B-frame encoder core, hardened as an
arrayable ASAP7 macro at 1.06 GHz and placed eight times, in two abutted rows of four. For
each 8x8 luma block it scales the collocated vector into list-0 and list-1 vectors (H.264 or
AVS2 rules), tries 25 quarter-pel deltas, scores each bi-predicted candidate by SATD and a
rate term against the source block, and returns the direct-mode cost, the best delta, both
refined vectors and the best cost. Six SRAM macros hold the collocated vectors and the
reference windows.

<img src="runs/route.png" alt="routed dmr" width="240">

The picture is release 1.3's layout from its release run (run record *Release run of
b9fb8ca*): the SRAMs in blue on the west and east edges, the keep-out for the process monitor
in red at the northeast corner, and the pins in yellow (the bus pins at mid-height on both
long edges, the result, clock, reset and scan pins on the south edge). `make picture` draws
it from the layout that is handed off.

Sign-off is the machine's `signoff` command, which this project needs and does not contain,
and only its `SIGNOFF PASS` is signed off.

**Release 1.3 is commit b9fb8ca, signed off at the requirements' targets, with power on the
workload at TT of 71.33 mW.** Release 1.3 scales AVS2 direct vectors with the rounding of
the standard's B-picture direct mode, (qd x (1 + |m| x |distance|) - 1) >> 14 (*dmr
interface*, Per-block arithmetic, step 4), where release 1.2 rounded with 8192. It keeps
release 1.2's rate term, which is now in the RTL, and the flow lays out the whole design
again. Its release run (run record *Release run of b9fb8ca*) started seven minutes into
a session, from a fresh clone of commit d38c8dd, whose RTL, constraints and flow scripts are
those of b9fb8ca, with an empty build folder on a machine of 48 GB with no swap: the flow to
GDS and the ECO stage's rounds (`make signoff`'s first two steps), then `make signoff-checks`
of b9fb8ca on that build, which wrote the views and ran `signoff run signoff/dmr.toml --record`
and every own check, 3 h 56 min in all. Sign-off gave `SIGNOFF PASS` (28 checks, setup
+9.3 ps at SS, hold +0.7 ps at FF), every own check passed, and `signoff run
signoff/dmr.toml --release` on the same build then gave `SIGNOFF PASS` with 29 checks
passed and nothing open.

**Release 1.2 is commit 836178b, signed off at the requirements' targets, with power on the
workload at TT of 71.51 mW.** Release 1.2 added the rate term to the candidate score as a
functional ECO on release 1.1's layout (run record *Release run of 836178b*). Its ECO
scripts, patches and sign-off configuration (`eco/rate`, with `rate.mk` and
`dmr_rate.toml`) stay in the tree, outside the build and CI, and run at commit 836178b,
which rebuilds the database that they edit. Release 1.2 stays buildable from its own commit.
Its AVS2 direct vectors do not follow the standard's rounding, and its RTL fails 8 of the 12
bench runs of release 1.3.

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

## Release 1.3 against release 1.2

Release 1.3 keeps release 1.2's flow settings, clock structure, outline, pins and targets.
Its RTL keeps the job's quotient in the collocated unit's divider, whose upper 13 bits release
1.2 synthesised away, and loads qd - 1 into the four rounding registers of the vector
products in place of the constant 8192, which gives 55 flops more than release 1.2. Because
the flow placed, clocked and routed the whole design again, every figure below comes from the
new layout, and the scan chains have new lengths (*dmr interface*, Ports).

| figure | release 1.2 (836178b) | release 1.3 (b9fb8ca) | run |
|---|---|---|---|
| power on the workload at TT | 71.51 mW | 71.33 mW (goal at most 86.8 mW) | sign-off of each release run |
| of it: clock / SRAMs / sequential / combinational | 12.11 / 19.88 / 15.90 / 23.61 mW | 11.83 / 19.92 / 16.05 / 23.52 mW | the same |
| setup at SS | +10.9 ps | +9.3 ps, from `u_satd.average_q` to `u_satd.row_q` | the same |
| hold at FF | +1.5 ps | +0.7 ps, between bank registers of lane 1 | the same |
| flops / synthesised cells | 24,643 / 126,905 | 24,698 / 127,051 | the same |
| standard cell area | 20,018 um2 | 19,952 um2 | the same |
| how the layout was made | functional ECO on release 1.1's layout | the whole flow, then the ECO stage (1 hold buffer in round 1, none in round 2) | flow and ECO logs of each release run |
| detailed route | release 1.1's: 45.8 min, 41.5 GB | 70.5 min, 41.8 GB, 0 violations | the same |
| clock insertion / skew at SS | 336.3 / 67.4 ps | 331.9 / 60.8 ps | check-clock of each release run |
| clock slew at TT | 44.1 ps | 48.9 ps | sign-off of each release run |
| SLVT share | 6.2% | 6.6% (8,613 of 130,571 cells) | check-vt of each release run |
| scan chains | 3,082, 3,137, 3,070 (x2), 3,071 (x4) | 3,087 (x6), 3,088 (chains 3 and 7) | check-scan of each release run |

## Targets and results

The figures come from the release run of release 1.3 (commit b9fb8ca, run record *Release
run of b9fb8ca*): its `signoff run signoff/dmr.toml --record` and its own checks on the
layout that is handed off. Release 1.2's figures stand in its run record *Release run of
836178b* and in the table above, release 1.1's in *Release run of 90625d5*, and release 1.0's
in *Release 1.0*.

| target | limit | measured | run |
|---|---|---|---|
| block cadence (bench_block_cycles) | at most 400 cycles | 400 | sign-off |
| direct cost latency (bench_direct_cycles) | at most 64, fixed | 64 | sign-off |
| best result latency (bench_result_cycles) | at most 464 | 449 | sign-off |
| pass-through (bench_pass_cycles) | exactly 1 | 1 | sign-off |
| bench, coverage, mutants, gate-level simulation, equivalence | pass | pass (4 mutant survivors of release 1.1 argued in *Mutants and their survivors*) | sign-off |
| cells | locked limit 250,000 | 127,051 after synthesis, 130,571 placed | sign-off; check-vt |
| die area | at most 49,386 um2 | 49,386 um2 (157.14 x 314.28 um) | sign-off |
| starting utilization | 54% | 54.0% | check-floorplan |
| setup at SS, FF, TT, both modes | 0 | +9.3 ps at func/SS | sign-off |
| hold | 0 | +0.7 ps at FF, +8.6 ps at TT, +17.3 ps at SS | sign-off |
| slew and load | 320 ps, library load limits | pass at SS, TT and FF (worst slew 291.7 ps at FF) | sign-off |
| clock slew at TT | 60 ps | 48.9 ps | sign-off |
| clock insertion at SS | at most 350 ps | 331.9 ps (TT 262.9 ps, FF 227.7 ps) | check-clock |
| clock skew at SS | at most 80 ps | 60.8 ps (TT 47.0 ps, FF 42.6 ps) | check-clock |
| SLVT share | at most 35% | 6.6% of cells | check-vt |
| static IR drop | 3% per rail | 0.49% (3.42 mV) on VDD | sign-off |
| routing, DRC, LVS | clean | clean (DRC as signoff samples it) | sign-off |
| west/east pins (exit criterion 2) | match | 176 pairs matched, on the database and on the LEF abstract | check-pins |
| abutted pair (exit criterion 3) | meet | setup +372.3 ps at SS, hold +95.0 ps at FF | check-pair |
| views against the macro | within 10 ps | within 0.2 ps at SS, TT and FF, 870 figures each | check-views |
| scan chains | as *dmr interface* states | 8 chains of the stated lengths and parities, shift simulation passed | check-scan |
| power at 943 ps | at most 86.8 mW (release 1.1's goal) | 71.33 mW on the workload run at TT | sign-off |

### Margins

- Hold at FF passes by 0.7 ps, between two bank registers of lane 1, after the ECO stage's
  one hold buffer on an SRAM address pin, which the routed layout missed by 0.5 ps. The
  flow's hold margin of 7 ps at global route does not cover the routed clock's departure from
  its estimate. Hold at TT passes by 8.6 ps and at SS by 17.3 ps.
- Setup at SS passes by 9.3 ps, inside the SATD unit.
- Skew at SS passes by 19.2 ps and insertion by 18.1 ps, with no clock swap.
- The detailed route took 41.8 GB on 8 threads, with 4 GB of the machine's 47.2 GB left free
  at its least.

The release runs before (run records *Release run of 836178b*, *Release run of 6bd2f3f*,
*Release run of 90625d5*, *Release run of 9d2af57*, *Release 1.0*, *Release run*) and the
closure run have records of their own. The run table (*Runs*) has a row for each decisive
run, and each has a record under `runs/`. `runs/signoff.csv` is generated:
`signoff run --record` (`make signoff-run`) writes it with the main figures of a whole run,
here those of the release run of b9fb8ca in the rows of `dmr`, while the rows of `dmr_rate`
are release 1.2's, from the release run of 836178b. There is one level, so flat timing across a
hierarchy does not apply.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the SRAM and clock-gate simulation models, the four-state and scan testbenches, as the specification locks them |
| `tests/` | the cases of the bench (`tests/cases/`) and the bench patch that runs several cases in one simulation |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift`, the flow's SDC and the SDC of the timing views |
| `flow/` | ORFS settings and Tcl hooks: floorplan, macros, pins, power grid, scan, clock gates and tree, ECO stage |
| `scripts/` | own checks for the targets that `signoff` does not measure, the views and the picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `eco/rate/` | release 1.2's functional ECO, run at commit 836178b only |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts with its ASAP7
platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, OpenROAD, KLayout's Python
module and Python 3 with pytest. `.ci/run` installs what the machine lacks.

## Use

The test command is

    make test

which runs the model's self-checks (pytest) and all twelve bench runs in Verilator, each a
list of cases.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | the whole flow from the RTL to GDS and the ECO stage, then `make signoff-checks`; it fails if any step fails |
| `make signoff-checks` | on a build whose flow and ECO stage are done: the hand-off views, `signoff run signoff/dmr.toml --record` (beside the views and own checks, its log in `build/signoff-run.log`) and every own check on the final layout |
| `make -f flow.mk synth floorplan place cts grt route final`, then `make -f flow.mk eco` | the flow, one database a stage under `build/flow/`; `eco` runs the ECO stage twice and writes the variant `eco` that is handed off |
| `make views` | hand-off views of the final layout under `build/views/`: GDS, LEF abstract, netlist, the SDC of each mode, SPEF, and Liberty at SS, TT and FF |
| `make own-checks` | the own checks on the final layout: pins, clock, Vt, four-state, scan, pair, views and floorplan |
| `make picture` | the layout picture above |
| `make port-figures` | worst port and `scan_enable` slack by group in both modes at SS, TT and FF, with sign-off's extraction (`PORTS_SPEF_DIR`), and the models' port arcs and `clk` capacitance, for *dmr integration*; `make check-clock CLOCK_CORNERS=TT` runs the clock check at other corners |
| `make signoff-ci` | `signoff run` of lock, design, bench, mutants and coverage |
| `make bench-sources` | the bench patch applied to a copy of `tb/` under `build/testbench` |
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
review, commit 8b217d9). Release 1.2 added the rate term and release 1.3 the standard's AVS2
direct rounding. The frozen floorplan is in doc/spec.rst (RTL freeze).
