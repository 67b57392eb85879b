Release run of 9d2af57
======================

The first release run of release 1.1: one ``make signoff`` of commit 9d2af57 in a fresh clone
of the repository, with ``build/`` linked to an empty folder, on 8 threads, started at the
beginning of a session at 19:17. It carries every change of release 1.1 so far (run record
*Power recovery for release 1.1*) and a hold margin of 7 ps at global route
(``flow/grt_pre.tcl``), which the run record *Routed wires against their estimates* had
predicted would leave about 4 routed hold misses of at most 0.4 ps.

The run reached the routed, reported and written layout (variant ``base``) at 00:31. Its
first ECO round then chose eight hold buffers, which call for a detailed route of the whole
design, and at this design's routing time that could not end before the session had to land,
so the run was stopped at 00:39, before that route began. It did not reach the views,
sign-off or the own checks, so **release 1.1 is not signed off** and this run is not its
release run.
The figures below come from the flow's own final report, from ``signoff run`` with a
configuration that points its files at the ``base`` variant (the checks named below only),
and from check-clock on the same database and SPEF.

Stages
------

Times are from the flow's logs (``Elapsed time`` of each step).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4.9 min
     - 126,519 cells, 23,946 um2 (169 clock gates)
   * - floorplan
     - 2.7 min
     -
   * - placement
     - 56.0 min (global placement 46.0 min)
     -
   * - clock tree
     - 13.7 min
     - 163 gates merged into 109 enable domains and cut into 443, 3,017 hold buffers,
       302 slew buffers; the same counts as the development run
   * - global route
     - 24.8 min (repair_timing 15.3 min)
     - no overflow; setup +0.13 ps; 1,259 hold buffers at the 7 ps margin (514 at 5 ps in
       the development run)
   * - detailed route
     - 200.7 min (12,044 s), **peak 47.8 GB** of the machine's 48.3 GB, no swap
     - 0 violations; 33,412 after iteration 0 (48.7 min), 3,134 after iteration 1 (70 min),
       1,728 after iteration 2 (46 min)
   * - fill, final report and GDS
     - 10.5 min (report 9.9 min)
     - 136,958 cells, cell area 20,152 um2 (release 1.0: 20,656)

Release 1.0's detailed route took 50 min with a peak of 43.5 GB (run record *Release 1.0*).
Here it took four times as long, and during iteration 1 the router held 47.1 GB while the
machine had 16 MB available: the run came within a few hundred megabytes of being killed.

Why detailed routing is slow
----------------------------

