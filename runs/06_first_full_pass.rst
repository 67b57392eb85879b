First full pass
===============

The flow files of 649d92f (unchanged through 678ad7e), on the RTL of fbfa306, ran from synthesis to GDS on 8 threads with
``make -f flow.mk synth floorplan place cts route final``. A first clock tree stage with
clustered clock gates was stopped after global routing had started and rerun with the
settings of the run record *Clock tree options*. ``signoff run signoff/dmr.toml --record`` then
ran whole, in the modes ``func`` and ``shift``, on the final database and GDS, and the own
checks ran on the same files.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - note
   * - synthesis
     - about 5 min
     -
     -
     - 124,529 cells, 24,480 flops, 163 clock gates
   * - placement
     - 36 min
     - -12.3 (TNS -0.05 ns)
     - +11.7
     - 127,467 cells, 18,810 um2 of standard cells
   * - clock tree and repair
     - 5.7 min
     - +0.02
     - +2.1 at FF
     - 1,659 hold buffers; 317 to 387 ps of insertion at SS with M5 wire estimates
   * - global route and repair
     - 14.8 min
     - -0.18
     - +5.0
     - no overflow, 26.8% usage, 1,191,699 um; 18 setup and 316 hold buffers
   * - detailed route
     - 2 h 56 min
     -
     -
     - 0 violations at the end (43,628 after the first iteration); peak memory 47 GB
   * - final report, flow SDC, one SPEF
     - 8 min
     - -28.7 (TNS -0.25 ns)
     - -6.7
     - 44 pins over the 320 ps slew limit

Detailed routing needed 47 GB on 8 threads, which is the whole memory of the machine, so a
swap file was added while it ran. The iterations took 38, 50, 41, 24 and 6 minutes, with
43,628, 5,269, 3,300, 169 and 2 violations after them, most of them end-of-line and spacing
markers on M2.

Sign-off
--------

The whole run took 36 minutes at ``-j 6``. Its verdict was ``SIGNOFF FAIL``, because the
pending list still held rows for checks that this run passed (each says "nothing fails under
the pending row"). In substance 3 checks miss, and all others pass or do not apply::

   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.028662 ns, u_interp.select1_start[3]$_DFF_P_/QN to
              u_interp.u_lane1.g_column[2].inner[23]$_DFF_P_/D; 25 of 49823 endpoints miss,
              by 0.2549 ns in all
         fail hold/func/SS: -0.009434 ns, scan_in[0] to
              u_command.g_shadow_entry[11].entry_q[20]$_DFF_P_/SI; 2 of 49823 endpoints miss
         fail hold/func/FF: -0.003819 ns, same path; 3 of 49823 endpoints miss
   OPEN  electrical   6 of 13 items passed
         fail slew/func/SS: 44 pins over; worst _203821_/A1 0.3461 ns (at most 0.32)
         fail slew/func/FF: 64 pins over; worst _203821_/A1 0.3664 ns (at most 0.32)
         fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[0],
              scan_in[2], scan_in[3], scan_in[5], scan_out[0] and 2 more
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 141.32 ps (at most 60),
              u_interp.u_lane0.g_bank_row[11].g_half[1].shadow_entries[94]$_DFF_P_/CLK;
              2142 of 24480 pins over

The shift mode shows the same hold and slew items. The pending list was corrected after this
run, and a second whole run (``-j 8``, about 30 minutes, without ``--record``) on the same files
gave::

   SIGNOFF OPEN dmr (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Its record check found all 18 figures within 2% of runs/signoff.csv.

Main figures of the run (runs/signoff.csv is written by it):

======================================  ================
figure                                  value
======================================  ================
placed cells                            129,230
cell area                               19,690 um2
utilization (cells, taps, macros)       55.5%
wire length                             973,140 um, 1,385,034 vias
router violations, DRC violations       0, 0
power at 943 ps, workload run           88.8 mW (macros 33.9, clock 14.4)
static IR drop                          0.54% (3.8 mV)
clock latency, skew at SS               305 ps, 61 ps
======================================  ================

The DRC deck ran on 103 of the die's 512 windows, as signoff samples them, and found no
violation outside the 14 rules that stock blocks break too (48,801 such markers). LVS on
ASAP7 traces metal and vias to the cell pins, and the SRAMs are black boxes.

Worst setup path
----------------

The worst path runs from one select register of the interpolator to lane 1. Its data leaves
the flop at 396 ps and reaches the last buffer of a five-stage buffer tree at 882 ps::

   u_interp.select1_start[3]$_DFF_P_/QN   SDFHx4   fanout 7     396.02
   place17079/Y                           BUFx6f   fanout 31    513.45
   place17077/Y                           BUFx3    fanout 28    624.75
   place17076/Y                           BUFx6f   fanout 52    674.05
   place17075/A                           wire     slew 328 ps  783.99
   place17075/Y                           BUFx5    fanout 44    881.52
   u_interp.u_lane1.g_column[2].inner[23]$_DFF_P_/D             1228.29

One register drives about 200 loads across the lane, and the wire into place17075 alone
takes 110 ps with a slew over the limit. The same nets carry the slew misses. The fix is a
copy of the select register for each group of columns, which is an RTL change with a reason
from this report, or a rebuffering of those nets in the ECO stage.

Own checks
----------

======================================  =============================================
check                                   result
======================================  =============================================
check-clock, SS (final SPEF)            insertion 363.6 ps, skew 66.2 ps: FAIL (350 ps)
check-clock, FF                         insertion 255.4 ps, skew 59.2 ps: PASS
check-pins (exit criterion 2)           176 pin pairs matched: PASS
check-vt                                SLVT 6.6% of 129,230 cells: PASS
check-floorplan                         starting utilization 53.4%, outline, keep-out,
                                        8 chains of 3,060 flops: clean
check-scan                              256 bits through each of 8 chains: PASS
check-fourstate                         no unknown control output in 1,406 cycles: PASS
check-views                             870 port figures a corner, within 0.7 ps: PASS
check-pair (exit criterion 3)           setup +374.7 ps at SS, hold +113.8 ps at FF on
                                        176 chained paths: PASS
======================================  =============================================

check-clock reads the rising-edge arrival at every flop and SRAM clock pin, while signoff's
clock latency is the mean arrival at the port registers, so the two differ.

Not done
--------

- The ECO stage that would mend the setup, hold and slew items on the routed database was
  written and started on a copy of this database, and did not finish in this session.
- The 7 scan ports without a buffer come from stitching the chains after the flow has
  buffered the ports. The stitch script must put a buffer on each scan port.
- The clock slew miss at TT needs smaller leaf clusters in the tree.
