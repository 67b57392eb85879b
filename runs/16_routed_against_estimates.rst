Routed wires against their estimates
====================================

Release 1.0's global route showed setup +1.5 ps at SS, yet its routed layout missed setup by
13.4 ps at SS and hold by 1.4 ps at FF, with 32 pins over the 320 ps slew limit by up to
75.6 ps, before the ECO mended them. We compared, net by net, the parasitics that the global
route repair sees (``5_1_grt.odb`` with ``estimate_parasitics -global_routing`` and the
platform's layer RC) with the extraction of the routed layout (``6_final.spef``), on the
``base`` rerun of release 1.0's flow. Both were loaded as the ECO loads them, and the routed
side reproduced the ECO's own reading::

   setup/SS  global route +1.5 ps     routed -13.4 ps
   hold/FF   global route +4.2 ps     routed  -1.4 ps
   slew/FF   global route 281.3 ps    routed 395.6 ps, 32 pins over 320 ps

Wires and RC per micron
-----------------------

The routed layout is shorter and lighter than its estimate, not heavier. The router laid 14%
less signal wire than the global route and half of its M2 length (133,225 against
283,671 um), and the signal nets' capacitance came out 17% lower and their resistance 20%
lower. A least-squares fit over 127,232 nets puts the platform's RC per micron within 10% of
the extraction on M3 to M7 and pessimistic on M2 (46.2 against 31.6 ohm/um, 0.185 against
0.161 fF/um). Clock nets follow suit: 11% less length, and 318.4 ps of latest latency at SS
routed against 350.2 ps at global route.

We set the fitted RC as ``set_layer_rc`` on the same global-route database and read it again.
It moved the estimate the wrong way where it matters (setup +23.3 ps, hold +2.5 ps, worst slew
at FF 285.9 ps), so no layer RC and no layer assignment change is justified.

Where the estimate is optimistic
--------------------------------

- Slew and setup: the misses sit on buffer-tree nets of 40 to 100 loads spread over 150 um or
  more. Their total R and C agree with the estimate, but the routed tree puts more resistance
  in front of the far loads: the first moment from the driver to the worst load is 8 to 61%
  higher routed on the 39 nets whose loads passed 250 ps. The worst setup endpoints, the
  enables of lane 1's gate copies, got 30 to 42 ps more wire delay on their data path.
- Hold: the loss is in the clock. On the 80 endpoints compared, launch clocks arrive 18 to
  27 ps earlier routed and capture clocks 13 to 25 ps earlier, while the data paths change by
  3 ps at most.

The slew misses at FF were all on three branches of the ``scan_enable`` tree:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - pins over
     - slew at FF, global route and routed
   * - ``net13527``
     - BUFx24 L
     - 73
     - 25
     - 257.0, 395.6 ps
   * - ``net13449``
     - BUFx24 L
     - 76
     - 6
     - 255.1, 324.8 ps
   * - ``net13482``
     - BUFx24 SL
     - 67
     - 1
     - 281.3, 321.1 ps

Their drivers were sized to the limit because the repair holds slew at SS only, while the SE
pins load 19 to 31% more at FF, and because the margin is taken on an estimate that reads the
far loads fast. ``net13527`` stood at 245.0 ps at SS in the estimate, under the 272 ps target,
and was never repaired. Its load did not change after the repair (within 3%).

What the margins cost
---------------------

Counted by rerunning the repairs in separate sessions on the same databases:

.. list-table::
   :header-rows: 1

   * - margin
     - stage
     - buffers
   * - slew 0, 15, 25%
     - placement
     - 261, 309, 320
   * - load 0 or 10%
     - placement
     - 309 either way (no routed load passes 63.8% of its limit)
   * - hold 0, 5, 10 ps
     - clock tree
     - 909, 2,125, 4,893 hold buffers
   * - slew 35%, 40%
     - global route
     - 181 and 488 more
   * - hold 8 ps
     - global route
     - 1,283 more

Hold buffers cost 0.14 mW in all on release 1.0 (run record *Power recovery for release 1.1*),
so the hold margin is chosen for the routed result, not for power. From each endpoint's
measured change, a hold margin of 7 ps at global route alone would leave 4 routed misses of
at most 0.4 ps, against 8 of up to 1.4 ps at today's 5 ps, for about 460 more hold buffers.
A slew margin would need about 40% at both corners, and the repair does not act at FF.

Outcome
-------

- Kept: SLEW_MARGIN 15% and CAP_MARGIN 10%. Their earlier reason (routed wires longer than
  estimated) is wrong; the misses come from the far loads of long multi-load nets.
- Not applied: a hold margin of 7 ps at global route. It is a prediction from one layout and
  was not run, and the rebuilt clock tree changes the clock part of the hold spread.
- Open: the cure for the slew misses is in the trees themselves, so that no scan-enable or
  gate-enable buffer net carries 40 to 100 loads over 150 um, and a repair that also reads FF.
  With the rebuilt clock tree the gate enables drive 449 gates instead of 4,341, which removes
  most such loads on the gate enables, but the scan enable still reaches every scan flop.
- Not checked: the global route stage with any of these changes, and the fitted RC through
  repair or routing.
