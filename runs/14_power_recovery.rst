Power recovery for release 1.1
==============================

Release 1.0 drew 96.45 mW on the workload at TT. Release 1.1 must draw at most 86.8 mW at the
same clock, outline and targets. We read where the power goes, took the two largest causes
that the design can remove, and built the flow once with both, stage by stage, from synthesis
to sign-off.

Power of release 1.0
--------------------

The flow of release 1.0 was run again from an empty build folder (variant ``base``, the flow
of fc7cbca, 8 threads) to ``6_final.odb``, and ``signoff run --only power`` on it gave
96.452 mW, the figure of release 1.0 to the last digit. The ECO of release 1.0 is not in
this layout, and its eleven buffers and nine swaps do not move the figure. Sign-off's own
split::

   power_mw 96.452   clock 22.802   sequential 15.818   combinational 23.861   macro 33.971
   internal 53.907   switching 25.334   leakage 1.211

Sign-off's ``power/instances.tsv`` sums to 80.45 mW. The other 16.0 mW is the fixed SRAM power
of the specification's limits (3 mW a 256x128 and 2 mW a 256x64), which no design change
moves. By cell class in that table:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - combinational (99,400 cells, of them 6.1 mW in repair buffers)
     - 99,400
     - 23.85
   * - SRAM macros, Liberty part
     - 6
     - 17.97
   * - clock buffers
     - 1,254
     - 17.81
   * - flops
     - 24,565
     - 15.82
   * - clock gates (split copies)
     - 4,341
     - 4.85
   * - hold buffers
     - 2,447
     - 0.15

The grouping by unit and by clock gate needs the hierarchy, which the flat netlist keeps only
in register names. We took it from the power estimate at the clock tree stage (``make
power-estimate``, on ``base/4_cts.odb`` with placement parasitics), which gave 96.28 mW in all
and 22.88 mW in the clock, within 0.2% of sign-off. A numbered cell takes the unit of the
nearest named cell that it feeds. The largest groups, in mW:

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - note
   * - clock buffers
     - 18.09
     - 10.49 of it switching of the clock nets
   * - SRAM clock pins
     - 17.12
     - 2.85 mW a macro, every macro clocked in every cycle
   * - register clock pins
     - 8.89
     - 7.92 of it on the 7,293 ungated flops
   * - combinational, lane 1 and lane 0
     - 7.97, 7.05
     - the filters, busy in every cycle of the loop
   * - repair buffers
     - 6.16
     - 4.58 of it in the two lanes
   * - clock gates
     - 4.79
     - 4,341 ICGx4 SLVT copies
   * - sequential data, lane 1 and lane 0
     - 2.77, 2.27
     -
   * - combinational, SATD
     - 2.02
     -
   * - hold buffers
     - 0.14
     - 2,447 buffers, nearly all on scan links

The Liberty of both SRAMs charges 1.345 pJ on each clock edge with no condition on ``ce_in``,
so a macro draws 2.85 mW at 1.06 GHz whether it is selected or not. The collocated buffers are
read once a block, and a window buffer serves at most 230 of the 400 cycles of a block.

The clock group is the release 1.0 split: 4,341 gate copies, each driving at most 16
registers, on a tree built on the port's net alone. Every copy's clock pin (2.35 fF, against
0.49 fF for a scan flop) hangs on the free-running tree, so the copies are about three
quarters of that tree's pin load. The gated registers themselves see an edge in 1.1% (shadow
banks) to 8.6% (active banks) of cycles.

Among the ungated flops, 3,648 change at fewer than 5% of their clock edges and draw 3.95 mW
of clock-pin power: the fill FIFO's data (1,024 flops, 1.1% of edges), the collocated sums and
scaled vectors (958, 0.1%), the command FIFO (256, under 0.1%) and the result contexts (371,
0.1%).

Causes taken
------------

1. SRAM clocks, 17.1 mW: each SRAM wrapper gates the macro's clock with the chip enable
   (row W1 of the design review). Note that the saving rests on the kit's Liberty, which
   charges every clock edge; a compiled SRAM would draw less while deselected, so the
   real saving would be smaller.
