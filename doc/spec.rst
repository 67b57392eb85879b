==========================
Aitutaki-DMR specification
==========================

Aitutaki-DMR refines the temporal direct mode of one B-frame encoder core. For every 8x8 luma
block it reads the collocated vector, scales it by picture distances into a list-0 and a list-1
vector (H.264 or AVS2 rules, one division per block), and tries 25 quarter-pel deltas around
them. Each delta is added to list 0, and its distance-scaled, sign-reversed copy is added to
list 1. Every candidate is interpolated in both references, averaged, and scored against the
source block by SATD. The unit returns the direct-mode cost, the best delta with its cost, and
both refined vectors.

The unit is hardened once in ASAP7 as the macro ``dmr`` and arrayed eight times, in two abutted
rows of four. Ports, word formats, the per-block arithmetic and the rules that a sender must keep
are given in the interface specification. This document covers the design behind them.

Design parameters
=================

=====================================  =====================================================
parameter                              value
=====================================  =====================================================
clock ``clk``                          943 ps (1.06 GHz) in ``func``, 4 ns in ``shift``
``PIXELS_PER_CYCLE`` (L)               4
block cadence                          1,600/L = 400 cycles
direct-cost offset D                   64 cycles, fixed
best-result latency                    at most 1,600/L + 64 = 464 cycles
pass-through                           1 cycle
=====================================  =====================================================

Both latencies are counted from the edge that samples the last word of the block job at the
west pins.

Pipeline
========

A block job passes through a front end and then through the candidate loop.

- The front end decodes the job, reads the collocated entry, looks up the distance table,
  divides, forms the scale factor and both vectors, clips them, and computes the list-1 delta
  copies.
- The candidate loop interpolates both references at L pixels a cycle each, averages them,
  forms the SATD and keeps the running minimum. A candidate takes 64/L = 16 cycles, so 25 of
  them take 400.

The front end of block n+1 runs while block n finishes its loop, so the interpolators are busy
in every cycle when jobs come 400 cycles apart. There is no slack in the loop. Any stall of the
interpolators breaks the cadence.

Candidate order
---------------

The loop evaluates (0,0) first, because its cost is the direct-mode cost. It then finishes
dx = 0 (dy = -2, -1, +1, +2) and continues with dx = -2, -1, +1, +2, each with dy = -2 to +2.
One horizontal filter pass thus serves the five candidates of one dx. Select compares
(cost, index) pairs, so the order does not change the result.

The first candidate streams through the filters as its rows arrive, two read cycles a row.
The words that (0,0) needs in its 15 rows are read first, and the rest of the patch follows.

Direct-cost budget
------------------

Mode decision takes the direct cost at a fixed offset, so the collocated read, the division
and the vector products share the D = 64 cycles with the first candidate. The budget is split
into four segments, each with a fixed latency. The estimate is what we expect the RTL to need.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - step
     - estimate
     - segment budget
   * - west register, command FIFO, decode
     - 3
     -
   * - collocated read, table entry
     - 3
     -
   * - division (radix 4, two quotient bits a cycle)
     - 8
     -
   * - scale factor, two vector products, clip
     - 4
     - 20 to the start of the candidate loop
   * - window address
     - 1
     -
   * - 15 patch rows for (0,0), two words each
     - 30
     -
   * - last filter stages
     - 3
     - 36 to the last beat of (0,0)
   * - average, difference, Hadamard, sum
     - 5
     - 5 to the cost of (0,0)
   * - select, result queue, south register
     - 2
     - 3 to the transfer of the direct word
   * - total
     - 59
     - 64

The direct word is padded to the fixed offset, which leaves 5 cycles of margin in the estimate.
The cost of the last candidate arrives at most 20 + 36 + 384 + 5 = 445 cycles after the command, and
the two-stage compare, the queue and the south register add a few cycles. The best word thus
leaves about 450 cycles after the command, inside the 464-cycle bound, and its vector word
follows. When jobs come 400 cycles apart this is about 14 cycles ahead of the next job's direct
word, so the two never compete for the port.

Scaling and candidates
======================

