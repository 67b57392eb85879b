==========================
Aitutaki-DMR specification
==========================

Aitutaki-DMR refines the temporal direct mode of one B-frame encoder core. For every 8x8 luma
block it reads the collocated vector, scales it by picture distances into a list-0 and a list-1
vector (H.264 or AVS2 rules, one division per block), and tries 25 quarter-pel deltas around
them. Each delta is added to list 0, and its distance-scaled, sign-reversed copy is added to
list 1. Every candidate is interpolated in both references, averaged, and scored against the
source block by SATD, and from release 1.2 a rate term, lambda times the delta's length, is
added to the score. The unit returns the direct-mode cost, the best delta with its cost and
rate term, and both refined vectors.

The unit is hardened once in ASAP7 as the macro ``dmr`` and arrayed eight times, in two abutted
rows of four. Ports, word formats, the per-block arithmetic and the rules that a sender must keep
are given in *dmr interface*. This document covers the design behind them.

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
power on the workload at TT            at most 86.8 mW, the target of release 1.1
=====================================  =====================================================

Both latencies are counted from the edge that samples the last word of the block job at the
west pins.
Power is taken at 943 ps over the whole sustained workload run, the run that measures the
block cadence. The target is 10% under release 1.0's 96.45 mW on the same run.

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

The loop evaluates (0,0) first, because its cost is the direct-mode cost, and then the rest of
the column dx = 0. It continues with dx = -2, -1, +1, +2, each with dy = -2 to +2, so one
horizontal filter pass serves the five candidates of one dx. Select compares (J, index)
pairs, so the order does not change the result.

The first candidate streams through the filters as its rows arrive, two read cycles a row.
Each lane reads the 15 rows of (0,0) first and its other rows of the column after them, and
lane 1 reads its four rows below (0,0) before its four rows above. The two candidates that
follow (0,0) are therefore the two whose list-1 deltas are not negative, because they need no
lane-1 row above (0,0).

==========  ======================================
e(+2)       dy in the column dx = 0, in order
==========  ======================================
> 0         0, +1, +2, -1, -2
<= 0        0, -1, -2, +1, +2
==========  ======================================

Direct-cost budget
------------------

Mode decision takes the direct cost at a fixed offset, so the collocated read, the division
and the vector products share the D = 64 cycles with the first candidate. The budget is split
into segments of fixed latency. Edges are counted from c, the edge that samples the job's last
command word.

.. list-table::
   :header-rows: 1
   :widths: 52 10 12 26

   * - step
     - cycles
     - edge
     - segment budget
   * - west register, command FIFO, decode, start
     - 3
     - c+3
     -
   * - collocated read, table entry, division (8 digits), scale factor, vector products, clip
     - 16
     - c+19
     - ``job_start`` by c+20
   * - 30 window reads for the 15 rows of (0,0), loop start 17 cycles after ``job_start``,
       16 beats, 4 stages to the prediction
     - 36
     - c+55
     - 36 to the last beat of (0,0)
   * - average, difference, Hadamard, sum
     - 5
     - c+60
     - 5 to the cost of (0,0)
   * - select
     - 1
     - c+61
     -
   * - ``direct_due``, output register, transfer
     - 3
     - c+64
     - exactly 64

The direct cost is ready one cycle before ``direct_due``, which is the margin of the budget.
The last candidate's cost arrives at c+444, select marks the best index one edge later, the
refined vectors take two more edges, and the best word transfers at c+449, inside the 464-cycle
bound. Its vector word follows at c+450. When jobs come 400 cycles apart this is 14 cycles ahead
of the next job's direct word, so the two never compete for the port.

Result queue
------------

``dmr_result`` keeps two block contexts and the output register. A context holds the block's
position, flags, lambda, direct cost, best index, cost and rate term and its two vectors, which
are refined in place when the best index arrives. Each word is formed from the context as it is loaded into
the output register.

