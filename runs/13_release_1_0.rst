Release 1.0
===========

Release 1.0 is commit b097902. Its release run is one ``make signoff`` of that commit in a
fresh clone of the repository, with ``build/`` linked to an empty folder, on 8 threads. It
started at the beginning of a session and ran the flow to GDS, both ECO rounds, the views,
``signoff run signoff/dmr.toml --record`` and every own check, in 3 h 45 min. The flow is
that of f646920 (run record *Release run*) with two changes: the ECO stage starts with the
clock step (``flow/eco.tcl``, CLOCK SKEW), and ``make signoff`` runs sign-off beside the views
and own checks.

Verdicts::

   signoff run --record:   SIGNOFF PASS dmr: 28 passed; not applicable: frozen, antenna,
                           rebuilt, levels, faults, record
   own checks:             pins, clock, Vt, four-state, scan, pair, views and floorplan PASS
   make signoff:           exit 0
   signoff run --release:  SIGNOFF PASS dmr: 29 passed; not applicable: frozen, antenna,
                           rebuilt, levels, faults (the record check compared 16 figures with
                           runs/signoff.csv and passed)

The ``--release`` run ran in the same clone after ``make signoff``, on the same build, in
22 min 38 s, with its output in ``build/signoff/release``. Its report has ``release`` true and
nothing in ``not_run``.

Stages
------

Times are from the write times of the flow's logs and the run's own log. Synthesis,
floorplan, placement, the clock tree, global route, detailed route and the final report gave
the same files as the release run of f646920. The netlist and the databases of each stage up
to ``6_final.odb`` have the same checksums, and only the GDS differs. Detailed routing again
left 31,715 violations after its first iteration and none at the end.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3.3 min
     - 125,976 cells
   * - floorplan
     - 1.5 min
     - starting utilization 53.7%
   * - placement
     - 36.2 min (global placement 30.2 min)
     - 
   * - clock tree
     - 5.9 min
     - 
   * - global route
     - 11.2 min
     - no overflow
   * - detailed route
     - 49.9 min (2,995 s), peak 43.5 GB, no swap
     - 0 violations
   * - final report and GDS
     - 7.7 min
     - 
   * - ECO, first round (variant ``eco1``), with its report
     - 40.3 min (detailed route 1,654 s)
     - 2 clock, 5 setup and 2 slew swaps, 11 buffers, 0 violations: setup +12.1 ps at SS,
       hold -0.1 ps at FF, no slew pin over
   * - ECO, second round (variant ``eco``), with report and GDS
     - 40.7 min (detailed route 1,692 s)
     - 1 hold buffer, 0 violations: setup +12.5 ps at SS, hold +0.3 ps at FF, no slew pin over
   * - views
     - 8.5 min
     - GDS, LEF (abstract check PASS), netlist, SPEF, both SDC, Liberty at SS, TT and FF
       (about 400 s each, side by side)
   * - sign-off (beside the views and own checks)
     - 24.4 min
     - SIGNOFF PASS, 28 passed
   * - own checks
     - 19.8 min
     - all pass

The clock step of the first ECO round, from its log::

   [INFO FLW-0177] before ECO, clock at the slow corner: latest 318.4 ps, earliest 236.3 ps,
                   skew 82.2 ps over 24577 pins
   [INFO FLW-0170] skew u_interp.u_lane1.g_bank_row[13].g_half[1].u_shadow_gate.u_icg_split19:
                   ICGx4_ASAP7_75t_SL to ICGx4_ASAP7_75t_L, 236.3 to 241.2 ps
   [INFO FLW-0170] skew u_interp.u_lane1.u_row_gate.u_icg_split16: ICGx4_ASAP7_75t_SL to
                   ICGx4_ASAP7_75t_L, 241.6 to 248.1 ps
   [INFO FLW-0178] after clock swaps, clock at the slow corner: latest 318.4 ps, earliest
                   241.2 ps, skew 77.3 ps

