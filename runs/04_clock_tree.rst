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

The fix is in the tree and in the chain order, not in the RTL: chains that keep the flops of
one clock gate together, a tree that balances gated and free sinks, and a hold margin of a
few picoseconds. Nothing after this stage has run yet, so the design is not routed.