- A job starts only when a context is free, and takes it at ``job_start``.
- A context is freed at the edge at which its best word transfers, because its vector word is
  loaded into the output register at that edge.
- ``direct_due`` comes from the job control at a fixed offset from the start. The direct word
  is loaded at the edge that samples ``direct_due`` (c+63) and transfers at the next one (c+64).
  It does so when ``result_ready`` is high at both edges and the previous block's vector word
  has already left.

Scaling and candidates
======================

Each instance holds the codec, the list-1 distance dist1 and a 16-entry table indexed by the
collocated reference index. An entry holds the list-0 distance tb, the collocated distance td,
a no-scaling flag and the ratio ``q = floor(16384/|tb|)``.

- A job divides once, 16384 by ``|td|``, for the standard's scale factor. Entries with the
  no-scaling flag or td = 0 skip the division and take mvL0 = mvCol, mvL1 = 0. AVS2 adds the
  quotient minus one to each vector product before the shift, so the divider holds the
  quotient until the products are summed.
- The list-1 copy of a delta d is d x dist1/tb, sign-reversed and rounded as *dmr interface*
  (Per-block arithmetic, step 6) gives it. The ratio q is computed when the TABLE packet is
  executed, on a second divider in the command decoder. TABLE packets divide one after another,
  and a job waits for every earlier command, so a job right behind TABLE packets waits for
  their divisions. The product ``R = |dist1| x q`` is formed in the front end from the job's
  snapshot. A change of dist1 therefore needs no new division.
- Configuration is double-buffered. CODEC, DISTANCE, TABLE and RATE packets write the shadow copy,
  and a SWAP packet copies it to the active copy in command order. A job takes its snapshot of
  the active codec, dist1, lambda and table entry when it starts, so a later packet never changes a
  block in flight. A SWAP right behind a job waits until that job has read its table entry.

Patches and filter banks
------------------------

List-0 candidates span two integer positions in each direction, so lane 0 works on a 16 x 16
integer patch (8 pixels, 7 filter taps, 1 pixel of delta). List-1 copies are exact up to
16 quarter pels either way, which covers distance ratios up to 8, so lane 1 works on a
23 x 23 patch. Both lanes are one module, ``dmr_interp_lane``, with the number of patch rows
as a parameter.

The patch is not stored. For every dx column, each lane reads again the two window words of
every patch row that hold the 15 pixels of that column's horizontal taps. The horizontal pass
writes the filtered row into the lane's shadow bank, and the active bank, which feeds the
vertical filters, copies the shadow bank at the start of every column. From the start of
(0,0), the copy is made in every cycle until the last row of the column dx = 0 is written.

- A bank has 16 or 23 rows of 8 entries. Every entry holds the 16-bit horizontal sum and the
  8-bit integer sample.
- H.264 quarter positions average two samples, and some of them need the vertical half-pel of
  an integer column. The integer sample in the bank serves them, so the vertical filters need
  nothing but the active bank.
- The next block's reads fill the shadow bank while the current block's last candidates still
  run from the active bank, which takes its first copy only after their last beat.

Window reads
------------

Each lane reads two words a patch row for every dx column, at fixed offsets in cycles from
``job_start`` (the ``job_start`` cycle is 0).

=========  ===================  ===================
column     lane 0 (16 rows)     lane 1 (23 rows)
=========  ===================  ===================
dx = 0     0 to 31              0 to 45
dx = -2    47 to 78             47 to 92
dx = -1    127 to 158           127 to 172
dx = +1    207 to 238           207 to 252
dx = +2    287 to 318           287 to 332
reads      160                  230
=========  ===================  ===================

A block thus reads its list-0 buffer in 160 and its list-1 buffer in 230 of its 400 cycles, and
its reads end before the next job can start. Fill writes never wait for these reads, because
the start and hold rules keep every fill word away from a buffer while a started job reads it.

Units
=====

We keep one module per file under the prefix ``dmr_``.