These are the two swaps that the third ECO round on the layout of f646920 made (run record
*Release run*). The ECO reads the clock with its own parasitics; the project's clock check on
the final layout reads 77.1 ps.

Sign-off figures
----------------

From ``build/signoff/dmr/report.json`` of the run; runs/signoff.csv holds the recorded figures.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release run of f646920 (README before this run)
   * - setup, func, SS / TT / FF
     - +12.5 / +147.0 / +215.4 ps
     - the same
   * - hold, func, SS / TT / FF
     - +19.3 / +7.6 / +0.3 ps
     - the same
   * - worst slew (limit 320 ps)
     - 307.0 ps at SS, 309.3 ps at TT, 319.5 ps at FF, no pin over
     - the same
   * - clock slew at the register pins, TT (limit 60 ps)
     - 30.4 ps
     - the same
   * - port register clock against the mean, func, SS (limit 47.15 ps)
     - 16.2 ps, mean 269.5 ps
     - 16.2 ps, mean 269.4 ps
   * - static IR drop (limit 3%)
     - 0.55% (3.8 mV) on VDD and VSS
     - the same
   * - power on the workload, TT
     - 96.452 mW
     - 96.453 mW
   * - cell area, wire length
     - 20,656 um2, 899,730 um
     - the same
   * - placed cells, SLVT share
     - 132,019, 7.9%
     - the same
   * - routing, DRC, LVS, equivalence, gate-level simulation, bench, coverage, mutants
     - pass
     - pass

The two swaps change no wire and no cell count, and the ten registers behind them lie on no
critical path, so every timing figure is that of the earlier run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release run of f646920
   * - check-clock, insertion at SS / FF (limit 350 ps)
     - 318.0 / 217.9 ps
     - 318.0 / 217.9 ps
   * - check-clock, skew at SS / FF (limit 80 ps)
     - 77.1 / 53.5 ps, in both modes
     - 82.0 / 56.0 ps, FAIL at SS
   * - check-clock, worst clock slew along the tree, SS / FF
     - 65.2 / 58.5 ps, at ``clkbuf_leaf_149_clk/A``
     - 
   * - check-pins
     - 176 pairs matched, no fault
     - the same
   * - check-vt
     - SLVT 7.9% of 132,019 cells (10,426 SL, 121,593 L)
     - the same
   * - check-fourstate
     - no unknown in 1,406 cycles, 547 result words
     - the same
   * - check-scan
     - 8 chains of 3,070 or 3,071 flops (24,565), 256 bits delivered on each, no short hold of
       ``scan_enable``
     - the same
   * - check-pair
     - setup +381.7 ps at SS, hold +106.0 ps at FF, 176 paths each, none unconstrained
     - the same
   * - check-views
     - within 0.3 ps at SS and TT and 0.2 ps at FF, 870 figures each
     - within 0.3 ps
   * - check-floorplan
     - clean, starting utilization 53.7%
     - the same

The README's table was that of the release run of f646920. Every figure in it is the same
here except the clock skew, which now passes (77.1 ps against 82.0 ps). The README now names
this run for every figure.

Exit criteria
-------------

- SIGNOFF PASS with every target met: met. ``signoff run --record`` and ``--release`` passed,
  and every own check passed.
- West and east pins matching in offset, layer and width: met. check-pins matched 176 pairs
  on the final layout.
- Two abutted instances, timed with the models: met. check-pair timed 176 chained paths each
  way: setup +381.7 ps at SS, hold +106.0 ps at FF.

Margins that are left
---------------------

- Hold at FF passes by 0.3 ps, on a link from a shadow to an active bank register in lane 1.
- The worst slew at FF is 319.5 ps against 320 ps, on the test enable of a split clock gate.
- The skew passes by 2.9 ps; its cause, a gate copy with one register that the tree builder
  does not balance, is mended by the ECO's clock step and not in the tree itself.