Global routing is lighter than release 1.0's (27.9% against 28.8% of resources, no overflow on
any layer, 1,090 mm against 1,140 mm of wire), and the cell count is the same (136,964 against
136,952). The difference is in the clock nets. The final DEF has 445 non-default rules and 897 nets
routed with one, against 13 nets in release 1.0: the tree builder runs once for each of the
443 gates and gives each run its own rule (``CTS_NDR_0`` onwards, double spacing at the
layers' own widths from M1 up) on the top nets of its tree, about two a gate. The router
thus routes about 900 nets at double spacing among the register pins on M1 to M3. This is the
likely cause; it has not been tested by a run without the rules. The tree builder's
``-apply_ndr none``, or removing the rule from the gated trees' nets after the tree stage,
would test it at detailed route.

Routed figures before the ECO
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before ECO
     - source
   * - setup, worst, SS
     - +14.8 ps
     - flow's final report
   * - hold, worst, FF
     - -3.8 ps, total -13.2 ps
     - flow's final report
   * - clock insertion at SS / FF (limit 350 ps)
     - 334.8 / 234.0 ps
     - check-clock, mode ``func``
   * - clock skew at SS / FF (limit 80 ps)
     - **83.9** / 61.2 ps: FAIL at SS
     - check-clock, mode ``func``
   * - worst clock slew along the tree, SS / FF
     - 129.8 / 120.2 ps, at ``clkbuf_leaf_23_clk/A``
     - check-clock
   * - cell area
     - 20,152 um2
     - flow's final report

The skew reads 83.9 ps routed against 73.3 ps at the tree stage with placement estimates; the
latest pin is ``u_satd.g_slot_word[7].word_q[61]`` and the earliest
``u_interp.u_lane0.pred[23]``. The 7 ps hold margin at global route left hold misses of up to
3.8 ps at FF, not the 0.4 ps that release 1.0's layout predicted: the rebuilt tree changes the
clock part of the hold spread, as that record warned.

The first ECO round, from its log (``5_eco.log`` of variant ``eco1``)::

   [INFO FLW-0161] before ECO, slow corner: setup slack 14.8 ps, hold slack 11.0 ps
   [INFO FLW-0161] before ECO, fast corner: setup slack 257.0 ps, hold slack -4.4 ps
   [INFO FLW-0163] before ECO, min: 8 endpoints under zero slack, -8.3 ps in all
   [INFO FLW-0162] before ECO: worst slew slack 6.9 ps, 0 pins over the limit, 0 pins over
                   the capacitance limit
   [INFO FLW-0171] SLVT share before ECO: 6.02% of 132019 cells
   [INFO FLW-0177] before ECO, clock at the slow corner: latest 334.8 ps, earliest 250.9 ps,
                   skew 83.9 ps over 24577 pins
   [INFO FLW-0170] skew clkbuf_6_46__f_clk_regs: BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L,
                   250.9 to 255.9 ps
   [INFO FLW-0178] after clock swaps, clock at the slow corner: latest 334.8 ps, earliest
                   255.9 ps, skew 78.9 ps

No flavour swap mended any of the eight hold misses (4.4 ps and seven of 0.3 to 0.7 ps, six of
them on shadow and active bank registers of lane 1), so the round placed eight hold buffers
(hold 0.0 ps at FF with placement estimates for their nets) and removed the detailed wires of
294 nets. The clock step made one swap, where release 1.1 meant it to make none. No pin was
over the slew limit, with the worst 6.9 ps under it (release 1.0: 0.5 ps under it at FF).

Sign-off checks on the routed layout before the ECO
---------------------------------------------------

``signoff run`` with a configuration that names the ``base`` variant's ``6_final.odb``,
``6_final.gds`` and the synthesised netlist, and otherwise equals ``signoff/dmr.toml``, with
``--only power,goals,slack,clocks,electrical,parasitics`` (17.6 min, beside the
first ECO round until that was stopped)::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.004412 ns (at least 0), u_interp.u_lane1.active_bank[2949]$_DFF_P_/QN
         to u_interp.u_lane1.active_bank[3058]$_DFF_P_/SI; 8 of 50279 endpoints miss,
         by 0.008437 ns in all
         fail hold/shift/FF: the same path and endpoints
   PASS  power        3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   ERROR goals        1 of 6 items passed
   SIGNOFF FAIL base_signoff (not signed off)

The goals check errs on the four bench figures and the claimed figure, which only the bench
group measures and this run left out. Its one judged item is the power goal:
``power_mw 71.126 (at most 86.8)``, pass.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (signed off)
     - release run of 9d2af57, ``base``, before the ECO
   * - power on the workload at TT
     - 96.452 mW
     - **71.126 mW** (-26.3%)
   * - of it: clock
     - 22.80 mW
     - 11.84 mW
   * - of it: SRAMs (macro, with the 16 mW fixed part)
     - 33.97 mW
     - 19.88 mW
   * - of it: sequential / combinational
     - 15.82 / 23.86 mW
     - 15.80 / 23.60 mW
   * - internal / switching / leakage
     -
     - 34.85 / 19.09 / 1.18 mW
   * - setup, func, SS / TT / FF
     - +12.5 / +147.0 / +215.4 ps
     - +14.8 / +204.8 / +257.1 ps
   * - hold, func, SS / TT / FF
     - +19.3 / +7.6 / +0.3 ps
     - +9.1 / +3.2 / **-4.4** ps
   * - clock skew at SS, sign-off's measure
     -
     - 76.3 ps
   * - port register clock against the mean, func, SS (limit 47.15 ps)
     - 16.2 ps, mean 269.5 ps
     - 25.8 ps, mean 277.5 ps
   * - clock slew at the register pins, TT (limit 60 ps)
     - 30.4 ps
     - 42.0 ps

Release 1.0's group figures are those of run record *Power recovery for release 1.1*. The
power figure is of the layout before the ECO; the ECO's eight hold buffers would add well
under 0.01 mW. Sign-off's clock skew (76.3 ps) and check-clock's (83.9 ps) differ in what
they span: check-clock takes the late arrival at every register and SRAM clock pin, which is the
project's measure for the specification's skew limit (the README's targets table).

What it leaves for release 1.1
------------------------------

- The clock tree: skew at SS fails by 3.9 ps on the routed layout before the ECO, and the
  clock slew along the tree reached 130 ps at a leaf buffer's input. The ECO's clock step was
  meant to make no swap on release 1.1.
- Detailed routing: four times release 1.0's time and a peak within 0.5 GB of the machine.
  The non-default rules on about 900 gated-tree nets are the first suspect.
- Hold at FF: the flow's own repair still leaves misses of up to 3.8 ps for the ECO.
- The ECO rounds, the views, the whole ``signoff run`` and the own checks did not run on
  this design.