======================================  ===========================================================
module                                  function
======================================  ===========================================================
``dmr``                                 top, SRAM instances, reset register ``rst_q``
``dmr_chain``                           west-to-east pass-through registers, enumeration, tag match
``dmr_command``                         command FIFO, packet decode, configuration and lambda, ratio divider, job start
``dmr_fill``                            fill FIFO, writes to the SRAMs and source slots, hold rule
``dmr_colloc``                          collocated read, job division, scale factor, vectors, clip, list-1 copies
``dmr_divider``                         radix-4 divider, 8 cycles a division (used twice)
``dmr_window``                          window flags, read sequence of both references
``dmr_interp``                          two lanes, the candidate sequence, prediction stream
``dmr_interp_lane``                     row alignment, shadow and active banks, both codecs' filters
``dmr_satd``                            source slots, average, difference, 4x4 Hadamard, rounded half-sum
``dmr_select``                          direct cost, rate term, running minimum, ties to the lower index
``dmr_result``                          block contexts, output register, credits, valid/ready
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
stated in *dmr interface*, section Block jobs.

Clocks, reset and modes
=======================

- One clock, ``clk``, enters at the centre of the south edge. The block has no other clock,
  so it has no clock-domain crossing. The modes are ``func`` (943 ps, ``scan_enable`` held at
  0) and ``shift`` (4 ns), in which ``scan_enable`` is timed as a south-edge input.
- ``rst`` is synchronous and active high. It is registered once next to its pin (``rst_q``) and
  buffered to the flops, so the logic follows the pin one cycle late at both edges. The minimum
  length of 4 cycles covers the input register, the one-cycle clear of the FIFOs and pipelines,
  and a margin.
- The pass-through registers of ``dmr_chain`` have no reset and are never gated, so a
  neighbour's traffic keeps flowing while one instance is reset. Datapath registers without a
  functional need for reset (banks, pipeline data) have none. Every control register has one.
- Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``dmr_clock_gate``, 169 in all: 121 on the
  row registers and bank rows of the lanes, 34 on the configuration registers, 8 on the
  source slot words and one in each SRAM wrapper. Their test enable is ``scan_enable``. An
  SRAM's gate is enabled by its chip enable, so the macro is clocked only in cycles that
  read or write it, and its read data holds between accesses.
- Before the clock tree, the flow merges the gates that share one enable (163 gates in 109
  enable domains) and cuts each domain's registers by place into groups of at most 128
  within 100 um (half perimeter), with one ``ICGx2_ASAP7_75t_SL`` at each group's centre.
  The tree builder then builds a tree below every gate, and the tree stage pads each gate
  until the middle of its registers' clock arrivals meets that of the ungated registers.
  Each SRAM's gate stands beside the macro's clock pin and is fed from the input of the
  nearest ungated leaf buffer.
- Every flop is swapped to a scan flop after floorplan and stitched by location into eight
  chains after global placement. ASAP7 scan flops have only QN, so every flop of a chain
  inverts. A chain with an even number of flops passes a bit through unchanged, and the shift
  simulation takes the parity of each chain from the traced netlist.
- Enumeration and scan shift are row-wide operations, done with no instance of the row in
  reset. A row is reset after scan shift and before traffic.

Rate term
=========

Release 1.2 ranks candidates by J = D + lambda x R, the usual rate-constrained score, where D is
the SATD cost and R the delta's length ``|dx| + |dy|`` in quarter pels (0 to 4). The rules are
in *dmr interface*, sections Configuration and Per-block arithmetic.

- RATE writes a 6-bit shadow lambda in the command decoder, SWAP copies it to the active
  lambda, and a job takes the active lambda at its start, in the same edge as the codec and
  dist1 of its snapshot.
- Two jobs overlap in the candidate loop, because the next job's front end and window reads
  start while the current block's last candidates are still being scored. Lambda therefore
  travels with the block. It is kept in the block's result context, and select takes the
  lambda of the block whose costs it receives.
