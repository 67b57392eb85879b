Clock tree: routed arrivals against the tree stage
=================================================

What was run
------------

The routed ``base`` layout of the release run of 9d2af57 (run record *Release run of
9d2af57*) and its tree-stage database were read at every register clock pin (24,571 pins),
late rising arrival at SS, with the flow's constraints after the tree. The tree-stage
database was read with the flow's estimates (clock wires on M5), the routed one with its
extracted SPEF. Each pin was grouped by the first clock gate above it, or as ungated. Two
tree-stage builds were then run on the same placement, 4 threads, in build folders of their
own (``cts1``, ``cts2``), and ``cts2`` went on to global route on 6 threads.

Routed against the estimate
---------------------------

.. list-table::
   :header-rows: 1

   * - reading
     - ungated registers (ps)
     - gated registers (ps)
     - skew at SS (ps)
   * - tree stage, estimate
     - 282.6 to 333.6
     - 293.7 to 355.9
     - 73.3
   * - routed, extracted
     - 250.9 to 298.5
     - 267.9 to 334.8
     - 83.9

- Routed clocks arrive 22.9 ps earlier than estimated on average: 29.6 ps (standard deviation
  4.0) for the ungated registers and 20.0 ps (5.8) behind the gates. By gate, the mean shift
  runs from -34.4 to -4.6 ps over 449 groups. The latest gates (``u_satd.g_slot_word[*]``,
  lane 0's bank row 0 copies) stay latest, so the late end of the routed spread follows the
  estimate.
- The earliest sink is one register, ``u_interp.u_lane0.pred[23]``, which the tree builder
  hung straight on the level-6 net ``clknet_6_46__leaf_clk_regs`` beside six leaf buffers.
  It arrives at 282.6 ps in the estimate, 15.2 ps before any leaf of 4 or more registers,
  and at 250.9 ps routed, 17.0 ps before the next sink (267.9 ps). Without it the routed skew
  would be 66.9 ps. The ECO's clock step found the same cell: its first round swapped
  ``clkbuf_6_46__f_clk_regs`` from SL to L (250.9 to 255.9 ps), which also delays the six
  leaves below that buffer.
- The eight hold misses at FF of that run are links into registers that another lane's
  gate copy clocks. The worst, ``u_interp.u_lane1.active_bank[2949]`` to
  ``active_bank[3058]/SI``, launches at 307.5 ps and captures at 327.6 ps in the estimate
  (20.1 ps apart) and at 281.5 and 324.7 ps routed (43.2 ps apart): the capturing gate copy
  (``u_interp.u_lane0.g_bank_row[0].u_active_gate.u_icg_split56``) moved 2.9 ps, the
  launching one 26.0 ps. The hold margin at global route cannot see this, since global
  route times the clock with the same estimate.

Builds at the tree stage
------------------------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - earliest / latest at SS (ps)
     - skew at SS (ps)
     - pads on gates
     - ungated middle (ps)
   * - release run of 9d2af57
     - as committed in 9d2af57
     - 282.6 / 355.9
     - 73.3
     - 138 of 22.4 ps
     - 308.1
   * - cts1
     - tree builder's non-default rule off the gated trees' nets
     - as above
     - as above
     - 138 of 22.4 ps
     - 308.1
   * - cts2
     - cts1, and pads on an ungated register that is earlier than every leaf of 4 or more
     - 297.8 / 355.9
     - 58.1
     - 269 of 21.4 ps, and 1 on ``pred[23]``
     - 315.7

The tree stage's log of ``cts2``::

   [INFO FLW-0157] non-default rule kept on 12 ungated clock nets, cleared on 886 gated ones
   [INFO FLW-0158] clknet_6_46__leaf_clk_regs: 1 registers at 282.6 ps, 1 pads in front of
   u_interp.u_lane0.pred\[23\]$_DFF_P_, up to the earliest leaf of 4 or more at 297.8 ps
   [INFO FLW-0156] 42 builder pads removed, 269 pads of 21.4 ps on 443 gates; worst gate
   +37.0 ps from the ungated middle of 315.7 ps

At global route (6 threads), ``cts2`` had no overflow (M2 and M3 at 49.6% and 49.8% of their
resources), setup +0.70 ps at SS, and 1,120 hold buffers at the 7 ps margin, against 1,259
on the release run of 9d2af57.

Lifting the earliest register raises the middle of the ungated arrivals, to which the stage
pads the gates, by 7.6 ps, so the stage put 131 more pads on the early gates. That also
delays the launching side of the hold misses above. Both changes are in 90625d5; the
non-default rule one is argued in the run record *Release run of 9d2af57* (detailed route
time).

A detailed route of ``cts2`` on 7 threads began beside the release run of 90625d5's
placement. Its first iteration took 24.2 min and left 29,905 violations, with a peak of
40.7 GB (release run of 9d2af57, with the rule on 897 nets: 48.7 min, 33,412 violations, on 8
threads). It was stopped 15 min into the second iteration, at 14,695 violations, by a
watchdog meant to stop it only when the release run reached detailed routing: the
watchdog's pattern matched its own command line. So the route was not finished here.

Not done here: a finished detailed route of ``cts2``; the routed skew and hold of these changes come
from the release run of 90625d5. The spread of the routed-to-estimate shift by gate (30 ps)
is not corrected: a single wire model for the clock cannot follow it, and balancing the pads
at global route, where layers are assigned, is the next step if the routed skew needs it.
