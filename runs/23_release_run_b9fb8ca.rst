Release run of b9fb8ca
======================

The release run of release 1.3, which mends the rounding of AVS2 direct vectors and lays out
the whole design again with release 1.2's rate term in the RTL.

Cause and fix
-------------

Release 1.2 scaled AVS2 direct vectors as ``(|m| x |distance| x qd + 8192) >> 14``, the
standard's rounding for temporal skip in P and F pictures. The standard's B-picture direct
mode rounds as ``(qd x (1 + |m| x |distance|) - 1) >> 14``. The two differ whenever the
product lies less than 8192 below a multiple of 16384: for mvCol = (2, -2), tb = 1, td = 3
and dist1 = 1, the unit gave mvL0 = (1, -1) and mvL1 = (-1, 1) against (0, 0) and (0, 0).
The same formula stood in *dmr interface* (Per-block arithmetic, step 4), in the model and in
``dmr_colloc``. The specification's cases, regenerated with the standard's rounding, fail 8 of
the 12 bench runs on release 1.2's RTL, for example::

   BENCH FAIL workload: direct word 61 is 4002818000000d7c, expected 4002818000000f5d under mask c03fffffffffffff

The fix takes the quotient qd from the collocated unit's divider, whose quotient register
release 1.2 left unconnected, and loads ``qd - 1`` as the AVS2 rounding constant of all four
vector products in place of 8192 (commit d38c8dd). The model rounds the same way, and its
cases regenerate the specification's cases byte for byte. The new case ``avs2_direct`` drives
the three vectors of the failing case through the unit; it fails on release 1.2's colloc unit
(``direct word 1 is 4401010000002321, expected 40010100000023bd``) and passes on the mended
one. The rate term of release 1.2 moved from ``eco/rate/rtl.patch`` into ``rtl/``, and the
flow lays out the whole design from it, so release 1.2's functional ECO is no longer part of
the build.

The run
-------

A fresh clone of commit d38c8dd, with ``build/`` linked to an empty folder, ran the first two
steps of ``make signoff`` (``make -f flow.mk synth floorplan place cts route final`` and
``make -f flow.mk eco``) from 18:49:11, seven minutes into a session, to 22:12:32, every
ORFS step on 8 threads, on a machine of 15 cores and 48.3 GB with no swap. The clone was then
fast-forwarded to commit b9fb8ca, which changes no RTL, constraint or flow script against
d38c8dd (``git diff --stat d38c8dd b9fb8ca -- rtl flow constraints flow.mk`` is empty), and
ran ``make signoff-checks``, the rest of ``make signoff``: the views, ``signoff run
signoff/dmr.toml --record`` beside them and every own check, from 22:12:41 to 22:45:20.
``signoff run signoff/dmr.toml --release`` followed on the same build (22:45:20 to
23:09:55). A ``make signoff`` of b9fb8ca from a clean checkout in one piece was not run.
``scripts/memwatch.py`` sampled every process of the run every 2 s, and a second sampler the
machine's free memory every 5 s. The CI of b9fb8ca and the figures of section After the run
ran beside the sign-off part.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak of its largest process
     - result
   * - synthesis
     - 4.7 min
     - 0.8 GB
     - 127,057 cells, 24,698 flops
   * - floorplan
     - 2.5 min
     - 1.2 GB
     -
   * - placement
     - 54.3 min (global placement 43.9 min)
     - 2.2 GB
     - 8 chains of 3,087 and 3,088 flops; setup +11.3 ps (estimate)
   * - clock tree
     - 9.7 min
     - 2.6 GB
     - setup +0.2 ps, hold +5.0 ps after repair (estimates, 1,699 hold buffers)
   * - global route
     - 17.7 min
     - 4.1 GB
     - no overflow; setup +0.3 ps, hold +7.0 ps (estimates, 868 hold buffers)
   * - detailed route
     - 70.5 min
     - 41.8 GB
     - 0 violations, 30,139 after iteration 0
   * - fill, final report and GDS
     - 8.2 min
     - 4.3 GB
     - setup +9.3 ps at SS, hold -0.5 ps at FF on ``u_colloc_buf0.u_ram/addr_in[7]``
   * - ECO stage, first round
     - 20.1 min (edit 3, route 5, timing 4, report 8)
     - 9.7 GB (a check session of the route)
     - 1 hold buffer, 2 nets routed in one pass, 131,397 held; hold +0.7 ps at FF
   * - ECO stage, second round, with report and GDS
     - 15.2 min
     - 4.5 GB
     - nothing to change
   * - views, ``signoff run --record`` beside them, own checks
     - 32.7 min
     - 16.1 GB (a tile of the routing check)
     - ``SIGNOFF PASS``, 28 checks; every own check passed
   * - ``signoff run --release``
     - 24.6 min
     -
     - ``SIGNOFF PASS``, 29 checks, nothing open

