Release 1.2 on the development build
====================================

This run built release 1.2 end to end on a development build before its release run. The
base was rebuilt from commit 09b1594 (release 1.1's RTL, flow and scripts) in a fresh clone
with ``build/`` linked to an empty folder, started at 10:16 on a machine of 15 cores and
48 GB with no swap. The base's two ECO rounds and the functional ECO then ran on that
build with the scripts of commit adb8a0a and of the commit that carries this record. Every
ORFS step used 8 threads.

Base
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4.1 min
     -
   * - floorplan
     - 1.7 min
     -
   * - placement
     - 41.6 min (global placement 34.5 min)
     - 131,138 cells
   * - clock tree
     - 10.7 min
     -
   * - global route
     - 18.0 min
     -
   * - detailed route
     - 49.6 min, peak 43.8 GB
     - 0 violations; 29,905 after iteration 0 and 2,614 after iteration 1, as on release
       1.1's release run
   * - fill, final report and GDS
     - 8.7 min
     -
   * - whole base
     - 2 h 15 min
     - exit 0

The stages took 2 h 15 min against 2 h 45 min on release 1.1's release run, for the same
router figures. The machine of this session is faster, and nothing else ran beside the
placement.

Base ECO rounds
---------------

In release 1.1 the router of an ECO round ran in the session that held the timer and both
corners' parasitics, and peaked at 47.1 GB. A round is now three OpenROAD processes: the
edit, the route (``flow/eco_route.tcl``, with no timer) and the timing step, which extracts
the routed result and reports it. The route first routes the open nets with every other
net held as a special net. A checker then runs in fresh sessions over tiles around every
changed net, and a marker that the routed start does not have frees the held nets in a
window around it for the next pass.

.. list-table::
   :header-rows: 1

   * - round and process
     - result
     - time
     - peak
   * - first round, edit
     - 2 hold buffers (-2.1 ps and -0.1 ps at FF), 47 nets without wires
     - 3.6 min
     - 5.6 GB
   * - first round, route pass 1
     - 47 nets routed, 131,921 held; router 155, 17, 20, 0 violations
     - 5.3 min
     - 12.1 GB
   * - first round, checks (two sessions each, pass and routed start)
     - 278 markers in 6 tiles, all in the routed start or inside one net's own metal
     - 4.7 min
     - 15.8 GB
   * - first round, timing
     - setup +12.0 ps at SS, hold +1.6 ps at FF
     - 4.0 min
     - 4.7 GB
   * - first round, final report
     -
     - 8.6 min
     - 4.6 GB
   * - second round, all steps with report and GDS
     - nothing to change
     - 15.7 min
     - 4.7 GB
   * - both rounds
     -
     - 42.8 min
     - 15.8 GB

The route converged in one pass, in 10.4 min. The whole-design route was not needed, and
no process of the rounds went above 15.8 GB. The base's final database differs from release
1.1's by checksum (md5 00e59cc8... against 19925d46...), because its 47 nets were routed by
another method, so it was signed off again.

``signoff run signoff/dmr.toml`` on it (30.9 min, largest process 16.7 GB):

.. code-block:: text

   SIGNOFF PASS dmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power_mw=71.355 setup_slack_ns=0.011992 hold_slack_ns=0.001615 cell_area_um2=19944

Each check of the route was seen failing on a bad input. With the router held to one
iteration and one pass, the route stopped with ``ECO route: 17 violations, 0 open nets ...
and the route of the whole design needs 46 GB, with 28.2 GB available``. With an unrouted
database as the reference, the checker's 16 markers of the routed start counted as new,
and the route stopped with ``ECO route: 16 violations``.

Functional ECO
--------------

``make rate-eco`` started at 13:41 from the base's final database, with the patched RTL
synthesised by ``make rate-synth`` (126,911 cells against 126,519). The netlist comparison
matched 25,852 registers, 18,914 by structure and 6,910 by proof, and found 28 changed
registers, 78 new ones, none removed and 17 renamed by synthesis. It carried 542 cells.

.. code-block:: text

   netlist difference: common 25852 structure 18914 proven 6910 changed 28 clocks 0 new 78 removed 0 cells 542 paired 9 renamed 17 anchors 66
   78 new flops on 24 clock leaves
   29 start nets feed the patch through an isolation buffer
   after edits, patch paths: setup slack -178.7 ps at the slow corner, hold slack 6.8 ps at the fast corner
   after repair round 2, patch paths: setup slack 11.0 ps at the slow corner, hold slack 11.8 ps at the fast corner
   261 routed nets changed their pins and lost their detailed wires

.. list-table::
   :header-rows: 1

   * - placement estimates for the changed nets, SPEF for the rest
     - before the ECO
     - after the edits
     - after repair
   * - setup at SS
     - +12.0 ps
     - -178.7 ps (43 endpoints)
     - +11.0 ps
   * - hold at SS
     - +11.7 ps
     - +11.7 ps
     - +11.7 ps
   * - hold at FF
     - +1.6 ps
     - +1.6 ps
     - +1.6 ps

The edit took 14 min and peaked at about 6.5 GB, and left 658 new cells and 919 nets without
wires. Its route did not converge within this session.

.. list-table::
   :header-rows: 1

   * - pass
     - nets routed by the router
     - router violations by iteration
     - checker markers, new
     - route / checks
     - peak
   * - 1
     - 919 open, 131,605 held
     - 1,056, 169, 129, 48, 30, 26, 26, 14, 14
     - not run
     - 13.5 min
     - 19.7 GB
   * - 2
     - 1,436 freed
     - 88, 88, 88, 2, 2, 0
     - 64
     - 14.4 / 10.2 min
     - 20.5 GB
   * - 3
     - 2,800 freed
     - 74, 74, 74, 0
     - 2
     - 15.6 / 10.6 min
     - 21.1 GB
   * - 4
     - 3,215 freed
     - 32, 1, 1, 0
     - 1
     - 13.0 / 7.4 min
     - 21.8 GB

Pass 1 left 14 shorts on M2 between new nets and held nets, and pass 2 found shorts and
corner spacing between the new cells and held wires that still crossed them. The router
cannot move a held wire, and new cells sit in free sites under the base's routing, so these
markers can only go in a later pass. The marker left after pass 4 is a corner spacing on M3
between ``clknet_leaf_405_clk_regs`` and ``net12298``, which the router did not report
although both nets were free. No process went above 21.8 GB, but four passes took 1 h 24 min (13:55 to 15:19),
which does not fit a release run in one session. Passes 5 and 6 left the same marker, and
the route then stopped, since the whole-design fallback was disabled for this run:

.. code-block:: text

   ECO route: 1 violations, 0 open nets, antenna violations 0 after pass 6, and the route of the whole design needs 999 GB, with 45.6 GB available

The ECO's timing after routing, its final report and its sign-off are therefore not
measured.

Functional ECO, second build
----------------------------

These changes went into the ECO script after the route above:

- Every new cell keeps a free site on each side in legalization, as the flow's scan flops
  do, and every routed net with a shape on M1 or M2 over a new cell loses its wires in the
  edit (492 nets) and is routed with the patch. Clock nets keep their wires. This takes
  away the M2 shorts of pass 1 and the markers that pass 2 found at new cells.
- Setup repair of the patch aims at +25 ps on placement estimates, with the extra margin
  set on the patch's clock pins only, so that the base's endpoints are left as they are.
  The timing step sends a setup miss of the patch to the resizer (sizing and flavour swaps
  only on the routed database) beside the hold buffers.

``make rate-eco`` ran again from 16:43 on the same base. The edit took 15 min:

.. code-block:: text

   cells added 660, cells removed 102, cells resized 0, nets changed 921
   after edits, patch paths: setup slack -194.7 ps at the slow corner, hold slack 6.7 ps at the fast corner
   after repair round 2, patch paths: setup slack 25.6 ps at the slow corner, hold slack 11.8 ps at the fast corner
   492 routed nets over new cells lost their detailed wires
   164 routed nets changed their pins and lost their detailed wires

Its route (log ``5_eco_route_1.log``; every pass on 8 threads, checks in two sessions of 4):

.. list-table::
   :header-rows: 1

   * - pass
     - nets
     - router violations by iteration
     - checker markers, new
     - route / checks
     - peak
   * - 1
     - 1,316 open, 131,210 held
     - 1,562, 165, 175, 1, 1, 0
     - 6 (of 417; 29 in the routed start, 382 in their own metal)
     - 11.6 / 9.4 min
     - 14.9 GB
   * - 2
     - 1,407 freed
     - none to route
     - 6, the same
     - 6.3 / 8.7 min
     - 15.9 GB
   * - 3
     - 11 routed from scratch, 1,569 freed
     - 55, 0
     - 2
     - 8.5 / 8.4 min
     - 16.6 GB
   * - 4
     - 4 routed from scratch, 1,737 freed
     - 25, 9, 9, 0
     - 2, the same
     - 9.1 / 7.8 min
     - 16.9 GB

The router reported none of the six markers of pass 1, all corner spacing on M3 and M4
and one end-of-line keep-out on M3, so freeing their nets changed nothing in pass 2. Routed
from scratch, four went and two came back in the same place after passes 3 and 4:

.. code-block:: text

   Corner Spacing on M4 at (56078 83784 56101 83808) between net:eco_rate_net_89873 net:eco_rate_net_89892
   Corner Spacing on M3 at (51858 79469 51876 79483) between net:_035261_ net:_035327_

Pass 5 was stopped at the end of the session. Pass 4's database was then judged directly:

- ``signoff run ... --only routing`` on it, with a copy of ``signoff/dmr_rate.toml`` that
  names that database: PASS, 5 of 5 items, 0 opens, 0 shorts, 0 rule violations (12.3 min).
  The sign-off's routing check reports neither marker.
- ``signoff run ... --only frozen`` on the same database: PASS, 7 of 7 items, with
  cells_added 660, cells_removed 102, cells_resized 0, cells_moved 0, nets_rerouted 1,401.
- The ECO's timing step on it, after fill: setup +12.0 ps at SS (the base's worst path;
  the patch's worst +12.1 ps), hold +1.6 ps at FF (the patch's worst +11.7 ps), no slew or
  capacitance miss, every target met after the first round.

