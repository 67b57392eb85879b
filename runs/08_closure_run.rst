Closure run
===========

The closure run took the RTL with change V1 of the design review (commit 8b217d9) through the
flow of commit ac33752 to GDS on 8 threads from an empty results folder. Two versions of the
ECO stage then ran on the routed design, each followed by a whole ``signoff run
signoff/dmr.toml --record`` and every own check: flavour swaps alone (ECO of ae03e42), and
swaps with slew and hold buffers (ECO of 081ec83), and that stage again on its own result,
whose result is the one handed off. The run
was made stage by stage in the build folder, not as one ``make signoff`` from a clean
checkout. Its placement stage ran before the slew and load margins of ac33752 were in the
flow: the placement's ``repair_design`` ran without them (its log shows ``repair_design
-verbose``), and the clock tree stage and every later one ran with them. The first run of the
flow of ac33752 from synthesis on is the release run (run record *Release run*).

Verdicts::

   swaps alone:          SIGNOFF OPEN dmr (not signed off): 26 passed; open: slack, electrical
   swaps and buffers:    SIGNOFF OPEN dmr (not signed off): 27 passed; open: slack
   second ECO round:     SIGNOFF PASS dmr: 28 passed; not applicable: frozen, antenna,
                         rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 4.5 min
     - 125,976 cells, 24,565 flops
   * - floorplan
     - 1.6 min
     - starting utilization 53.7%
   * - placement
     - 46 min (global placement 39 min)
     - WNS +16.4 ps at SS with ideal clocks (first pass: -12.3 ps)
   * - clock tree
     - 6.4 min
     - 4,181 gate copies, setup +0.05 ps and no hold miss after repair
   * - global route
     - 14 min
     - no overflow, WNS -1.9 ps, TNS -7.8 ps, no hold miss
   * - detailed route
     - 53 min, 43.5 GB peak, no swap
     - 0 violations (first pass: 2 h 56 min, 47 GB with a swap file)
   * - final report and GDS
     - 17 min
     - setup -30.5 ps at SS (TNS -2.92 ns), hold -2.5 ps at FF, 40 pins over the slew limit
   * - ECO stage, swaps alone (ae03e42)
     - 4 min, then 17 min of report and GDS
     - 10 setup and 2 slew swaps: setup +10.1 ps, hold -2.5 ps, 33 pins over the slew limit
   * - ECO stage, swaps and buffers (081ec83)
     - 41 min (detailed route 30 min, about 44 GB), then 17 min of report and GDS
     - the same swaps, 2 slew and 5 hold buffers, 224 nets rerouted, 0 DRC violations:
       setup +9.1 ps, hold -0.4 ps, no slew pin over the limit

Setup and slew (classes 1 and 2)
--------------------------------

The per-column copies of the lane-wide select registers removed the first pass's worst group
of paths. Placement went from -12.3 to +16.4 ps with ideal clocks. We read the 400 worst
endpoints of the new placement. The next groups, all met there, were a fill-control register
(+16.4 ps), ``bypass_last`` into lane 1's vertical filters (+27.6 ps, 54 endpoints, another
lane-wide register), the collocated vector scaling (+31.2 ps), the tap start's own input
(+33.1 ps) and the lanes' output stages (+41.8 ps). They were left as they are.

After routing, the worst setup paths ran from ``u_interp.column`` to the enables of the split
active-bank clock gates, whose clock arrives about 100 ps before the registers' clock (-30.5 ps
in the flow's report). Ten SL swaps on the shared buffer tree of that enable took it to
+10.1 ps. Sign-off's setup then passed at every corner and mode::

   setup/func/SS   +10.1 ps     setup/func/TT   +142.6 ps     setup/func/FF   +205.2 ps

With the 15% slew margin in the repairs, SS and TT passed the slew check. FF still has 33 pins
on two nets over the 320 ps limit::

   fail slew/func/FF: 33 pins over; worst _196595_/B1 0.3339 ns (at most 0.32)

The nets are driven by ``place10226`` (BUFx10) and ``wire13472`` (BUFx24), both already SL
after the ECO's swaps. Their wire, not their driver, is too slow.

Hold and scan ports (class 3)
-----------------------------

Every scan port now has a buffer at its pin, and the first pass's ``scan_in`` hold misses are
gone. Sign-off found 5 endpoints short of hold at FF by up to 2.5 ps, 5.2 ps in all::

   fail hold/func/FF: -0.002463 ns, u_satd.g_slot_word[1].word_q[43]$_DFF_P_/QN to
        u_satd.g_slot_word[1].word_q[106]$_DFF_P_/SI; 5 of 54174 endpoints miss

Four are scan links from a QN straight to the next SI, and one is a D input in lane 1. No
flavour swap mends them, since a link has no cell between its flops.

Clock tree (classes 4 and 5)
----------------------------

