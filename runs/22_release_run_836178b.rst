Release run of 836178b
======================

The release run of release 1.2: one ``make signoff`` of commit 836178b in a fresh clone of
the repository, with ``build/`` linked to an empty folder, every ORFS step on 8 threads,
started at 00:36, in the first minute of a session, on a machine of 15 cores and 48.3 GB
with no swap. Commit 836178b has the code of b27f927, which gives check-fourstate its
four-state bench (run record *Release run of 6bd2f3f*); the commits between them change
documents only. The run rebuilt release 1.1's base (flow and both ECO rounds), signed the
base off again since its database differs from release 1.1's by checksum, applied the rate
term as a functional ECO on the base's final database, and signed off the ECO's layout with
the views and own checks beside it. ``scripts/memwatch.py`` sampled every process of the run
every 2 s, and a second sampler the machine's free memory every 5 s from the start. No other
job ran on the machine until 06:15, when the figures of section After the run started beside
the run's last own checks.

Stages
------

Times and peaks of the flow's steps, up to the base's final report, are from their logs
(``Elapsed time``, ``Peak memory``); those of the ECO's processes and of the sign-off runs
are from the memory samples (wall time from a process's first to its last sample). Memory
figures are in GB of 2^30 bytes, as the kernel reports them; the machine has 47.2.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak of its largest process
     - result
   * - synthesis
     - 3.2 min
     - 0.8 GB
     -
   * - floorplan
     - 1.6 min
     - 1.2 GB
     -
   * - placement
     - 40.7 min (global placement 33.3 min)
     - 2.2 GB
     -
   * - clock tree
     - 10.2 min
     - 2.5 GB
     -
   * - global route
     - 17.9 min
     - 4.0 GB
     -
   * - detailed route
     - 45.8 min
     - 41.5 GB
     - 0 violations, 29,905 after iteration 0
   * - fill, final report and GDS
     - 10.0 min
     - 4.3 GB
     -
   * - base ECO, first round: edit
     - 4.0 min
     - 5.4 GB
     - 2 hold buffers, 47 nets without wires
   * - base ECO, first round: route
     - 11.7 min
     - 11.5 GB (route), 15.1 GB (checks, two sessions side by side, 29.5 GB together)
     - one pass: 47 nets routed, 131,921 held; router 155, 17, 20, 0 violations; checker
       278 markers in 6 tiles, 16 of them in the routed start and 262 inside their own metal
   * - base ECO, first round: timing and final report
     - 4.8 + 12.4 min
     - 4.5 GB
     -
   * - base ECO, second round, with report and GDS
     - 23.8 min
     - 4.5 GB
     - nothing to change
   * - patched RTL and its synthesis
     - 5.1 min
     - 0.6 GB
     -
   * - functional ECO: edit
     - 19.4 min
     - 7.4 GB
     - 660 cells added, 102 removed, 78 new flops
   * - functional ECO: route
     - 40.3 min
     - 15.4 GB (route), 14.1 GB (checks, 27.7 GB for two sessions side by side)
     - two passes, as in the release run of 6bd2f3f (below)
   * - functional ECO: timing
     - 5.3 min
     - 4.4 GB
     - every target met in the first round, no repair
   * - functional ECO: final report and GDS
     - 13.7 min
     - 4.4 GB
     -
   * - base sign-off (``make signoff-base``)
     - 33.0 min
     - 15.9 GB (a tile of the routing check); 11.5 GB (the sign-off command's own process)
     - ``SIGNOFF PASS``, 28 checks
   * - views, ``signoff run signoff/dmr_rate.toml --record`` beside them, own checks
     - 45.7 min (sign-off 32.5 min)
     - 17.7 GB (the sign-off command's own process); 15.9 GB (a tile of the routing check)
     - ``SIGNOFF PASS``, 29 checks; every own check passed
   * - whole ``make signoff``
     - 5 h 51 min (00:36:05 to 06:27:46)
     -
     - no error; every step passed (below)

Each stage took longer than in the release run of 6bd2f3f on the same machine (4 h 48 min in
all), by up to half for the ECO's route and the sign-off runs, with the same thread counts and
the same results; the machine's load from outside this run was not measured.

Memory
------

No swap was added, and the machine has none. The run's largest process was the base's
detailed route, 41.5 GB, when 4.9 GB stayed free, the least of the whole run.
Each ECO's route ran in processes of 15.4 GB at most, with two check sessions side by
side, and no process of either sign-off went above 17.7 GB.

Base and ECO against the release run of 6bd2f3f
-----------------------------------------------

Every database of this run that was compared has the checksum of the same database in the
release run of 6bd2f3f:

.. list-table::
   :header-rows: 1

   * - database
     - md5, both runs
   * - base, routed (``base/5_route.odb``)
     - b6350aafb2e074a2c5d90249b307d1c3
   * - base, after the first ECO round (``eco1/6_final.odb``)
     - 00e59cc837e61def8945e47a03beb1dc
   * - base, final (``eco/6_final.odb``), the ECO's start
     - 00e59cc837e61def8945e47a03beb1dc
   * - ECO's layout, final (``rate_eco/6_final.odb``), handed off
     - a5f0c7e6813f9188a90e232d207a160b

The synthesised netlists of the base and of the patched RTL are the same too (the patched
one up to the build folder's path in its source attributes). The GDS files were not compared
beyond their length, which is the same.

So the base, its two ECO rounds (2 hold buffers in the first, nothing to change in the
second), the functional ECO's edit (660 cells added, 102 removed, 78 new flops on 24 clock
leaves, chains 0 and 1 at 3,082 and 3,137 flops with their parity kept) and its route are
those of the run record *Release run of 6bd2f3f*, which gives their figures in full. The
ECO's logs differ from that run's only in paths, times and memory. Each route's method and
result:

.. list-table::
   :header-rows: 1

   * - route
     - method
     - result
     - time
     - peak (route, one check session)
   * - base, first ECO round
     - held nets, 47 nets routed, 131,921 held
     - one pass: router 155, 17, 20, 0 violations; checker 278 markers in 6 tiles, none new
     - 11.7 min (route 5.8 min, checks 5.8 min)
     - 11.5 GB, 15.1 GB
   * - base, second ECO round
     - nothing to route
     - 0 nets
     - under 1 min
     - 1.1 GB
   * - functional ECO, pass 1
     - held nets, 1,316 open, 131,210 held
     - router 1,562, 165, 175, 1, 1, 0 violations; checker 417 markers in 12 tiles, 6 new
     - 23.8 min (route 12.0 min, checks 11.8 min)
     - 14.2 GB, 14.1 GB
   * - functional ECO, pass 2
     - 11 nets routed from scratch, 1,396 freed, 131,119 held
     - router 42, 0 violations; checker 2 markers, both drawn again in the same place and left
       to sign-off's routing check
     - 16.4 min (route 10.8 min, checks 5.6 min)
     - 15.4 GB, 13.5 GB

Both ECOs' routes took the passes and gave the router and checker figures of the release run
of 6bd2f3f; the functional ECO's took 40.3 min here against 28.0 min there. Sign-off's
routing check reported 0 opens, 0 shorts and 0 rule violations on the ECO's layout. The
whole-design fallback was not needed.

Sign-off
--------

``signoff run signoff/dmr.toml --record`` on the rebuilt base (``make signoff-base``):

.. code-block:: text

   SIGNOFF PASS dmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=400 bench_direct_cycles=64 bench_result_cycles=449
   bench_pass_cycles=1 synth_cells=1.2651e+05 die_area_um2=49386 core_area_um2=48372
   cell_area_um2=19944 wire_length_um=8.5386e+05 power_mw=71.355 period_ns=0.943
   setup_slack_ns=0.011992 hold_slack_ns=0.001615 timed_endpoints=1.2607e+05 exceptions=1
   excepted_endpoints=0

It ran from 05:08:59 to 05:41:57 (33.0 min) and gave the figures of the release run of
6bd2f3f on the same database.

``signoff run signoff/dmr_rate.toml --record`` on the ECO's layout (``make signoff-run``,
beside the views and own checks):

.. code-block:: text

   SIGNOFF PASS dmr_rate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_block_cycles=400 bench_direct_cycles=64 bench_result_cycles=449
   bench_pass_cycles=1 synth_cells=1.269e+05 die_area_um2=49386 core_area_um2=48372
   cell_area_um2=20018 wire_length_um=8.5934e+05 power_mw=71.506 period_ns=0.943
   setup_slack_ns=0.010948 hold_slack_ns=0.001534 timed_endpoints=1.2646e+05 exceptions=1
   excepted_endpoints=0

It ran from 05:42:01 to 06:14:28 (32.5 min). Both ``--record`` runs wrote the figures of the
release run of 6bd2f3f, and ``runs/signoff.csv`` came out byte for byte the same.

The goals: power 71.506 mW (at most 86.8), cells_added 660 (at most 700), cells_removed 102
(at most 102), nets_rerouted 1,400 (at most 2,000); frozen passed on ports, pins, pin order,
outline, placement and clock tree.

Timing and power before and after the ECO, from sign-off's figures of the two runs above:

.. list-table::
   :header-rows: 1

   * - figure
     - base (release 1.1 rebuilt)
     - ECO's layout
   * - setup at SS
     - +11.992 ps
     - +10.948 ps, ``u_satd.total[1]`` to ``u_select.minimum_score[13]``
   * - hold at FF
     - +1.615 ps
     - +1.534 ps, ``west_fill_data[42]`` to ``u_chain.east_fill_data[42]``
   * - power on the workload at TT
     - 71.355 mW
     - 71.506 mW (goal at most 86.8 mW)
   * - standard cell area
     - 19,944 um2
     - 20,018 um2

Own checks (``make own-checks`` with the ECO's layout, in ``make signoff``): check-clock
336.3 / 67.4 ps at SS and 233.1 / 50.1 ps at FF (insertion / skew, both modes); check-vt 6.2%
SLVT (8,176 cells); check-pins 176 pairs matched, no fault; the abstract check; check-pair
setup +394.1 ps at SS, hold +82.7 ps at FF over 176 paths; check-views within 0.2 ps at SS,
TT and FF; check-fourstate with release 1.2's four-state bench, 1,407 cycles checked, 548
result words, 0 cycles with an unknown; check-scan, which traced the eight chains to the
lengths and parities that *dmr interface* states (chain 0 3,082, chain 1 3,137) and passed
the shift simulation; the floorplan check (starting utilization 53.8%). Each printed PASS.

Release bars
------------

``signoff run signoff/dmr_rate.toml --release --out build/signoff/release`` on the same build,
from the release run's clone, 06:28:10 to 07:07:20 (39.2 min, with the CI script running
beside it from 06:46), gave ``SIGNOFF PASS dmr_rate: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, with ``release`` true in its report, nothing open and nothing not
run, and its figures within 2% of those that the release run had recorded (``record``, 18 of
18 items). ``signoff/pending`` is empty. The base's ``--release`` run was not made: the base
is not handed off.

CI: ``.ci/run`` on a fresh clone of 22823e6 (this record's first commit; the code of
836178b), with ``CI=true`` and an empty ``HOME``, passed in 1,152 s after the tools, every
part with exit 0, beside the ``--release`` run.

After the run
-------------

On the same build, from 06:15, while ``make signoff`` ran its last own checks (the scan shift
simulation, the pair and the views checks), from the commit that carries this record:

- ``make check-clock CLOCK_CORNERS=TT``: insertion 268.6 ps and skew 55.4 ps at TT, both
  modes, PASS.
- ``make check-pins`` on the LEF abstract (``build/views/dmr.lef``): 176 pairs matched, no
  fault, PASS.
- ``make port-figures`` with sign-off's extraction of each corner and the views' models: every
  figure equals that of the release run of 6bd2f3f, which *dmr integration* gives (port and
  ``scan_enable`` tables, port arcs, ``clk`` capacitance 10.51, 10.70 and 11.00 fF at SS, TT
  and FF).
- ``make picture`` from the ECO's layout, with the base's final DEF as the start: 660 ECO
  cells marked; ``runs/route.png`` came out byte for byte the same as before.
- ``make power-estimate`` on the ECO's layout and ``make power-groups`` of sign-off's
  per-instance power: section Power by unit.

``runs/signoff.csv`` is the one that the two ``--record`` runs of this build wrote.

Items of release 1.2
--------------------

- The change (RATE packet, score with the rate term, the best word's rate field): signed off
  on this build, ``SIGNOFF PASS dmr_rate`` with 29 checks, with equivalence of the final
  netlist to the patched RTL's synthesis and the bench with its new cases on the RTL and both
  netlists.
- E1, route and memory: met. Every ECO route ran in processes of its own, the base's in one
  pass (11.7 min, 15.1 GB), the functional ECO's in two (40.3 min, 15.4 GB); no swap, and at
  least 4.9 GB free through the whole run.
- E2: met. The twelve runs of release 1.1 pass on the patched RTL and its netlists (sign-off's
  bench and gate-level simulation).
- E3: met. The new flops are in chains 0 and 1 in pairs; check-scan traced the lengths and
  parities that *dmr interface* states, and the shift simulation passed.
- ECO size goals, set before the release run of 6bd2f3f and not moved: met (660, 102 and 1,400
  against 700, 102 and 2,000).
- The base's sign-off, since its database differs from release 1.1's: ``SIGNOFF PASS dmr``,
  28 checks.
- The release run: ``make signoff`` from a clean checkout passed, every own check with it,
  and ``signoff run signoff/dmr_rate.toml --release`` then passed with nothing open.
- Carried items: the port slack, port arc and ``scan_enable`` tables, the clock check at TT,
  the pin check on the abstract and the ``clk`` capacitance come from this build and equal
  those of the release run of 6bd2f3f; power by unit, section Power by unit.

Power by unit
-------------

``make power-estimate`` on the ECO's final database (06:15 to 06:42; Verilator build 15.9 min
at 3.8 GB, workload 7.2 min, power 3.5 min) wrote the units map, and gave 71.384 mW in all
with release 1.1's workload bench, 0.17% under sign-off. ``make power-groups`` then grouped
sign-off's own ``power/instances.tsv`` of this run by that map. Both gave the figures of the
release run of 6bd2f3f. Sign-off's groups are split here by unit, and its combinational group is split into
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