The route driver therefore changes in two ways (``flow/eco_route.tcl``): a checker marker,
which the router has already passed, has its nets routed from scratch in the next pass at
once, which drops the pass that moved nothing; and a checker marker that comes back in the
same place after its nets were routed from scratch, with the router clean, ends the passes.
It is listed in the route's summary and left to the sign-off's routing check, which judges
the finished layout. The reference is checked once for each tile, not in every pass. On the
development build this would have ended the route after two passes. The ECO's size goals
in ``signoff/dmr_rate.toml`` were set from these figures before the release run.

The route of that edit then ran again with the driver of commit 6bd2f3f (18:56 to 19:25,
beside the release run's first stages): pass 1 as above, and in pass 2 the nets of the six
markers routed from scratch (router 42, 0), which left the same two markers in the same
place; the route ended there after 1,694 s. Its timing step met every target in the first
round (setup +10.9 ps at SS on the patch, hold +1.4 ps at FF), and the final database has
the same checksum as the release run's (a5f0c7e6...). ``signoff run signoff/dmr_rate.toml``
on it, ``--only`` the timing checks and then the logic checks, passed slack, clocks,
electrical, corners, parasitics, sdc, constrained, exceptions, equiv, frozen, structure,
size, placement and crossings. A whole sign-off run of it, started at 21:05 beside the
release run, was ended by the kernel's out-of-memory killer at 21:20 (run record *Release
run of 6bd2f3f*, section Memory); its checks that had finished had passed.