Each instance holds the codec, the list-1 distance dist1 and a 16-entry table indexed by the
collocated reference index. An entry holds the list-0 distance tb, the collocated distance td,
a no-scaling flag and the ratio ``q = floor(16384/|tb|)``.

- A job divides once, 16384 by ``|td|``, for the standard's scale factor. Entries with the
  no-scaling flag or td = 0 skip the division and take mvL0 = mvCol, mvL1 = 0.
- The list-1 copy of a delta d is -round(d x dist1/tb). The ratio q is computed when the
  TABLE packet is executed, on a second divider in the command decoder, so a job never waits
  for it. The product ``R = |dist1| x q`` is formed in the front end from the job's snapshot. A
  change of dist1 therefore needs no new division.
- Configuration is double-buffered. CODEC, DISTANCE and TABLE packets write the shadow copy,
  and a SWAP packet copies it to the active copy in command order. A job takes its snapshot of
  the active codec, dist1 and table entry when it starts, so a later packet never changes a
  block in flight. A SWAP right behind a job waits until that job has read its table entry.

Patches and filter banks
------------------------

List-0 candidates span two integer positions in each direction, so lane 0 keeps a 16 x 16
integer patch (8 pixels, 7 filter taps, 1 pixel of delta). List-1 copies are exact up to
16 quarter pels either way, which covers distance ratios up to 8. Lane 1 therefore keeps a
23 x 23 patch. Both lanes are one module, ``dmr_interp_lane``, with the patch size as a
parameter.

Each lane writes a horizontal pass into one of two filter banks (16 or 23 rows, 8 columns)
while the other bank feeds the vertical filters. Every bank entry holds the 16-bit horizontally
filtered sample and the 8-bit integer sample that the vertical filter of that fraction needs.
H.264 quarter positions average two samples and some of them need the vertical half-pel of an
integer column. Keeping that integer sample in the bank means the vertical filters never read
the patch, so the next block can stream its (0,0) rows into the patch while the last
candidates of the current block still run.

Window reads
------------

Lane 0 reads 16 rows of two words and lane 1 at most 23 rows of three words, 69 reads, which is
17% of the 400 read slots of its SRAM. The remaining slots are free for fill writes.

Units
=====

We keep one module per file under the prefix ``dmr_``.

======================================  ===========================================================
module                                  function
======================================  ===========================================================
``dmr``                                 top, SRAM instances, reset register ``rst_q``
``dmr_chain``                           west-to-east pass-through registers, enumeration, tag match
``dmr_command``                         command FIFO, packet decode, configuration, ratio divider, job start
``dmr_fill``                            fill FIFO, writes to the SRAMs and source slots, hold rule
``dmr_colloc``                          collocated read, job division, scale factor, vectors, clip, list-1 copies
``dmr_divider``                         radix-4 divider, 8 cycles a division (used twice)
``dmr_window``                          patch addresses, window flags, patch row reads
``dmr_interp``                          two lanes, the candidate sequence, prediction stream
``dmr_interp_lane``                     patch, filter banks, H.264 and AVS2 filters, L pixels a cycle
``dmr_satd``                            source slots, average, difference, 4x4 Hadamard, rounded half-sum
``dmr_select``                          direct cost, running minimum, ties to the lower index
``dmr_result``                          result queue, credits, result and credit words, valid/ready
``dmr_sram_256x128``                    wrapper of ``fakeram_256x128``
``dmr_sram_256x64``                     wrapper of ``fakeram_256x64``
``dmr_clock_gate``                      wrapper of ``ICGx1_ASAP7_75t_L``
======================================  ===========================================================

SRAMs and clock gates are instantiated only inside the three wrappers.

Memories
========

All SRAMs are the kit's single-port macros, each behind its wrapper (the macro inside is
``u_ram``).

