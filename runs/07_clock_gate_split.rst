Clock gate split
================

The first full pass missed the clock slew limit at TT (141.3 ps against 60 ps at 2,142 of
24,480 register clock pins) and our own insertion limit at SS (363.6 ps against 350 ps).
We read every register clock pin of the routed first pass at TT with its SPEF, then traced
the worst one back to the clock port.

Cause
-----

Every pin over the limit sat behind a clock gate. The free register tree stayed under
24 ps at TT, and a gated leaf went over 60 ps even with 5 flops on it. The trace of the worst
pin at TT (input arrival and slew in ps, position in um)::

   shadow_entries[94]       SDFHx1_L    arr 292.8  slew 141.3  (79.3, 284.9)  leaf net 19 pins, 77.5 um HPWL
   clkbuf_3_7_0_...         BUFx12_SL   arr 225.0  slew  22.1  (54.6, 265.7)
   clkbuf_1_1_0_...         BUFx12_SL   arr 199.3  slew  18.1  (45.4, 246.0)
   clkbuf_0_...             BUFx12_SL   arr 175.4  slew  16.1  (48.0, 214.1)
   u_shadow_gate.u_icg      ICGx1_L     arr 159.0  slew  13.5  (49.1, 214.9)
   six buffers of the macro tree from the clock port

The 96 flops behind one shadow gate spread over 62 x 184 um, since each follows its own
data. The builder gives a gated net a small H-tree of its own with up to 15 sinks a leaf,
and so leaves 60 to 80 um wide. The same branches set the insertion: the builder delays the
free tree by three buffers ahead of its root to match them.

Experiments
-----------

Each build ran the clock tree stage alone, without timing repair, on the first pass's
placement, and read the rising-edge arrival and slew at every register at SS with clock
wires estimated on M5. Sizes are for leaf clusters (registers) and macro clusters (the
gates), in sinks and um.

.. list-table::
   :header-rows: 1

   * - build
     - gates after split
     - clock buffers
     - free registers (ps)
     - gated registers (ps)
     - worst slew (ps)
   * - e1: no split, leaves of 16 within 20 um
     - 163
     - 2,993
     - 318.4 / 364.0
     - 318.7 / 389.7
     - 141.4
   * - e2: split to 16 within 25 um, ICGx2, tree under each gate
     - 4,469
     - 12,414
     - 338.7 / 384.5
     - 329.1 / 390.3
     - 26.5
   * - e3: split to 24 within 30 um, ICGx2, tree under each gate
     - 3,679
     - 11,239
     - 319.2 / 365.5
     - 327.6 / 374.1
     - 26.4
   * - e4: split to 40 within 40 um, ICGx3, tree under each gate
     - 2,671
     - 8,492
     - 344.7 / 371.9
     - 327.0 / 386.6
     - 33.4
   * - e5: split to 24 within 30 um, ICGx3, tree on the port's net only
     - 3,679
     - 872
     - 280.4 / 326.3
     - 270.3 / 362.6
     - 77.8
   * - e6: split to 12 within 20 um, ICGx2, tree on the port's net only
     - 5,523
     - 991
     - 280.4 / 326.3
     - 306.9 / 357.4
     - 60.0
   * - e7: split to 16 within 25 um, ICGx4, tree on the port's net only
     - 4,469
     - 922
     - 280.8 / 326.7
     - 307.6 / 353.2
     - 43.8

A split alone (e2 to e4) fixes the slew but not the insertion: the builder then puts the
gates on a macro tree of their own, as deep as the subtrees that it replaced. With the tree
built on the clock port's net only (e5 to e7), each gate copy drives its registers directly
and the free tree loses its three balancing buffers. The gated registers then come one gate
delay after the free ones, so the skew is the free tree's spread plus that delay. An ICGx3
with 24 registers took 53 ps (e5), and an ICGx4 with at most 16 took about 25 ps (e7).

We took e7 into the flow (flow/gate_split.tcl, called from the clock tree stage's pre-step,
and CTS_ARGS in flow/config.mk). The split costs about 4,300 ICGx4 cells in SLVT, about
1,800 um2. Enables that fed one gate now feed up to 500 copies, so repair_design runs on
them ahead of timing repair (without it, timing repair stopped at -113 ps on the enables).

Clock tree stage of the closure run
-----------------------------------

On the closure run's own placement (RTL with change V1 of the design review, flow of
ac33752), the stage added 4,181 gate copies and took 384 s on 8 threads::

   repair_design   Inserted 869 buffers in 108 nets (108 slew, 81 load violations)
   repair_timing   setup -66.3 ps on 172 endpoints before, +0.05 ps and none after
   hold            1,845 endpoints, -31.0 ps before; 2,424 hold buffers, none left

The routed figures of this tree are in the run record *Closure run*.