- The rate term of a candidate depends only on its index and the block's lambda. Select forms
  it a cycle ahead of the cost, so its cycle holds one 16-bit add and the 21-bit compare of
  (J, k). The running minimum keeps J for the compare and the cost and rate term of the
  candidate that holds it.
- (0,0) has no rate, so the direct cost and its timing do not change. The best word carries
  cost(kb) as before and rate(kb) in bits [27:20].
- With lambda = 0 the score is the SATD cost alone, and the rate field is zero.

The rate term takes 78 flops: the shadow, active and snapshot lambdas (3 x 6), a lambda in
each result context (2 x 6), the rate term of the next candidate (8), the minimum's J (16) and
rate term (8), and the rate field of each context (2 x 8).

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

=================================================  =====================  ======
group                                              size                   flops
=================================================  =====================  ======
lane 0 shadow and active banks                     2 x 16 x 8 x (16 + 8)  6,144
lane 1 shadow and active banks                     2 x 23 x 8 x (16 + 8)  8,832
lane row alignment and filter pipelines            2 x 1,936              3,872
source slots                                       2 x 64 x 8             1,024
command and fill FIFOs, configuration                                     2,842
front end                                                                 1,084
SATD and select                                                           680
window sequence, result contexts, chain, control                          868
total                                                                     25,346
=================================================  =====================  ======

We counted these flops by elaborating the current RTL in Yosys, before technology mapping.

The first trial synthesis, of an earlier RTL, gave 127,447 cells, of them 22,549 flops and 163
clock gates, which makes eight scan chains of about 2,800 flops. The RTL has changed since, and
the flow's run record gives the current count. The cell count is well above the requirements'
estimate of about 50,000 cells, for two reasons:

- Each of the two lanes carries the filters of both codecs, and its vertical filters are 8 taps
  wide at 4 pixels a cycle, fed by a row select over 16 or 23 bank rows.
- ASAP7 has no MUX2 cell, so each of the many 2:1 selects (bank rows, taps, coefficient sets,
  row alignment) is built from AND-OR gates and inverters.

Floorplan
=========

The outline is twice as tall as it is wide, with west and east as the long edges. Its area
follows from the 54% starting utilization, counting cells and macros over the core.

======================================================  ==========
item                                                    area (um2)
======================================================  ==========
logic cells after synthesis                             10,170
scan flops (SDFHx1, 0.3645 um2 each)                    8,744
clock gates                                             43
tap cells                                               143
4 x fakeram_256x128 (16.72 x 84 um)                     5,618
2 x fakeram_256x64 (16.72 x 42 um)                      1,404
total                                                   26,121
core at 54%                                             48,373
======================================================  ==========

The areas are those of the first full synthesis, measured after scan swap and tap insertion.
The core is 154.98 x 312.12 um, and the die 157.14 x 314.28 um, with a 1.08 um margin on
every side and a width that is a multiple of the 0.27 um row height. The later RTL measured
53.4% to 53.7% on this outline. The outline joins the specification's limits as a die-area
goal at RTL freeze.

- The list-0 SRAMs stand in a column flush with the west core edge, pins facing east (MY).
  From the south they are ``u_colloc_buf0``, ``u_window_ref0_buf0`` and
  ``u_window_ref0_buf1``, with 4 um gaps, 218 um in all.
- The list-1 SRAMs stand in the same order flush with the east core edge, pins facing west
  (R0). The column ends at y = 219.168 um, 75.1 um below the northeast keep-out, which
  starts at 294.28 um.
- The keep-out is 20 x 20 um at the northeast corner. It is a hard placement blockage with no
  rows and no M1 to M4 shapes, rails included. M5 to M7 may cross it.
- The lanes sit over the 172 um height of the window SRAMs, lane 0 east of the list-0 column
  and lane 1 west of the list-1 column. Lane 1 holds 10,768 flops and lane 0 8,080, three
  quarters of all flops, so the lanes take most of the width between the columns. SATD, select
  and the source slots sit between the two lanes.
- The front end and result logic sit in the south, between the collocated buffers and above
  the result pins.