=======================  ===============  ===============================================
instance                 macro            content
=======================  ===============  ===============================================
``u_window_ref0_buf0``   fakeram_256x128  list-0 window, 64 x 64 pixels
``u_window_ref0_buf1``   fakeram_256x128  list-0 window, 64 x 64 pixels
``u_window_ref1_buf0``   fakeram_256x128  list-1 window, 64 x 64 pixels
``u_window_ref1_buf1``   fakeram_256x128  list-1 window, 64 x 64 pixels
``u_colloc_buf0``        fakeram_256x64   collocated vectors of one macroblock row
``u_colloc_buf1``        fakeram_256x64   collocated vectors of one macroblock row
=======================  ===============  ===============================================

- Windows are stored modulo 64 in picture coordinates. A window that moves by whole 16-pixel
  columns rewrites only the word columns that changed.
- The two buffers of a reference ping-pong, and a job names its list-0 and list-1 buffers
  separately.
- A collocated buffer holds 240 entries for a 1080p macroblock row, one entry per 8-pixel
  column with the top and bottom blocks. The two buffers ping-pong by macroblock row.
- The source block is held in flops, in two slots of 8 x 8 bytes.
- The kit's model returns X when the macro is not selected, so read data is used only in the
  cycle after the read. The kit's model also ORs a write into the old word. Every project
  simulation therefore uses the project's own plain-write model of each macro, and sign-off
  names the same model.

Fill and hold
-------------

Fill words are written in arrival order, and a read of an SRAM has priority over a fill write
to it. A job holds its four targets (collocated buffer, two window buffers, source slot) from
its last command word until its best word has left, and a job starts only once every fill word
that arrived before its last command word has been written. A block therefore sees exactly the
fill words that arrived before its command. These rules, and what they ask of the sender, are
stated in the interface specification.

Clocks, reset and modes
=======================

- One clock, ``clk``, enters at the centre of the south edge. The modes are ``func`` (943 ps)
  and ``shift`` (4 ns, ``scan_enable`` = 1).
- ``rst`` is synchronous and active high. It is registered once next to its pin (``rst_q``) and
  buffered to the flops, so the logic follows the pin one cycle late at both edges. The minimum
  length of 4 cycles covers the input register, the one-cycle clear of the FIFOs and pipelines,
  and a margin.
- The pass-through registers of ``dmr_chain`` have no reset and are never gated, so a
  neighbour's traffic keeps flowing while one instance is reset. Datapath registers without a
  functional need for reset (patches, banks, pipeline data) have none. Every control register
  has one.
- Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``dmr_clock_gate``, on the patches, filter
  banks, source slots and configuration registers. Their test enable is ``scan_enable``.
- Every flop is swapped to a scan flop after floorplan and stitched by location into eight
  chains after global placement. ASAP7 scan flops have only QN, so chains invert, and the shift
  simulation accounts for the parity of each chain.
- Enumeration and scan shift are row-wide operations, done with no instance of the row in
  reset. A row is reset after scan shift and before traffic.

Main sizes and margins
======================

Throughput
----------

At 1.0604 GHz and 400 cycles a block, one instance processes 2.65 M blocks/s. A 1080p60 stream
has 1920 x 1088 / 64 = 32,640 blocks a picture, or 1.96 M blocks/s. The unit thus runs 35%
faster than the stream needs (a block every 400 cycles against one every 541).

Fill bus
--------

The four instances of a row share one fill bus of one 128-bit word a cycle. Per macroblock
(four blocks), each reference refills one of its two buffers, which moves that buffer by two
macroblocks, 32 pixels. That is two word columns of 64 rows, 128 words a reference.

===================================  ==============
traffic per block and instance       words
===================================  ==============
list-0 and list-1 windows            2 x 128 / 4 = 64
source block                         4
collocated entries (240 per 480)     0.5
total                                68.5
===================================  ==============

A row of four at full cadence needs 4 x 68.5 = 274 words in 400 cycles, 69% of the bus. At the
1080p60 rate it needs 51%. Rewriting every window whole would need 4 x 132.5 words, 133%. At
the start of a macroblock row both buffers of each reference are rewritten whole, which adds
about one point when spread over a row of 120 macroblocks.

Flops and cells
---------------

