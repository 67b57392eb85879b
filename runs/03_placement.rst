First placement at full size
============================

Run ``make -f flow.mk place`` (ORFS, 8 threads) on the RTL of the 2d44944 snapshot, with the
floorplan of ``flow/``: die 157.14 x 314.28 um, core 154.98 x 312.12 um, both SRAM columns
flush with the long edges, the northeast keep-out, bus pins on M6 in one band at y 120 to
146 um, scan swap after floorplan and eight chains stitched after global placement.

The core was sized from the first synthesis after scan swap and taps: logic 10,170 um2,
scan flops 8,744 um2, clock gates 43 um2, taps 143 um2 and macros 7,022 um2 give 26,121 um2,
and 26,121 / 0.54 = 48,373 um2 of core at a 2:1 outline. ``check_floorplan`` read 53.7%
starting utilization on the placed design.

The first try timed ``scan_enable`` at 943 ps. Of 15,379 failing endpoints, 14,988 were SE
pins, with WNS -182 ps. The enable switches only in shift mode at 4 ns, where sign-off times
it, so the flow SDC now gives it four cycles of setup (no looser than the shift mode) and
keeps hold on the launch edge. The next worst path then was the fanout of
``u_interp.bypass_last`` (312 ps of buffers ahead of the lane-0 adder), which the
interpolator rework removed.

Result of the run that decided the next RTL change (``reports/.../3_detailed_place.rpt``)::

   tns max -10862.56
   wns max -61.76
   Design area 26662 um^2 55% utilization.

All 367 reported violators end in ``u_interp.u_lane1``, 363 of them on shadow bank
entries. The worst path::

   u_interp.u_lane1.h_partial[161]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   0.0
   _130240_/Y (XOR2x2_ASAP7_75t_SL)                                  766.3
   place10232/Y (BUFx6f_ASAP7_75t_L)                                 800.8
   place10231/Y (BUFx6f_ASAP7_75t_L)                                 875.2
   place10229/Y (BUFx3_ASAP7_75t_L)                                  939.5
   ...g_bank_row[10].g_half[0].shadow_entries[62]$_DFF_P_/D          940.3
   slack (VIOLATED)                                                  -61.8

The four-operand add after ``h_partial`` and its fanout to the 46 bank half rows did not fit,
while the stage that ends at ``h_partial`` had 147 ps to spare. Commit 01c9552 merges the
low and high half filters into one carry-save pair in that first stage, so the bank write
is a single add. The schedule and the results are unchanged (all twelve bench runs pass).

.. list-table::
   :header-rows: 1

   * - figure
     - before (2d44944)
     - after (01c9552)
   * - cells after synthesis
     - 126,489
     - 125,579
   * - flops after synthesis
     - 24,682
     - 24,442
   * - design area, placed
     - 26,662 um2
     - 25,864 um2
   * - WNS / TNS at SS, placed
     - -61.8 ps / -10.86 ns
     - -47.9 ps / -1.23 ns
   * - global route overflow
     - 0
     - not run

Other figures of the first placement: 123,841 standard cells without taps, 4.0% SLVT, hold
before the tree -2.8 ps at FF with ideal clocks, global route with no overflow (M2 34%,
M3 43%). ``place-check`` and ``check-floorplan`` were clean, and
``signoff run signoff/dmr.toml --early`` on ``3_place.odb`` passed lock, placement, sdc,
constrained and exceptions (SIGNOFF PARTIAL). The CI variant (``ci-place``, global placement
not timing-driven) ran clean in 23 minutes including synthesis.

The second run (01c9552, ``build/flow_fix``, 6 threads) reached -47.9 ps, 0.8 ps short of
the 5% aim of -47.15 ps. Its worst path is now the half select of the filter banks: one
register, ``u_interp.select_half``, drives the left/right select of every bank row of both
lanes (about 3,700 mux inputs), and its buffer tree alone takes about 540 ps::

   u_interp.select_half$_DFF_P_/CLK                                     0.0
   place13671/Y (BUFx2_ASAP7_75t_L, 35 loads)                         667.2
   u_interp.u_lane1.g_column[0].inner[21]$_DFF_P_/D                   938.7
   slack (VIOLATED)                                                   -47.9

The next change registers the select in every bank row (7d8a71b), so each copy drives only
its own row's 96 mux inputs. Synthesis first merged the 39 copies back into one flop (the
keep attribute sat on the wire); with it on the ``always_ff`` (fbfa306) they stay.

.. list-table::
   :header-rows: 1

   * - figure
     - 01c9552
     - fbfa306
   * - cells / flops after synthesis
     - 125,579 / 24,442
     - 124,529 / 24,480
   * - design area, placed
     - 25,864 um2
     - 25,832 um2
   * - WNS / TNS at SS, placed
     - -47.9 ps / -1.23 ns
     - -12.3 ps / -0.05 ns
   * - worst register-to-register slack
     - -47.9 ps
     - +7.9 ps
   * - hold violations at FF, ideal clocks
     - 1
     - 0

The run of fbfa306 (``build/flow_fix2``, 6 threads, chains grouped by clock gate) is within
5% of the period. Its worst path is ``u_satd.g_slot_word[6].word_q[62]`` to ``scan_out[7]``,
a chain end timed at 943 ps with the 425 ps output budget of the south ports.
``check_floorplan`` (53.4%, eight chains of 3,060 flops) and ``place-check`` are clean on it.
