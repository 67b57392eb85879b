Release run of 6bd2f3f
======================

The release run of release 1.2: one ``make signoff`` of commit 6bd2f3f in a fresh clone of
the repository, with ``build/`` linked to an empty folder, every ORFS step on 8 threads,
started at 18:56, 15 minutes into a session, on a machine of 15 cores and 48.3 GB with no
swap. It rebuilt release 1.1's base (flow and both ECO rounds, whose route now runs in a
process of its own), signed the base off again since its database differs from release
1.1's by checksum, applied the rate term as a functional ECO on the base's final database,
and signed off the ECO's layout with the views and own checks beside it.
``scripts/memwatch.py`` sampled every process of the run every 2 s.

Stages
------

Times and peaks of the flow's steps are from their logs (``Elapsed time``, ``Peak memory``);
those of the ECO's processes and of the sign-off runs are from the memory samples.

Memory figures are in GB of 2^30 bytes, as the kernel reports them; the machine has 47.2.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak of its largest process
     - result
   * - synthesis
     - 3.9 min
     - 0.8 GB
     - the netlist of the development build (same checksum)
   * - floorplan
     - 2.0 min
     - 1.2 GB
     -
   * - placement
     - 43.6 min (global placement 36.1 min)
     - 2.2 GB
     -
   * - clock tree
     - 10.5 min
     - 2.5 GB
     -
   * - global route
     - 17.4 min
     - 4.0 GB
     -
   * - detailed route
     - 47.2 min
     - 41.9 GB
     - 0 violations, 29,905 after iteration 0; the routed database of the development build
       (md5 b6350aaf...)
   * - fill, final report and GDS
     - 9.9 min
     - 4.3 GB
     -
   * - base ECO, first round: edit
     - 3.4 min
     - 5.4 GB
     - 2 hold buffers, 47 nets without wires
   * - base ECO, first round: route
     - 11.1 min
     - 11.6 GB (route), 15.1 GB (checks, two sessions side by side, 29.5 GB together)
     - one pass: 47 nets routed, 131,921 held; router 155, 17, 20, 0 violations; checker
       278 markers in 6 tiles, 16 of them in the routed start and 262 inside their own metal
   * - base ECO, first round: timing and final report
     - 3.4 + 8.1 min
     - 4.5 GB
     -
   * - base ECO, second round, with report and GDS
     - 14.7 min
     - 4.5 GB
     - nothing to change; final database md5 00e59cc8..., as on the development build
   * - patched RTL and its synthesis
     - 3.6 min
     - 0.8 GB
     - 126,905 cells (sign-off's count)
   * - functional ECO: edit
     - 13.4 min
     - 7.4 GB
     - see below
   * - functional ECO: route
     - 28.0 min
     - 15.3 GB (route), 14.1 GB (checks, 27.7 GB for two sessions side by side)
     - two passes, see below
   * - functional ECO: timing
     - 3.6 min
     - 4.4 GB
     - every target met in the first round, no repair
   * - functional ECO: final report and GDS
     - 8.5 min
     - 3.9 GB
     - final database md5 a5f0c7e6..., as on the development build
   * - base sign-off (``make signoff-base``)
     - 23.8 min
     - 15.9 GB (a tile of the routing check); 17.2 GB or more free
     - ``SIGNOFF PASS``, 28 checks
   * - views, ``signoff run signoff/dmr_rate.toml --record`` beside them, own checks
     - 31.1 min (sign-off 24.0 min)
     - 15.9 GB (a tile of the routing check); 11.9 GB or more free
     - ``SIGNOFF PASS``, 29 checks; every own check passed but check-fourstate (below)
   * - whole ``make signoff``
     - 4 h 48 min (18:56:09 to 23:44:49)
     -
     - exit 1, from check-fourstate


Memory
------

No swap was added, and the machine has none. The run's largest process was the base's
detailed route, 41.9 GB. Each ECO's route ran in processes of 15.3 GB at most, with two check
sessions of up to 15.1 GB side by side (29.5 GB together, in the base's first round), and no
process of either sign-off went above 15.9 GB. From 22:50, when a sampler of the machine's
free memory was started, at least 11.9 GB stayed free.

At 21:20, during the base's first ECO round, a development sign-off run of the same ECO
layout on the development build, started beside the release run, took the machine to 2 GB
free while the round's two check sessions held 27 GB, and the kernel's out-of-memory killer
ended the development run's main process (11.1 GB). No process of the release run was
ended, and the round finished with the development build's result; no development job above
a few GB ran beside the release run after that.

Base
----

The rebuilt base's databases have the checksums of the development build's at every stage
checked (routed base md5 b6350aaf..., final database of the ECO rounds md5 00e59cc8...), and
its ECO rounds gave the development build's result: 2 hold buffers in the first round
(-2.1 ps and -0.1 ps at FF before), routed in one pass, and nothing to change in the second.

``signoff run signoff/dmr.toml --record`` (``make signoff-base``) on it:

.. code-block:: text

   SIGNOFF PASS dmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=400 bench_direct_cycles=64 bench_result_cycles=449
   bench_pass_cycles=1 synth_cells=1.2651e+05 die_area_um2=49386 core_area_um2=48372
   cell_area_um2=19944 wire_length_um=8.5386e+05 power_mw=71.355 period_ns=0.943
   setup_slack_ns=0.011992 hold_slack_ns=0.001615 timed_endpoints=1.2607e+05 exceptions=1
   excepted_endpoints=0

It ran from 22:49:40 to 23:13:26 (23.8 min) and wrote its figures to ``runs/signoff.csv``.
These are the figures of the development build's sign-off of the same database, and the
power of release 1.1's release run.

Functional ECO
--------------

The netlist comparison matched 25,852 registers and found 28 changed and 78 new ones; the
edit carried 542 cells of the patched netlist.

.. code-block:: text

   netlist difference: common 25852 structure 18914 proven 6910 changed 28 clocks 0 new 78 removed 0 cells 542 paired 9 renamed 17 anchors 66
   cells added 660, cells removed 102, cells resized 0, nets changed 921
   78 new flops on 24 clock leaves
   29 start nets feed the patch through an isolation buffer
   after edits, patch paths: setup slack -194.7 ps at the slow corner, hold slack 6.7 ps at the fast corner
   after repair round 1, patch paths: setup slack 21.2 ps at the slow corner, hold slack 11.8 ps at the fast corner
   after repair round 2, patch paths: setup slack 25.6 ps at the slow corner, hold slack 11.8 ps at the fast corner
   492 routed nets over new cells lost their detailed wires
   164 routed nets changed their pins and lost their detailed wires

The new flops join chain 0 (12) and chain 1 (66) in pairs, so chains 0 and 1 hold 3,082 and
3,137 flops and keep their parity; the other six are unchanged.

Route (``flow/eco_route.tcl``, 8 threads, checks in two sessions of 4 threads):

.. list-table::
   :header-rows: 1

   * - pass
     - nets
     - router violations by iteration
     - checker markers, new
     - route / checks
     - peak (route, one check session)
   * - 1
     - 1,316 open, 131,210 held
     - 1,562, 165, 175, 1, 1, 0
     - 6 (of 417; 29 in the routed start, 382 inside their own metal)
     - 8.3 / 8.0 min (checks and reference)
     - 14.2 GB, 14.1 GB
   * - 2
     - 11 routed from scratch, 1,396 freed, 131,119 held
     - 42, 0
     - 2, both drawn again in the same place
     - 7.5 / 3.8 min (reference taken from pass 1)
     - 15.3 GB, 13.5 GB

The two markers that the router drew again are corner spacing between two nets each, on M4
between ``eco_rate_net_89873`` and ``eco_rate_net_89892`` at (56.078, 83.784) and on M3
between ``_035261_`` and ``_035327_`` at (51.858, 79.469). The route ended there, as its rule
says, and left them to sign-off's routing check, which reported 0 rule violations on the
finished layout (below). The whole-design fallback was not needed.

Timing of the ECO's layout, from the ECO's own timing step (flow's SPEF) and from sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.1 rebuilt)
     - after the edit, placement estimates for the changed nets
     - ECO's layout, routed
   * - setup at SS, ECO timing step
     - +12.0 ps
     - -194.7 ps (43 endpoints), +12.0 ps after repair (patch +25.6 ps)
     - +10.9 ps, on the patch
   * - hold at FF, ECO timing step
     - +1.6 ps
     - +1.6 ps (patch +11.8 ps)
     - +1.4 ps (patch +11.7 ps)
   * - hold at SS, ECO timing step
     - +11.7 ps
     - +11.7 ps
     - +11.7 ps
   * - setup at SS, sign-off
     - +11.992 ps
     -
     - +10.948 ps, ``u_satd.total[1]`` to ``u_select.minimum_score[13]``
   * - hold at FF, sign-off
     - +1.615 ps
     -
     - +1.534 ps, ``west_fill_data[42]`` to ``u_chain.east_fill_data[42]``
   * - power on the workload at TT, sign-off
     - 71.355 mW
     -
     - 71.506 mW

The ECO's timing step reads the flow's SPEF with both corners loaded, and sign-off its own
extraction one corner at a time; here the two differ by 0.2 ps or less.

Sign-off
--------

``signoff run signoff/dmr_rate.toml --record`` (``make signoff-run``, beside the views and
own checks, 23:13:44 to 23:37:46) gave:

.. code-block:: text

   SIGNOFF PASS dmr_rate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=400 bench_direct_cycles=64 bench_result_cycles=449
   bench_pass_cycles=1 synth_cells=1.269e+05 die_area_um2=49386 core_area_um2=48372
   cell_area_um2=20018 wire_length_um=8.5934e+05 power_mw=71.506 period_ns=0.943
   setup_slack_ns=0.010948 hold_slack_ns=0.001534 timed_endpoints=1.2646e+05 exceptions=1
   excepted_endpoints=0

The goals: power 71.506 mW (at most 86.8), cells_added 660 (at most 700), cells_removed 102
(at most 102), nets_rerouted 1,400 (at most 2,000); frozen passed on ports, pins, pin order,
outline, placement and clock tree, with 0 names of its except list unused.

Power on the workload at TT, by sign-off's groups:

.. list-table::
   :header-rows: 1

   * - group
     - base (mW)
     - ECO's layout (mW)
     - change (mW)
   * - total (``power_mw``)
     - 71.355
     - 71.506
     - +0.151 (+0.2%)
   * - clock
     - 12.080
     - 12.109
     - +0.029
   * - SRAMs (macro, with the fixed 16 mW)
     - 19.882
     - 19.882
     - 0
   * - sequential
     - 15.802
     - 15.905
     - +0.103
   * - combinational
     - 23.592
     - 23.610
     - +0.018
   * - internal / switching / leakage
     - 35.02 / 19.15 / 1.18
     - 35.13 / 19.20 / 1.18
     -

Other sign-off figures: hold +1.5 ps at FF, +7.1 ps at TT, +11.7 ps at SS (both modes);
setup +10.9 ps at SS, +178.2 ps at TT, +236.0 ps at FF; clock slew at TT 44.1 ps; mean clock
arrival at the port registers 280.6 ps at SS, 222.9 ps at TT, 192.1 ps at FF, the farthest
26.3 ps from it at SS in the mode ``func`` (limit 47.15 ps); static IR drop 0.45% (3.12 mV);
DRC 0 on the sampled windows; routing 0 opens, 0 shorts, 0 rule violations over 132,526
nets, 859,338 um of wire; 126,905 cells after synthesis, 131,698 placed, standard cell area
20,018 um2.

Own checks (``make own-checks`` with the ECO's layout): check-clock 336.3 / 67.4 ps at SS and
233.1 / 50.1 ps at FF (insertion / skew, both modes); check-vt 6.2% SLVT (8,176 of 131,698
cells); check-pins 176 pairs matched, no fault; check-pair setup +394.1 ps at SS, hold
+82.7 ps at FF over 176 paths; check-views within 0.2 ps at SS, TT and FF over 870 figures each; the abstract check; check-scan, which
traced the eight chains to the lengths and parities that *dmr interface* states (chain 0
3,082, chain 1 3,137) and passed the shift simulation; the floorplan check (starting
utilization 53.8%).

check-fourstate failed: ``make signoff`` gave it release 1.2's main bench
(``build/rate/tb/dmr_tb.sv``) as ``FOURSTATE_TB`` in place of its four-state bench, and Icarus
stopped with ``Unable to find the root module "fourstate_tb"``. This made ``make signoff``
exit 1. Run by hand on the same build with the four-state bench
(``build/rate/tb/fourstate_tb.sv``) and the same RTL, it passed: 1,407 cycles checked, 548
result words, 0 cycles with an unknown. Commit b27f927 makes ``make signoff`` pass that
bench. The release run is therefore not a passing ``make signoff``, and release 1.2 is not
released by it.

Release bars
------------

``signoff run signoff/dmr_rate.toml --release --out build/signoff/release`` on the same build,
23:46 to 00:08, from the release run's clone, gave ``SIGNOFF PASS dmr_rate: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with ``release`` true in its report, nothing
open, and its figures within 2% of those that the release run had recorded (``record``, 18
of 18 items). The base's ``--release`` run was not made: the base is not handed off.

After the run
-------------

On the same build, after ``make signoff`` had ended, from the commit that carries this record:

- ``make check-fourstate`` with release 1.2's four-state bench and RTL: PASS (above).
- ``make check-clock CLOCK_CORNERS=TT``: insertion 268.6 ps and skew 55.4 ps at TT, both
  modes, PASS.
- ``make check-pins`` on the LEF abstract (``build/views/dmr.lef``): 176 pairs matched, no
  fault, PASS.
- ``make port-figures`` with sign-off's extraction of each corner and the views' models: the
  port and ``scan_enable`` tables and the models' port arcs and ``clk`` capacitance (10.51,
  10.70 and 11.00 fF at SS, TT and FF) in *dmr integration*. Its slack of the worst path of
  each group equals sign-off's where sign-off names the same path (hold +1.5 ps at FF on
  ``west_fill_data[42]``, output hold +45.6 ps on ``result_data[44]``, setup +2,395.3 ps in
  the mode ``shift`` at SS on an SE pin).
- ``make picture`` from the ECO's layout, with the base's final DEF as the start: 660 ECO
  cells marked (``runs/route.png``).
- ``make power-estimate`` on the ECO's layout and ``make power-groups`` of sign-off's
  per-instance power: section Power by unit.

``runs/signoff.csv`` is the one that the two ``--record`` runs of this build wrote.

Items of release 1.2
--------------------

- The change (RATE packet, score with the rate term, the best word's rate field): signed off
  on this build, ``SIGNOFF PASS dmr_rate`` with 29 checks, equivalence of the final netlist to
  the patched RTL's synthesis, and the bench with its new cases on the RTL and both netlists.
- E1, route and memory: met. Every ECO route ran in processes of its own, the base's in one
  pass (11.1 min, 15.1 GB), the functional ECO's in two (28.0 min, 15.3 GB); no swap.
- E2: met. The twelve runs of release 1.1 pass on the patched RTL and its netlists.
- E3: met. The new flops went into chains 0 and 1 in pairs; check-scan traced the lengths
  and parities that *dmr interface* states, and the shift simulation passed.
- ECO size goals, set before this run: met (660, 102 and 1,400 against 700, 102 and 2,000).
- The base's sign-off, since its database differs from release 1.1's: ``SIGNOFF PASS dmr``,
  28 checks.
- The release run itself: not met. ``make signoff`` exited 1 on check-fourstate's call,
  although that check passes on this build with its own bench. A release run of b27f927 is
  needed.
- Carried items: the port slack, port arc and ``scan_enable`` tables, the clock check at TT,
  the pin check on the abstract and the ``clk`` capacitance come from this build, and so
  does power by unit (section Power by unit).

Power by unit
-------------

``make power-estimate`` on the ECO's final database (23:56 to 00:13, after ``make signoff``
had ended; Verilator build 9.5 min at 3.8 GB, workload 4.7 min, power 2.6 min) wrote the
units map, and gave 71.384 mW in all with release 1.1's workload bench, 0.17% under sign-off.
``make power-groups`` then grouped sign-off's own ``power/instances.tsv`` of this run by that
map. Sign-off's groups are split here by unit, and its combinational group is split into
logic (17.445 mW) and repair and hold buffers (6.165 mW):

.. list-table::
   :header-rows: 1

   * - group
     - mW
   * - SRAM macros (with the fixed 16 mW)
     - 19.882
   * - clock network: clock buffers / clock gates
     - 11.728 / 0.381
   * - sequential: ``u_interp.u_lane1`` / ``u_interp.u_lane0`` / ``u_satd`` / ``u_fill``
     - 4.994 / 4.307 / 1.623 / 1.500
   * - sequential: ``u_colloc`` / ``u_command`` / ``u_result`` / ``u_select``
     - 1.242 / 0.652 / 0.513 / 0.075
   * - combinational logic: ``u_interp.u_lane1`` / ``u_interp.u_lane0`` / ``u_satd``
     - 8.016 / 7.015 / 1.968
   * - combinational logic: all other units
     - 0.446
   * - repair buffers: ``u_interp.u_lane1`` / ``u_interp.u_lane0`` / all others
     - 2.712 / 1.838 / 1.541
   * - hold buffers
     - 0.074
   * - total
     - 71.506

The rate term's units stay small: ``u_select`` takes 0.090 mW in all and ``u_result``
0.559 mW, against 0.151 mW that the whole layout gained over the base. The largest clock gate
subtree is still ``u_interp.u_lane0.g_bank_row[0].u_active_gate`` with its 19 copies,
0.398 mW.