================================================  ===================  ======
group                                             size                 flops
================================================  ===================  ======
lane 0 patch                                      16 x 16 x 8          2,048
lane 1 patch                                      23 x 23 x 8          4,232
lane 0 filter banks                               2 x 16 x 8 x 16      4,096
lane 1 filter banks                               2 x 23 x 8 x 16      5,888
lane 0 integer samples in the banks               2 x 16 x 8 x 8       2,048
lane 1 integer samples in the banks               2 x 23 x 8 x 8       2,944
source slots                                      2 x 64 x 8           1,024
FIFOs, configuration, result queue, pipeline      estimate             3,700
total                                                                  25,980
================================================  ===================  ======

We estimate 32,000 other cells. The total of about 58,000 cells is above the 50,000 of the first
estimate, mainly because of the integer samples in the banks. With scan flops at 0.3645 um2
(``SDFHx1``) and other cells at about 0.09 um2, the cells take 9,470 + 2,880 = 12,350 um2. The
eight scan chains hold about 3,250 flops each. Tap and end cells (about 6,000 at 0.03 um2,
180 um2 in all) are left out.

Floorplan
=========

The outline is twice as tall as it is wide, with west and east as the long edges. Its area
follows from the 54% starting utilization, counting cells and macros over the core.

======================================================  ==========
item                                                    area (um2)
======================================================  ==========
cells (estimate above)                                  12,350
4 x fakeram_256x128 (16.72 x 84 um)                     5,618
2 x fakeram_256x64 (16.72 x 42 um)                      1,404
total                                                   19,372
core at 54%                                             35,874
======================================================  ==========

The core is therefore about 134 x 268 um. The die keeps the 2:1 ratio, so its north and south
margins are twice its west and east margins. These figures rest on the cell estimate, and the
first synthesis replaces them. The outline joins the specification's limits as a die-area goal at RTL
freeze.

- The list-0 SRAMs stand in a column flush with the west core edge, pins facing east (MY).
  From the south they are ``u_colloc_buf0``, ``u_window_ref0_buf0`` and
  ``u_window_ref0_buf1``, with 4 um gaps, 218 um in all.
- The list-1 SRAMs stand in the same order flush with the east core edge, pins facing west
  (R0). The column ends about 30 um below the northeast keep-out.
- The keep-out is 20 x 20 um at the northeast corner. It is a hard placement blockage with no
  rows and no M1 to M4 shapes, rails included. M5 to M7 may cross it.
- The lanes sit over the 172 um height of the window SRAMs, lane 0 east of the list-0 column
  and lane 1 west of the list-1 column. Lane 1 holds 13,064 of the 21,256 lane flops. At a
  local density of about 65% it needs about 43 um of width and lane 0 about 27 um, which
  leaves about 30 um of the 100 um between the columns for SATD, select and the source slots.
- The front end and result logic sit in the south, between the collocated buffers and above
  the result pins.
- The bus pins (176 on each long edge) are on M6, in one band on each edge below the top 20 um.
  At four M6 tracks a pin the band is about 45 um long. The pins cross the SRAM columns on M5 to
  M7, where the macros have no obstructions. The pass-through registers sit
  in one column just east of the list-0 SRAMs, and the east outputs leave them on M6.
- South edge, from the west: scan inputs, ``rst``, ``result_*``, ``clk`` at the centre, scan
  outputs.

Power grid and clock tree
=========================

- M1 and M2 rails run on every row, with M5 vertical and M6 horizontal straps. M7 vertical
  straps are the top of the block grid and carry the power pins, and the chip feeds the block
  from M8. Each SRAM joins the grid from its M4 pins to M5. The rails stop at the keep-out.
- Static IR drop is at most 3% per rail, 18.9 mV at 0.63 V, from the M7 pins. The analysis takes
  3 mW for each fakeram_256x128 and 2 mW for each fakeram_256x64 (16 mW in all) and the logic
  power from the activity of the sustained workload run.
- The clock tree runs from the south pin up a trunk in the centre and branches east and west
  to the lanes. The SRAM clock pins hang on the register tree, and each clock gate is placed
  with its registers. We aim at 300 ps of insertion and 60 ps of skew at SS, against limits of
  350 and 80 ps, counted over every flop and macro clock pin.