The tree with split clock gates (run record *Clock gate split*) met every clock figure after
routing:

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - closure run
   * - clock slew at TT, register pins (sign-off)
     - 141.3 ps, 2,142 pins over 60 ps
     - 32.6 ps, none over
   * - insertion at SS, latest register (check-clock)
     - 363.6 ps
     - 316.8 ps
   * - skew at SS (check-clock)
     - 66.2 ps
     - 66.0 ps
   * - insertion / skew at FF (check-clock)
     - 255.4 / 59.2 ps
     - 218.4 / 47.4 ps
   * - mean clock arrival at SS (sign-off)
     - 305.3 ps
     - 270.7 ps

Detailed routing (class 7)
--------------------------

In the first pass, iteration 1 of the detailed router left 43,628 violations, most of them
end-of-line keep-out, spacing and shorts on M2 and M3, while global routing had left M6 and
M7 under 10% used. Scan flops now get one site of padding on each side at every
legalisation, and global routing keeps M2 at 0.55 and M3 at 0.45 of their capacity. Global
route usage went from 39% and 45% on M2 and M3 to 50% and 51% of the reduced capacity, and
from 9% to 13% on M6.

.. list-table::
   :header-rows: 1

   * - iteration
     - first pass: violations, time
     - closure run: violations, time
   * - 0
     - 43,628, 37:49
     - 31,354, 16:22
   * - 1
     - 5,269, 50:20
     - 2,831, 19:46
   * - 2
     - 3,300
     - 1,442, 8:11
   * - 3
     - 169
     - 23, 3:02
   * - end
     - 0 after 8 iterations, 2 h 56 min
     - 0 after 7 iterations, 48:41

Peak memory was 43.5 GB of the machine's 47 GB at 8 threads (NUM_CORES in flow.mk), and the
swap file was not touched. M2 end-of-line keep-out still gave 8,799 of the first iteration's
violations, so pin access on M2 is still the largest share.

Own checks
----------

All own checks passed on the result of the swaps alone: pins (176 pairs), clock in both modes at SS and FF,
Vt (SLVT 7.9% of cells), four-state, scan (8 chains of 3,070 or 3,071 flops, 256 bits each),
floorplan (starting utilization 53.7%), the abutted pair (setup +385.2 ps at SS, hold
+113.5 ps at FF) and the views.

Other figures
-------------

Power 96.5 mW on the workload at TT (first pass 88.8 mW; the clock alone is 22.8 mW). IR drop
0.60% on VSS. 132,347 placed cells, 20,682 um2 of cell area, utilization 57.6%, wire
900,334 um. DRC, LVS, equivalence, gate-level simulation, coverage and mutants passed.

ECO with buffers
----------------

The ECO stage of 081ec83 adds, after the swaps, one BUFx6f in front of the loads over the slew
limit of each of the two nets, and one BUFx2 in front of each of the 5 hold endpoints. The new
and moved cells (11) and their neighbours (84) lost the detailed wires of their 224 nets,
which the router laid again in 30 minutes with no violation. Sign-off on its result::

   PASS  electrical   13 of 13 items passed
   fail hold/func/FF: -0.000392 ns (at least 0), u_interp.u_lane1.g_bank_row[20].g_half[1].
        shadow_entries[8]$_DFF_P_/QN to u_interp.u_lane1.active_bank[488]$_DFF_P_/D;
        1 of 54174 endpoints miss, by 0.000392 ns in all

The 5 endpoints that the buffers served pass. The one left short by 0.4 ps is another shadow
to active-bank link with no cell between its flops, which the rerouting of a neighbour moved.
Setup is +10.3 ps at func/SS, hold +5.7 ps at TT and +14.0 ps at SS. The own checks all pass
on this result: insertion 317.8 ps and skew 66.0 ps at SS (219.7 and 47.7 ps at FF), and the
pins, Vt, four-state and scan checks as above.

Second round
------------

The same stage then ran again on that result, as ``make -f flow.mk eco`` now does (the first
round writes the variant ``eco1``, the second the variant ``eco``). Its first attempt was
killed for lack of memory while a sign-off run was still going; the second ran alone. It
made no swap, added one BUFx2 in front of ``active_bank[488]/D``, rerouted 35 nets in 29
minutes with no violation and left setup +10.7 ps at SS, hold +0.1 ps at FF and no slew miss
in its own timing.

The whole sign-off on the second round's result passed every check: setup +10.7 ps at
func/SS, hold +0.06 ps at FF (+5.7 ps at TT, +14.0 ps at SS), clock slew 32.5 ps at TT, no
slew or load miss, IR drop 0.60%, power 96.5 mW. The hold margin at FF is nil, so a
change of the extraction or of the neighbouring wires can turn it into a miss again. The own
checks on it: insertion 317.5 ps and skew 66.1 ps at SS, 219.2 and 47.6 ps at FF; pins, Vt
(7.9% SLVT), four-state, scan, the pair (setup +385.2 ps at SS, hold +113.4 ps at FF),
the views at SS, TT and FF, and the floorplan all pass.

Not done in this run: one ``make signoff`` from a clean checkout.
