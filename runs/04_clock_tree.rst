First clock tree attempt
========================

Run ``make -f flow.mk cts`` on the first placement (2d44944). The SRAM clock pins were taken
off the clock before the tree and reconnected afterwards through one buffer each, fed like
the nearest ungated leaf buffer. Clock wires were estimated on M5.

The stage failed in hold repair::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 26733 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree read 250 to 518 ps of latency at SS with 269 ps of skew. The 163 clock gates (121
of them on the interpolator's bank rows) put the gated branches about four buffer levels
below the free ones, and the stock tree builder did not balance them. The scan chains were
stitched in snake order by location, so they alternate between gated and free flops, and
about 25,000 Q-to-SI shift paths failed hold by up to the skew. With a hold margin of 15 ps
on each of them, repair ran out of buffers. Setup had reached -14.1 ps at SS before it
stopped.

Reading the tree of that run showed that the branches were already balanced at the flops:
over flops and SRAM clock pins the latency was 368 to 447 ps at SS, about 79 ps of skew.
The 269 ps compared the flops with the clock gates' own clock pins, which sit about 200 ps
earlier by design. The chain order was the main cause. The snake order made about 10,000
links cross from one gate's branch to another, and a QN-to-SI link with no logic clears hold
at FF by only 15 to 20 ps less the skew. Before repair at FF there were 8,774 failing links
between two gates, 1,252 between gated and free flops and 81 within one gate. The 15 ps
margin then made nearly every link need a buffer.

Fix (second attempt, on the placement of 01c9552 in ``build/flow_cts``):

- ``flow/scan_stitch.tcl`` groups the flops by the clock gate that drives them (free flops
  are one group), orders the groups by their centres in the same 5.4 um snake, and cuts the
  result into eight equal chains. Only group boundaries now see gate-to-gate skew.
- ``HOLD_SLACK_MARGIN`` is 5 ps instead of 15.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - second attempt
   * - stage result
     - RSZ-0060, failed
     - completed in 6:40
   * - hold buffers
     - 26,733, hold still -36.7 ps
     - 1,969
   * - setup at SS after repair (WNS / TNS)
     - -14.1 ps / -223 ps
     - -0.02 ps (one clock-gate enable)
   * - hold at FF / SS after repair
     - not reached
     - +4.2 / +10.1 ps
   * - insertion / skew at SS, M5 wire estimate
     - 447 / 79 ps
     - 430 / 60 ps
   * - ``check-clock`` at SS, platform wire values, no SPEF
     - not run
     - 499.5 / 92.3 ps, FAIL
   * - ``check-clock`` at FF
     - not run
     - 350.8 / 81.1 ps, FAIL

The chains' wire grew from 106,062 to 283,131 um (total estimated wire +32%), which global
routing at 20% usage can take. Insertion is set by the tree of the 7,200 free flops, which
are spread over the whole die (nine buffer levels), and the builder pads the gated branches
to match it. Cloning the bank-row gates beside their flops cut insertion only from 426 to
416 ps and was not kept. Reaching 350 ps needs the plan's designed centre trunk, built with
``-clk_nets``, and a clock layer range in global routing so that the routed wires match the
M5 estimate. Both are open.

Global routing of this tree (``do-route``) finished with no overflow::

   Total          6322299       1728408           27.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1206815 um

Detailed routing was started after it and did not finish within the session, so there is
no routed database yet.
