Release run
===========

The release run is one ``make signoff`` of commit f646920 in a fresh clone of the repository,
with ``build/`` linked to an empty folder, on 8 threads. It started at the beginning of a
session and ran the flow to GDS, both ECO rounds, the views, ``signoff run signoff/dmr.toml
--record`` and every own check, in 4 h 22 min. It is the first run of the flow of ac33752 from
synthesis on: the closure run's placement had been made before that commit's slew and load
margins were in the flow (run record *Closure run*).

Verdicts::

   signoff run --record:  SIGNOFF PASS dmr: 28 passed; not applicable: frozen, antenna,
                          rebuilt, levels, faults, record
   own checks:            check-clock FAIL (skew 82.0 ps at SS in both modes, limit 80 ps);
                          pins, Vt, four-state, scan, pair, views and floorplan PASS
   make signoff:          exit 2, from check-clock

So the release run is not signed off at the requirements' targets, and release 1.0 was not
made from it. Sign-off passed every check that it makes; the miss is in the clock skew, which
the project measures itself.

Stages
------

Times are from the files' write times and the flow's logs.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.3 min
     - 125,976 cells; netlist identical to the closure run's
   * - floorplan
     - 1.6 min
     - starting utilization 53.7%; identical to the closure run's
   * - placement
     - 37.1 min (global placement 30.7 min)
     - global placement identical to the closure run's; the repair after it differs, since
       it now has the 15% slew and 10% load margins
   * - clock tree
     - 5.6 min
     - 1,726 hold endpoints at the tree stage (closure run 1,845), 2,125 hold buffers
   * - global route
     - 11.5 min
     - no overflow, worst slack +1.5 ps (closure run -1.9 ps), no hold miss
   * - detailed route
     - 48.3 min (router 47 min 56 s), peak 44.3 GB, no swap
     - 0 violations after 8 iterations (31,715 after the first)
   * - final report and GDS
     - 7.8 min
     - setup -13.4 ps at SS, hold -1.4 ps at FF, 32 pins over the slew limit (ECO's reading)
   * - ECO, first round (variant ``eco1``)
     - 35 min (detailed route 1,665 s)
     - 5 setup and 2 slew swaps, 3 slew and 8 hold buffers, 372 nets rerouted, 0 violations:
       setup +12.1 ps, hold -0.1 ps at FF, no slew pin over
   * - ECO, second round (variant ``eco``)
     - 49 min with report and GDS (detailed route 1,740 s)
     - 1 hold buffer, 32 nets rerouted, 0 violations: setup +12.5 ps, hold +0.3 ps at FF
   * - views
     - 19 min
     - GDS, LEF (abstract check PASS), netlist, SPEF, both SDC, Liberty at SS, TT and FF
   * - sign-off
     - 26 min
     - SIGNOFF PASS, 28 passed
   * - own checks
     - 18 min
     - all pass but check-clock

Sign-off figures
----------------

From ``build/signoff/dmr/report.json`` of the run; runs/signoff.csv holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - closure run (README before this run)
   * - setup, func, SS / TT / FF
     - +12.5 / +147.0 / +215.4 ps
     - +10.7 ps at SS
   * - hold, func, SS / TT / FF
     - +19.3 / +7.6 / +0.3 ps
     - +14.0 / +5.7 / +0.06 ps
   * - worst slew (limit 320 ps)
     - 307.0 ps at SS, 319.5 ps at FF, no pin over
     - no pin over
   * - clock slew at the register pins, TT (limit 60 ps)
     - 30.4 ps
     - 32.5 ps
   * - port register clock against the mean, SS (limit 47.15 ps)
     - 16.2 ps, mean 269.4 ps
     - 17.0 ps, mean 270.7 ps
   * - static IR drop (limit 3%)
     - 0.55% on VDD and VSS
     - 0.60% on VSS
   * - power on the workload, TT
     - 96.45 mW
     - 96.48 mW
   * - cell area, wire length
     - 20,656 um2, 899,730 um
     - 20,682 um2, 900,370 um
   * - placed cells, SLVT share
     - 132,019, 7.9%
     - 132,355, 7.9%
   * - routing, DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants
     - pass
     - pass

Hold at FF is again nearly nil (+0.3 ps, a shadow-to-active bank link in lane 1), and the
worst slew at FF is 0.5 ps under its limit, on the test enable of a split clock gate.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release run
     - closure run
   * - check-clock, insertion at SS / FF
     - 318.0 / 217.9 ps (limit 350 ps)
     - 317.5 / 219.2 ps
   * - check-clock, skew at SS / FF
     - **82.0** / 56.0 ps (limit 80 ps): FAIL at SS in both modes
     - 66.1 / 47.6 ps
   * - check-pins
     - 176 pairs, no fault
     - 176 pairs
   * - check-vt
     - SLVT 7.9% of 132,019 cells
     - 7.9%
   * - check-fourstate
     - no unknown in 1,406 cycles
     - pass
   * - check-scan
     - 8 chains of 3,070 or 3,071 flops, 256 bits each, no short hold of ``scan_enable``
     - pass
   * - check-pair
     - setup +381.7 ps at SS, hold +106.0 ps at FF, 176 paths each
     - +385.2 / +113.4 ps
   * - check-views
     - within 0.3 ps at SS, TT and FF, 870 figures each
     - within 0.3 ps
   * - check-floorplan
     - clean, starting utilization 53.7%
     - 53.7%

Clock skew
----------

The project's clock check takes the spread of the late clock arrival at SS over every register
and SRAM clock pin. We listed all 24,577 arrivals of the release layout in a separate session
of the same kind. One register, ``u_interp.u_lane1.g_bank_row[13].g_half[1].shadow_entries[74]``,
arrives at 236.0 ps. It is the only register on its clock gate copy
(``u_shadow_gate.u_icg_split19``, an ICGx4 SL). Nine registers of lane 1's row gate copy
``u_row_gate.u_icg_split16`` follow at 239.3 to 239.9 ps, and every other pin arrives at
260.4 ps or later. The latest, on ``u_satd.g_slot_word[2].u_clock_gate.u_icg_split7``, arrive
at 318.0 ps. Without those ten registers the spread is 57.6 ps.

The cause is the clock gate split: a copy that drives one or a few registers switches faster
than a loaded one, and the tree builder, which builds a tree only on the port's net, does not
balance the gated branches against each other. The closure run had the same kind of copies,
but its placement put the earliest register 14 ps later.

The fix is a clock step at the start of the ECO stage (``flow/eco.tcl``, CLOCK SKEW): every
clock cell that drives a clock pin arriving more than 72 ps before the latest goes from SL to
L. That keeps every wire, and the setup, hold and slew steps that follow see the new
arrivals. A trial of the two swaps on the release layout, in a separate session, moved the
shadow register from 236.0 to 240.9 ps and the row gate's registers from 239.3 to 245.8 ps,
a spread of 77.1 ps.

The step was then run as a third ECO round on the release run's result, in a build folder of
its own (see *Third round with the clock step* below). That result is not a ``make signoff``
from a clean checkout, so it cannot be released either.

Third round with the clock step
-------------------------------

The round made the two swaps above and nothing else: no setup, hold or slew miss was left to
mend, so it kept every wire. Its log::

   [INFO FLW-0177] before ECO, clock at the slow corner: latest 318.0 ps, earliest 236.0 ps,
                   skew 82.0 ps over 24577 pins
   [INFO FLW-0170] skew u_interp.u_lane1.g_bank_row[13].g_half[1].u_shadow_gate.u_icg_split19:
                   ICGx4_ASAP7_75t_SL to ICGx4_ASAP7_75t_L, 236.0 to 240.9 ps
   [INFO FLW-0170] skew u_interp.u_lane1.u_row_gate.u_icg_split16: ICGx4_ASAP7_75t_SL to
                   ICGx4_ASAP7_75t_L, 239.9 to 246.4 ps
   [INFO FLW-0178] after clock swaps, clock at the slow corner: latest 318.0 ps, earliest
                   240.9 ps, skew 77.1 ps

The report and GDS steps then ran as in the ECO recipe, the views with ``make views``, and the
whole sign-off and every own check on the result:

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - third round
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - setup at func/SS, hold at FF
     - +12.5 ps, +0.3 ps
     - +12.5 ps, +0.3 ps
   * - power on the workload, TT
     - 96.453 mW
     - 96.452 mW
   * - check-clock, insertion at SS / FF
     - 318.0 / 217.9 ps
     - 318.0 / 217.9 ps
   * - check-clock, skew at SS / FF (limit 80 ps)
     - 82.0 / 56.0 ps, FAIL
     - 77.1 / 53.5 ps, PASS
   * - check-pins, check-vt, check-fourstate, check-scan, check-floorplan
     - PASS
     - PASS
   * - check-pair, setup at SS / hold at FF
     - +381.7 / +106.0 ps
     - +381.7 / +106.0 ps
   * - check-views
     - within 0.3 ps
     - within 0.3 ps

The skew passes with 2.9 ps to spare. A register on the row gate copy is now the earliest at
FF, and the shadow register at SS. The timing figures do not move, because the ten
registers behind the two copies lie on no critical path.

The views of this round were also written with ``make -j3 views`` into a second folder. The
models, LEF, netlist and SDC came out byte for byte as the serial ones, and the SPEF differs
only in its date line, in 7 min against 19.

Not done
--------

- Release 1.0. It needs a ``make signoff`` from a clean checkout of a commit with the clock
  step, with every own check passing, then ``signoff run signoff/dmr.toml --release``. That
  run was made later, on commit b097902 (run record *Release 1.0*).
- The cause in the tree itself: balancing the split gates' branches at the clock tree stage,
  so that no copy with one register leaves the others 20 ps behind.