2. The free-running clock, about 23 mW of buffers, gate copies and their pins: the gated
   distribution is rebuilt with far fewer gates, each with a tree of its own, balanced by the
   tree stage (below).

Not taken in this run: gating the 3,648 ungated flops that hold (3.95 mW at most, an RTL change
in four units), and the repair buffers of the lanes (6.2 mW, which follow from timing). Hold
buffers cost 0.14 mW, so the hold margin is not a power question.

Clock tree
----------

Each build below ran the tree stage alone on the placement of the ``base`` rerun, with 4
threads, and was read at every register and SRAM clock pin with clock wires estimated on M5
as in the flow. The clock group power is OpenSTA's with default activity, which counts a
gated net as switching in every cycle, so it only ranks builds. The ungated capacitance is
that of every clock net between the port and the first gate, the part that switches in
every cycle.

.. list-table::
   :header-rows: 1

   * - build
     - groups under one gate
     - gates
     - earliest / latest at SS (ps)
     - skew at SS (ps)
     - worst clock slew at TT (ps)
     - ungated capacitance (pF)
     - clock group (mW)
   * - release 1.0 split, after repair
     - 16 within 25 um, tree on the port's net only
     - 4,341
     - 257.7 / 337.0
     - 79.3
     - 30.5
     - 19.2
     - 26.3
   * - a1
     - 128 within 80 um, tree under each gate
     - 736
     - 296.5 / 378.4
     - 81.9
     - 32.9
     - 9.95
     - 18.7
   * - a2
     - 64 within 50 um, the same
     - 1,481
     - 299.0 / 376.0
     - 77.0
     - 22.8
     - 12.10
     - 23.5
   * - a3, a1 without dummy loads or delay buffers
     - as a1
     - 726
     - 303.9 / 394.3
     - 90.4
     - 32.0
     - 9.23
     - 17.6
   * - a5, gates of one enable merged
     - 128 within 120 um
     - 401
     - 295.1 / 363.4
     - 68.3
     - 55.9
     - 8.33
     - 15.6
   * - a6, merged
     - 64 within 100 um
     - 561
     - 289.5 / 356.9
     - 67.4
     - 46.2
     - 8.86
     - 16.3
   * - a7, a6 with gate clusters of 32 within 50 um
     - 64 within 100 um
     - 561
     - 270.4 / 381.7
     - 111.2
     - 46.2
     - 8.76
     - 16.1
   * - a10, a5 with the stage's own padding
     - 128 within 120 um
     - 401
     - 304.7 / 352.6
     - 47.9
     - 55.9
     - 8.26
     - not read

What the arrivals showed:

- Without ``-clk_nets`` the builder makes one tree for the ungated registers, one for the gates,
  and a tree under every gate. Its latency balancer then adds delay buffers that did not
  follow the arrivals: in a1 it put two (56 ps) ahead of the register tree and none to three
  ahead of each gate, so the latest register sat behind two pads while a gate of 124
  registers with none clocked its registers at 296 ps. ``-delay_buffer_derate`` 0 left the
  pads in place.
- Without the pads, the registers behind most gates arrive within 15 ps of the ungated ones,
  and the clock slew follows the span of a group: 23 ps at 50 um, 46 ps at 100 um and 56 ps
  at 120 um (TT).
- Gates that share an enable are one gate to the logic. Merging them before the cut halves
  the gate count for the same span, and the widest enable (``u_interp.copy_enable``) then
  drives 57 gates, against up to 500 copies before.

We took the merge, groups of at most 128 registers within 100 um with one ICGx2 SLVT each, a
tree under every gate without dummy loads, and padding by the stage itself: ``cts_post.tcl``
removes the builder's delay buffers and pads each gate with BUFx2 SLVT until the middle of
its registers' arrivals is within 0.6 of a pad of the ungated registers' middle. Each SRAM's
gate is sized so that the macro pin arrives with the registers of the leaf beside it.

Development run
---------------

