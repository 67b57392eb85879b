Release run of 90625d5
======================

The second release run of release 1.1: one ``make signoff`` of commit 90625d5 in a fresh
clone of the repository, with ``build/`` linked to an empty folder, on 8 threads, started
at 01:56, 53 minutes into a session. It carries every change of release 1.1 (run record
*Power recovery for release 1.1*), the hold margin of 7 ps at global route (run record
*Release run of 9d2af57*), and two changes to the clock tree stage from the run record
*Clock tree: routed arrivals against the tree stage*: the tree builder's non-default rule
comes off the gated trees' nets, and an ungated register that the builder hangs on an upper
level of the tree gets a pad up to the earliest leaf.

A run of be5f01a (the first of those two changes only) was started at 01:20 and stopped by
hand in global placement at 01:55, when the second change had been shown at the tree stage;
nothing of it is used here.

Stages
------

Times are from the flow's logs (``Elapsed time`` of each step); the router's own figures
are from its log.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4.4 min
     - 23,946 um2, the same netlist as the release run of 9d2af57 (same checksum)
   * - floorplan
     - 2.0 min
     -
   * - placement
     - 53.1 min (global placement 43.8 min)
     - the same database as the release run of 9d2af57 (same checksum)
   * - clock tree
     - 13.7 min
     - 443 gates; non-default rule kept on 12 ungated nets, cleared on 886; one pad on
       ``u_interp.u_lane0.pred[23]``; 269 pads of 21.4 ps on the gates (138 before);
       2,144 hold buffers (3,017 before), 302 slew buffers
   * - global route
     - 22.3 min (repair_timing 13.3 min)
     - no overflow; setup +0.70 ps; 1,120 hold buffers at the 7 ps margin (1,259 before)
   * - detailed route
     - 58.3 min (router 54.5 min), peak 43.7 GB
     - 0 violations; 29,905 after iteration 0 (19.8 min), 2,614 after iteration 1
       (22.3 min)
   * - fill, final report and GDS
     - 11.5 min (report 10.8 min)
     - 136,083 cells, standard cell area 20,087.5 um2 (release 1.0: 20,656)
   * - ECO, first round
     - about 41 min (detailed route 34.7 min, peak 47.1 GB)
     - no clock, setup or slew change; 2 hold buffers; 47 nets rerouted, over the whole
       design; 0 violations
   * - final report of the first round
     - 11.0 min
     -
   * - ECO, second round
     - 4 min
     - nothing to change
   * - final report and GDS of the second round
     - 11.5 min
     -
   * - views, ``signoff run --record`` beside them, own checks
     - 38.0 min (sign-off 29.8 min)
     - ``SIGNOFF PASS``, 28 checks passed; every own check passed
   * - whole ``make signoff``
     - 4 h 32 min (01:56:04 to 06:28:28)
     - exit 0

Detailed route took 54.5 min against 200.7 min on the release run of 9d2af57, with the
same placement and the same gate trees, and 29,905 violations after the first iteration
against 33,412. The only difference at that stage is the non-default rule on 886 gated
nets. Release 1.0's route took 50 min.

Memory
------

The machine has 48.3 GB and, as installed, no swap. The flow's detailed route peaked at
43.7 GB. In the ECO's first round the router runs in the session that holds the timer and
both corners' parasitics, and it peaked at 47.1 GB, with 0.9 GB available on the machine at
05:08. A swap file of 16 GB was then added by hand (``swapon``), to keep the run from being
killed. The swap log shows 0 MB used for the rest of the run. The issue of the ECO's memory
is therefore open: its route still takes the whole design, and it needs the swap file's
headroom or less than the session's 47 GB.

Before and after the ECO
------------------------

From the ECO stage's own timing (flow's SPEF, both corners loaded):

.. list-table::
   :header-rows: 1

   * - figure
     - routed ``base``
     - after the first round
     - after the second round
   * - setup at SS
     - +12.0 ps
     - +12.4 ps
     - +12.4 ps
   * - hold at FF
     - -2.1 ps, 2 endpoints
     - +1.6 ps
     - +1.6 ps
   * - hold at SS
     - +11.7 ps
     - +11.6 ps
     - +11.6 ps
   * - worst slew
     - 28.2 ps under the limit, no pin over
     - the same
     - the same
   * - clock at SS, latest / earliest / skew
     - 336.2 / 268.8 / 67.4 ps
     - 
     - 336.3 / 269.3 / 66.9 ps
   * - SLVT share
     - 6.17% of 131,138 cells
     - 6.17%
     - 6.17%