- The bus pins (176 on each long edge) are on M6, in one band on each edge below the top 20 um.
  They sit on every second M6 track (0.128 um), with wider gaps where an M6 strap meets the
  edge, so the band is about 26.4 um long. It is centred on the list-0 window SRAMs, at
  y = 120.0 to 146.4 um in the first routed layout. The pins cross the SRAM columns on M5 to
  M7, where the macros have no obstructions.
- The pass-through registers are left to the placer and do not stand in one column. In the
  first routed layout they spread over x = 33.2 to 76.2 um, half of them between 47.4 and
  65.4 um, and over y = 94.8 to 150.7 um. The east outputs leave them on M6.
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
- The clock tree runs from the south pin up the centre to the root of the register tree and
  branches east and west to the lanes. The SRAM clock gates hang on the register tree, and
  each clock gate is placed at the centre of the registers that it clocks, with a tree of
  its own below it. The limits are 350 ps of insertion and 80 ps of skew at SS, counted over
  every flop and macro clock pin, and the tree stage aims at 70 ps of skew before routing.
- LVT is the main flavour and gives the flops. The clock buffers are SLVT BUFx12, because the
  LVT tree reached about 440 ps of insertion at SS (run record *Clock tree options*). Timing
  repair may use SLVT too, up to 35% of cells in all.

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
8-tap filters and the vector products take two stages each. Select's cycle holds the 16-bit
add of the rate term and the 21-bit (J, index) compare, because the rate term is formed a cycle
ahead from the candidate index. One radix-4 divider step, with its three compares in parallel, fits a cycle.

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

Every west input goes straight to its pass-through register, 34 to 88 um away in the first
routed layout, through only the 3-bit increment of the enumerate rewrite on
``west_command_data[27:25]``. Every east output leaves its register over about 110 um of
buffered M6, roughly 200 ps at SS. Each side of an abutted boundary thus stays within the
330 ps that its twin assumes, and two abutted instances meet setup on every chained path with more
than 100 ps to spare. Hold on the short west paths is met by the repair step where the register
clock arrives later than the mean. A project script times two abutted instances with the
macro's own Liberty models.

Choice of L
===========

L = 4 gives 400 cycles a block, 35% above the 1080p60 need, and it is the only value built. The
RTL parameter ``PIXELS_PER_CYCLE`` rejects any other value at elaboration. We do not build
L = 8 for three reasons:

- The streamed (0,0) reads two words a row, so it needs 16 cycles for 8 cycles of work at
  L = 8. A block would hold the filters for 16 + 24 x 8 = 208 cycles against 200. Meeting the
  cadence needs vertical filters that alternate between two blocks and two SATD accumulators.
  Lane 1 would also need 46 window reads for a column of five candidates that lasts 40 cycles.
- A row of four at 200 cycles a block needs 274 words per 200 cycles, 137% of the fill bus, so
  the bus would cap the row at about 274 cycles a block, not 200.
- The filter and SATD datapaths double, on top of a cell count that is already well above the
  requirements' estimate.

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

The RTL was frozen at commit fbfa306. From there on, an RTL change needs a reason from a
report, the design review or a failing test, and goes into the design review as a
post-freeze change.

The first full flow on it to GDS (run record *First full pass*) called for one such change.
Its worst setup paths at SS started at registers that each drove a whole interpolator lane:
the tap start and the coefficient set of the vertical filters, and the coefficient set of
the horizontal filters. Each of these is now kept once per output column or per filter
(row V1 of the design review). The change adds 84 flops and leaves every function as it
was.

======================================  ==========================================
item                                    frozen value
======================================  ==========================================
die                                     157.14 x 314.28 um (49,386 um2)
core                                    154.98 x 312.12 um (48,373 um2)
cells after synthesis                   124,529 (23,738 um2), of them 24,480 flops
macros                                  4 x fakeram_256x128, 2 x fakeram_256x64
======================================  ==========================================
