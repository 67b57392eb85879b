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