The RTL of f0a1f1b (SRAM clock gates) and the flow of the commits after it, built stage by
stage on 8 threads in a build folder of its own.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 
     - 169 clock gates, 23,946 um2
   * - placement
     - 66 min (beside the ``base`` rerun)
     - setup met with ideal clocks
   * - clock tree
     - 13.6 min
     - 163 gates merged into 109 enable domains and cut into 443; 42 builder pads removed, 138
       pads added; 302 enable and slew buffers, 3,017 hold buffers
   * - global route
     - 18.8 min
     - no overflow, setup +0.1 ps, 514 hold buffers
   * - detailed route
     - stopped after 79 min
     - 33,361 violations after iteration 0 (56 min, against 29 min for the ``base`` rerun),
       iteration 1 at 30% after 20 min; stopped to end the session between runs

The clock tree stage, read as the builds above (placement estimates, clock wires on M5)::

   SS  earliest 282.6 ps (u_interp.u_lane0.pred[23], ungated)  latest 355.9 ps (u_satd.g_slot_word[7].word_q[28])
       skew 73.3 ps; ungated registers 282.6 to 333.6, gated 293.7 to 355.9, SRAMs 332.4 to 338.6 ps
   TT  worst register clock slew 44.7 ps; 0 pins over 45 ps
   gates 449 (443 ICGx2 SL and the six SRAM gates), 3,133 BUFx12 SL, 138 pads; ungated
   capacitance 8.58 pF at TT against 20.21 pF for release 1.0

The stage log::

   [INFO FLW-0155] 109 enable domains, 163 clock gates before, 443 after; 1 enable buffers removed
   [INFO FLW-0156] 42 builder pads removed, 138 pads of 22.4 ps on 443 gates; worst gate
                   +44.6 ps from the ungated middle of 308.1 ps

The skew misses the stage's aim of 70 ps by 3.3 ps. Two things set it. The ungated registers
spread over 51 ps by themselves, against 24 ps in release 1.0's tree, which had 366 dummy
loads to even its branches; this tree has none, since they sit on nets that switch in every
cycle. The stage's padding can only delay a gate, so a gate whose own tree is deep stays
late: the worst is 44.6 ps after the ungated middle. The ECO's clock step guards the routed
result. Routing shortened release 1.0's insertion by 19 ps (337.0 ps at the tree stage, 318.0
ps routed), so this tree should stay under 350 ps, but no routed figure exists yet.

A first attempt to give the tree dummy loads back stopped in ``cts_post.tcl``, which does not
handle a clock buffer without an output net. Hold repair after the tree added 3,017 buffers,
against 2,125 for release 1.0's tree on its own placement.

The gate-level netlist of the tree stage first failed to build in Verilator, because the
stage named each pad and its net alike (``clock_pad_115``). Sign-off's gate-level runs would
have failed the same way. The nets are now named apart (commit 381fb0f), and the estimates
below ran on a copy of the databases with the nets renamed.

Power estimate of the development run
-------------------------------------

``make power-estimate`` on the development run's tree stage and global route databases, the
same method as for release 1.0's flow above. Both gate-level workload runs passed with the
bench figures of release 1.0 (block 400, direct 64, result 449 and pass 1 cycles), with the
activity of every pin annotated.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.0's flow, tree stage
     - development run, tree stage
     - development run, global route
   * - SRAM macros, with 16.0 fixed
     - 33.89
     - 19.80
     - 19.80
   * - clock buffers
     - 18.09
     - 11.61
     - 11.94
   * - register clock pins
     - 8.89
     - 8.89
     - 8.89
   * - clock gates
     - 4.79
     - 0.40
     - 0.42
   * - sequential data
     - 6.91
     - 6.91
     - 7.04
   * - combinational
     - 17.54
     - 17.41
     - 18.17
   * - repair and hold buffers
     - 6.16
     - 6.12
     - 6.30
   * - total
     - 96.28
     - 71.15
     - 72.57

Each SRAM's clock now passes 22.4% of the edges to a list-0 window buffer, about 30% to a
list-1 window buffer and 0.2% to a collocated buffer, and the six macros draw 3.8 mW of their
Liberty power against 17.9 mW. The clock buffers and gates draw 12.0 mW against 22.9 mW.
On release 1.0's layout sign-off read 0.2% above the tree stage estimate and 1.7% below the
global route one, so the development run should land near 71 to 72 mW routed, against the
target of 86.8 mW. That is an estimate: no routed layout of it exists.