The clock step made no swap in either round: the routed skew at SS is 67.4 ps, 12.6 ps under
the limit (release run of 9d2af57: 83.9 ps). The two hold misses were
``u_interp.u_lane0.g_bank_row[15].g_half[0].shadow_entries[49]/D`` (2.1 ps) and
``u_interp.u_lane1.g_bank_row[6].g_half[1].shadow_entries[90]/SI`` (0.1 ps); no flavour swap
on their paths helped, so each got a BUFx2 LVT.

Sign-off
--------

``signoff run --record`` (``make signoff-run``, beside the views and own checks) gave
``SIGNOFF PASS dmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, with these figures::

   bench_block_cycles=400 bench_direct_cycles=64 bench_result_cycles=449 bench_pass_cycles=1
   synth_cells=1.2651e+05 die_area_um2=49386 core_area_um2=48372 cell_area_um2=19944
   wire_length_um=8.5384e+05 power_mw=71.355 period_ns=0.943 setup_slack_ns=0.012441
   hold_slack_ns=0.001605 timed_endpoints=1.2607e+05 exceptions=1 excepted_endpoints=0

Power on the workload at TT, by sign-off's groups, against release 1.0's release run:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.0 (mW)
     - release 1.1 (mW)
     - change (mW)
   * - total (``power_mw``)
     - 96.452
     - 71.355
     - -25.10 (-26.0%)
   * - clock
     - 22.802
     - 12.080
     - -10.72
   * - SRAMs (macro, with the fixed 16 mW)
     - 33.971
     - 19.882
     - -14.09
   * - sequential
     - 15.818
     - 15.802
     - -0.02
   * - combinational
     - 23.861
     - 23.592
     - -0.27
   * - internal / switching / leakage
     - 
     - 35.02 / 19.15 / 1.18
     - 

The goal of at most 86.8 mW on ``power_mw`` passed (``goals``). The split of these groups by
unit was not made for this run: ``make power-groups`` needs the units map of a
``make power-estimate`` run, which was not run on this layout.

Other sign-off figures: hold +1.6 ps at FF, +7.0 ps at TT, +11.6 ps at SS (both modes);
setup +12.4 ps at SS, +197.5 ps at TT, +248.9 ps at FF; clock slew at TT 44.1 ps; clock
arrival at the port registers 280.3 ps at SS, 222.6 ps at TT, 191.9 ps at FF, with the
largest distance from the mean 33.1 ps (limit 47.15 ps); sign-off's clock skew 60.6 ps;
static IR drop 0.45% (3.12 mV); DRC 0 on the sampled windows; 853,838 um of wire.

Own checks (``make own-checks``, all PASS): check-clock 336.3 / 66.9 ps at SS and 233.0 /
50.2 ps at FF (insertion / skew, both modes); check-vt 6.2% SLVT (8,089 of 131,140 cells);
check-pins 176 pairs matched, no fault; check-pair setup +396.6 ps at SS, hold +82.7 ps at
FF over 176 paths; check-views within 0.2 ps at SS, TT and FF over 870 figures each; the
abstract, four-state, scan and floorplan checks (starting utilization 53.8%).

Release bars
------------

``signoff run signoff/dmr.toml --release --out build/signoff/release`` on the same build,
06:22 to 06:59, gave ``SIGNOFF PASS dmr: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with nothing open and the same figures as the recorded run.

Issue items
-----------

- Power: 71.355 mW against the goal of 86.8 mW and release 1.0's 96.452 mW: met, signed
  off on this run.
- Clock tree at its cause: the tree stage balanced the branches to 58.1 ps of skew at SS with
  placement estimates, 66.9 ps routed, and the ECO's clock step made no swap in either round.
  443 gates (release 1.0: 4,341 copies); clock slew at TT 44.1 ps.
- Hold at FF margin from the flow: open. The flow left two misses (2.1 and 0.1 ps) that the
  ECO mended with buffers; the routed clock departs from the estimate by gate, by -34 to
  -5 ps, which no margin at global route sees.
- Slew at FF: met, 28.2 ps under the limit at the routed layout, no ECO slew step used.
- ECO lookups through the timer: met (run record *ECO stage after release 1.0*); this run's ECO found
  and reported both hold endpoints by name.
- report_tns: explained (run record *ECO stage after release 1.0*); the stage's own sums read 2
  endpoints and -2.2 ps before the ECO, 0 after.
- Routed wires against estimates: diagnosed for the data path (run record *Routed wires
  against their estimates*) and the clock (run record *Clock tree: routed arrivals against
  the tree stage*); setup moved from +0.70 ps at global route to +12.0 ps routed.
- Incremental ECO reroute: open. The first round's 2 buffers and 47 nets took a
  whole-design detailed route of 34.7 min with a peak of 47.1 GB.