Every stage took longer than in the release run of 836178b: global placement 43.9 against
33.3 min and detailed route 70.5 against 45.8 min, on the same kind of machine with the same
thread counts. The design has 152 cells more; the machine's load from outside was not
measured. The least free memory of the run was 4 GB, during detailed routing (41.8 GB).

Sign-off
--------

.. code-block:: text

   PASS  bench        15 of 15 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 273 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  slack        36 of 36 items passed, 582 s
   PASS  gatesim      24 of 24 items passed, 809 s
   PASS  power        3 of 3 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1004 s
   PASS  clocks       10 of 10 items passed, 1177 s
   PASS  ir           2 of 2 items passed, 1229 s
   PASS  routing      5 of 5 items passed, 1623 s
   SIGNOFF PASS dmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=1.2705e+05 cell_area_um2=19952 power_mw=71.326 period_ns=0.943
   setup_slack_ns=0.009266 hold_slack_ns=0.00073 timed_endpoints=1.2682e+05 exceptions=1

Setup is worst at func/SS (+9.3 ps, ``u_satd.average_q[0][1]`` to ``u_satd.row_q[0][8]``) and
hold at FF (+0.7 ps, ``u_interp.u_lane1.g_bank_row[22].g_half[0].shadow_entries[80]`` to
``u_interp.u_lane1.active_bank[80]``). Power on the workload at TT is 71.33 mW: clock 11.83,
SRAMs 19.92, sequential 16.05 and combinational 23.52 mW. Static IR drop is 0.49% on VDD.
Every own check of ``make signoff-checks`` passed: check-pins (176 pairs), check-clock (SS
331.9/60.8 ps, FF 227.7/42.6 ps insertion and skew), check-vt (6.6% SLVT), check-fourstate
(1,407 cycles, no unknown), check-scan (the lengths and parities that *dmr interface*
states, shift simulation passed), check-pair (setup +372.3 ps, hold +95.0 ps), check-views
(within 0.2 ps, 870 figures a corner) and check-floorplan (starting utilization 54.0%).
``signoff run signoff/dmr.toml --release`` then gave ``SIGNOFF PASS dmr: 29 passed`` with
the record check (18 of 18 items) and nothing open.

After the run
-------------

From 22:45, beside ``signoff run --release``, on the same build:

- ``make check-clock CLOCK_CORNERS=TT``: insertion 262.9 ps and skew 47.0 ps at TT, both
  modes, PASS.
- ``make check-pins`` on the LEF abstract: 176 pairs matched, no fault, PASS.
- ``make port-figures``: the port, ``scan_enable`` and port-arc tables of *dmr integration*
  and the ``clk`` capacitance (10.57, 10.76 and 11.06 fF at SS, TT and FF).
- ``make picture``: ``runs/route.png``.

``runs/signoff.csv`` is the one that the ``--record`` run of this build wrote; its rows of
``dmr_rate`` are those of the release run of 836178b.

The CI (``.ci/run`` with ``CI=true`` and an empty HOME, on a fresh clone of b9fb8ca) passed
beside the sign-off part in 660 s after the tools.

Release 1.2 against release 1.3
-------------------------------

The README gives the table (section Release 1.3 against release 1.2).

Not run or not checked
----------------------

- ``make signoff`` of b9fb8ca in one piece from a clean checkout: its flow and ECO stage ran
  from d38c8dd, whose flow inputs are the same, and its sign-off part from b9fb8ca.
- Power by unit (``make power-estimate``, ``make power-groups``) was not run on this layout.
- None of the three mutant draws put a mutant into the new rounding logic (run record
  *Mutants and their survivors*).
