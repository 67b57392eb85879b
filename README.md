# Aitutaki-DMR (`dmr`)

`dmr` is the temporal direct-mode refinement unit of a B-frame encoder core, hardened as an
arrayable ASAP7 macro at 1.06 GHz and placed eight times, in two abutted rows of four. For
each 8x8 luma block it scales the collocated vector into list-0 and list-1 vectors (H.264 or
AVS2 rules), tries 25 quarter-pel deltas, scores each bi-predicted candidate by SATD against
the source block, and returns the direct-mode cost, the best delta, both refined vectors and
the best cost. Six SRAM macros hold the collocated vectors and the reference windows.

![routed dmr](runs/route.png)

The picture is the routed design of the first full pass (runs/06_first_full_pass.rst): SRAM
columns on the west and east edges, the keep-out at the northeast corner, filler cells hidden.

**The design is not signed off.** The first full pass (flow of 649d92f on the RTL of fbfa306)
reached GDS with no routing or DRC violation, and the whole `signoff` run in the modes `func`
and `shift` passes every check but three: setup misses by 28.7 ps at SS on 25 endpoints and
hold by up to 9.4 ps on a few scan input paths (slack), 44 pins exceed the slew limit and
7 scan ports have no buffer (electrical), and the clock slew at TT exceeds 60 ps at 2,142
register clock pins (clocks). Clock insertion at SS is 363.6 ps against 350 ps. The first whole run
said `SIGNOFF FAIL`, because the pending list still named checks that it passed. With the
list corrected, a second whole run on the same files gave `SIGNOFF OPEN`: 26 checks pass,
and slack, electrical and clocks are open. Open items stand in `signoff/pending`.

## Targets and results

Figures of the first full pass come from runs/06_first_full_pass.rst (flow of 649d92f,
`signoff` run with the configuration of 0b7015f).

| target | limit | measured | run, commit |
|---|---|---|---|
| block cadence (bench_block_cycles) | at most 400 cycles | 400 | whole sign-off, fbfa306 RTL |
| direct cost latency (bench_direct_cycles) | at most 64, fixed | 64 | whole sign-off, fbfa306 RTL |
| best result latency (bench_result_cycles) | at most 464 | 449 | whole sign-off, fbfa306 RTL |
| pass-through (bench_pass_cycles) | exactly 1 | 1 | whole sign-off, fbfa306 RTL |
| bench, coverage, mutants, gate-level simulation | pass | pass | whole sign-off, first full pass |
| cells | about 50,000 (estimate); locked limit 100,000 | 124,529 after synthesis, 129,230 placed | whole sign-off, first full pass |
| starting utilization | 54% | 53.4% | check-floorplan, first full pass |
| setup at SS, routed | 0 | -28.7 ps, 25 endpoints (TNS -0.255 ns) | whole sign-off, first full pass |
| hold, routed | 0 | -9.4 ps at SS, -3.8 ps at FF (scan_in paths) | whole sign-off, first full pass |
| slew | 320 ps | 346 ps worst, 44 pins at SS | whole sign-off, first full pass |
| clock slew at TT | 60 ps | 141 ps, 2,142 pins over | whole sign-off, first full pass |
| clock insertion at SS | at most 350 ps | 363.6 ps (FF 255.4 ps) | check-clock, first full pass |
| clock skew at SS | at most 80 ps | 66.2 ps (FF 59.2 ps) | check-clock, first full pass |
| SLVT share | at most 35% | 6.6% of cells | check-vt, first full pass |
| static IR drop | 3% per rail | 0.54% (3.8 mV) | whole sign-off, first full pass |
| routing, DRC, LVS, antennas | clean | clean (DRC on 103 of 512 windows, as signoff samples) | whole sign-off, first full pass |
| west/east pins (exit criterion 2) | match | 176 pairs matched | check-pins, first full pass |
| abutted pair (exit criterion 3) | meet | setup +374.7 ps at SS, hold +113.8 ps at FF | check-pair, first full pass |
| views against the macro | within 10 ps | within 0.7 ps at SS, TT and FF | check-views, first full pass |
| power at 943 ps | none | 88.8 mW on the workload run | whole sign-off, first full pass |

The run table is `runs/index.rst`. `runs/signoff.csv` is generated: `signoff run --record`
(`make signoff-run`) writes it with the main figures of a whole run. There is one level, so flat timing across a hierarchy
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
| `make signoff` | the whole flow from the RTL to GDS, the hand-off views, `signoff run` with `--record`, and every own check; it fails if any of them fails |
| `make -f flow.mk synth floorplan place cts route final` | the flow, one database a stage under `build/flow/` |
| `make views` | hand-off views of the final layout under `build/views/`: GDS, LEF abstract, netlist, SDC, SPEF, and Liberty at SS, TT and FF |
| `make ci-place` | the CI variant of the flow through placement, with its checks |
| `make early` | `signoff run --early` on the CI placement |
| `make own-checks` | the own checks on the final layout: pins, clock, Vt, four-state, scan, pair, views and floorplan |
| `make cases` | regenerates `tests/cases/` from the model |

`build/` is a link to a folder outside the checkout on the development machine, and a plain
folder elsewhere.

## RTL freeze

RTL freeze is declared at commit fbfa306, the last commit that changed `rtl/`. The frozen
floorplan and cell count are in doc/spec.rst (RTL freeze). From here on an RTL change needs a
reason from a report, the design review or a failing test.