- LVT is the main flavour and gives the flops and clock buffers. Timing repair may use SLVT,
  up to 35% of cells.

Timing budget
=============

Register to register at SS, with the scan flop's clock-to-QN and setup at typical slew and load:

=====================================================  ========
item                                                   ps
=====================================================  ========
period                                                 943
setup uncertainty                                      -28
clock to QN, ``SDFHx1`` LVT                            about -70
setup                                                  about -30
left for logic and wire                                815
after the 5% late derate                               about 775
=====================================================  ========

A read path starts at the SRAM's clock-to-output of 218 ps, taken as 240 ps because the kit
gives only a typical view (10% added). That leaves about 615 ps for logic after the derate. The
8-tap filters, the Hadamard stages, the vector products and the 20-bit (cost, index) compare
take two stages each. One divider iteration (two subtract-and-select steps) fits a cycle.

Ports
-----

Port delays are set against the mean clock arrival at the registers, so the insertion delay of
two abutted twins cancels. Minimum delays are 0 ps.

===================================  ===========  ============  ==============================
ports                                input delay  output delay  left inside the macro
===================================  ===========  ============  ==============================
``west_*``                           330 ps                     about 555 ps to the register
``east_*``                                        330 ps        585 ps from the register
``result_*``, ``rst``, ``scan_*``    425 ps       425 ps        about 460 ps in, 490 ps out
===================================  ===========  ============  ==============================

Every west input goes straight to its pass-through register about 20 um away, through only
the 3-bit increment of the enumerate rewrite on ``west_command_data[27:25]``. Every east output
leaves its register over about 110 um of buffered M6, roughly 200 ps at SS. Each side of an
abutted boundary thus stays within the 330 ps that its twin assumes, and two abutted instances
meet setup on every chained path with more than 100 ps to spare. Hold on the short west paths
is met by the repair step where the register clock arrives later than the mean. A project
script times two abutted instances with the macro's own Liberty models.

Choice of L
===========

L = 4 gives 400 cycles a block, 35% above the 1080p60 need, and it is the only value built. The
RTL parameter ``PIXELS_PER_CYCLE`` rejects any other value at elaboration. We do not build
L = 8 for three reasons:

- The streamed (0,0) reads two words a row, so it needs 16 cycles for 8 cycles of work at
  L = 8. A block would hold the filters for 16 + 24 x 8 = 208 cycles against 200. Meeting the
  cadence needs vertical filters that alternate between two blocks and two SATD accumulators.
- A row of four at 200 cycles a block needs 274 words per 200 cycles, 137% of the fill bus, so
  the bus would cap the row at about 274 cycles a block, not 200.
- The filter and SATD datapaths double, on top of a cell count that is already above the first
  estimate.

Limits of the unit
==================

- A list-1 copy is exact while it stays within 16 quarter pels, that is for distance ratios
  ``|dist1|/|tb|`` up to 8. From a ratio of about 8.25 it saturates at 16 quarter pels and the
  saturation flag is set. Dyadic pyramids and every GOP with up to seven B pictures between
  anchors stay within the bound.
- The lane-0 patch (16 x 16) and the lane-1 patch (23 x 23) must lie inside their 64 x 64
  windows. That leaves 49 and 42 integer base positions per axis, placed by the sender's choice
  of window origin. A block whose patch leaves its window is computed with modulo-64 reads and
  flagged invalid, and the vectors are never clipped to the window.
- Luma is 8 bits. Blocks are addressed in 8-pixel units up to 255, so pictures are at most
  2048 x 2048 pixels, and a collocated buffer holds one macroblock row up to 2048 pixels wide.
- Distances tb, td and dist1 are 8-bit signed picture-order differences, and collocated
  vectors are 14-bit signed quarter pels.
- The unit does not pad at picture edges. The sender writes padded samples into the window
  words for coordinates outside the picture.
- Block jobs must come at least 400 cycles apart. An earlier job is held and flagged late.

RTL freeze
==========

RTL freeze has not been declared yet. It will be recorded here with its commit, together with
the frozen floorplan's die and core size and its cell count.
