=============
dmr interface
=============

Each instance of ``dmr`` sits in a row of four abutted instances. A 128-bit fill bus and a
32-bit command bus enter on the west edge, pass through one register in every instance and
leave on the east edge, where the next instance picks them up. Every instance takes the words
tagged with its own instance ID. Results leave on the south edge as a 64-bit valid/ready stream
to mode decision, and the same stream returns the credits for both buses.

All ports are synchronous to the rising edge of ``clk``. A word *arrives* at the edge at which
it is sampled at the west pins with its valid bit high. Cycle counts below are differences
between edges, and c names the edge at which the last word of a block job arrives.

Ports
=====

=======================  ===  =====  ==========================================================
port                     dir  width  function
=======================  ===  =====  ==========================================================
``clk``                  in   1      clock
``rst``                  in   1      synchronous reset, active high
``west_fill_valid``      in   1      fill word valid
``west_fill_instance``   in   3      target instance ID
``west_fill_target``     in   3      target memory (see Fill bus)
``west_fill_address``    in   8      word address in the target
``west_fill_data``       in   128    fill data
``west_command_valid``   in   1      command word valid
``west_command_data``    in   32     command word
``east_fill_valid``      out  1      registered copy of ``west_fill_valid``
``east_fill_instance``   out  3      registered copy
``east_fill_target``     out  3      registered copy
``east_fill_address``    out  8      registered copy
``east_fill_data``       out  128    registered copy
``east_command_valid``   out  1      registered copy
``east_command_data``    out  32     registered copy, enumerate packet rewritten
``result_valid``         out  1      result word valid
``result_ready``         in   1      mode decision takes the word
``result_data``          out  64     result word
``scan_enable``          in   1      scan shift enable, also the clock gates' test enable
``scan_in``              in   8      scan chain inputs
``scan_out``             out  8      scan chain outputs
=======================  ===  =====  ==========================================================

The RTL module header lists the ports in this order. ``scan_enable`` is 0 in functional
operation. Scan chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are inserted by
the flow, and ``scan_out`` is tied to 0 in the RTL. ASAP7 scan flops have only a QN output, so
each flop inverts the bit that it passes on, and the flops of a chain hold it alternately
inverted and true. A chain of n flops inverts only when n is odd. While ``scan_enable`` is high,
a bit sampled at ``scan_in[i]`` at edge k is on ``scan_out[i]`` from edge k + n - 1 to edge
k + n, so the output repeats the input n cycles later. The table gives the chains of release
1.3's layout, and check-scan traces the handed-off netlist against it.

=====  ======  ============
chain  flops   bit passed
=====  ======  ============
0      3,087   inverted
1      3,087   inverted
2      3,087   inverted
3      3,088   unchanged
4      3,087   inverted
5      3,087   inverted
6      3,087   inverted
7      3,088   unchanged
=====  ======  ============

Chain and enumeration
=====================

Every west input is registered once, and every east output comes straight from its register.
A word that arrives at edge c is at the east pins after edge c, and the east neighbour samples
it at edge c+1. Every word is forwarded, including the words that this instance takes, and the
pass-through continues while this instance is in reset. The registers have no reset.

The only change made on the way is to the enumerate packet. When a valid ENUMERATE header
arrives, the east copy carries the instance field [27:25] plus one, modulo 8. Valid bits and
every other bit are copied unchanged.

An instance that is out of reset takes as its ID the instance field of an ENUMERATE header as
it arrived at its west pins, before the increment. The first instance of a row therefore gets
the field that the sender wrote, and the next ones get the following IDs. An instance in reset
ignores the packet but still forwards it with the increment. The new ID applies to words that
arrive after the ENUMERATE, so a fill word at the same edge is matched against the ID held
before it. After reset the ID is unassigned, and the instance takes no fill word and no command
packet until it has been enumerated. A later ENUMERATE reassigns the ID. Enumerating the row again with the same first ID leaves the IDs of
the other instances unchanged, so an instance that was reset alone rejoins without disturbing
its neighbours. ENUMERATE takes no FIFO entry and no credit.

Command bus
===========

The command bus carries packets. A header word has bit 31 set, and the payload words that
follow it (bit 31 clear) belong to it. The words of one packet are contiguous among the valid
words on the bus. Idle cycles may separate them, but words of another packet may not.

=========  =====================  ====================
bits       header word            payload word
=========  =====================  ====================
[31]       1                      0
[30:28]    opcode                 per opcode
[27:25]    instance ID            per opcode
[24:0]     per opcode             per opcode
=========  =====================  ====================

======  ===========  =====  ================================================================
opcode  name         words  effect
======  ===========  =====  ================================================================
0       ENUMERATE    1      assigns instance IDs along the row
1       CODEC        1      writes the shadow codec
2       DISTANCE     1      writes the shadow list-1 distance
3       TABLE        1      writes one shadow table entry and starts its ratio division
4       SWAP         1      copies the shadow configuration to the active one
5       JOB          3      block job
6       RATE         1      writes the shadow lambda
7       unknown      any    discarded up to the next header
======  ===========  =====  ================================================================

Fields
------

Bits that are not listed here are written as 0 and ignored. Release 1.1 discarded opcode 6,
and a RATE header with lambda = 0 leaves every result as it was there.

==========  ========  =========  ============================================================
packet      word      bits       field
==========  ========  =========  ============================================================
ENUMERATE   header    [27:25]    ID for the first instance that takes the packet
CODEC       header    [0]        codec: 0 H.264, 1 AVS2
DISTANCE    header    [7:0]      dist1, signed, from the current picture to its list-1 reference in picture-order units
TABLE       header    [23:20]    entry (collocated reference index)
TABLE       header    [16]       no-scaling flag
TABLE       header    [15:8]     tb, signed
TABLE       header    [7:0]      td, signed
RATE        header    [24:19]    lambda, unsigned (0 to 63)
JOB         header    [23:16]    bx, block x in 8-pixel units (0 to 255)
JOB         header    [15:8]     by, block y in 8-pixel units (0 to 255)
JOB         header    [7]        collocated buffer
JOB         header    [6]        list-0 window buffer
JOB         header    [5]        list-1 window buffer
JOB         header    [4]        source slot
JOB         word 1    [27:20]    ox0, list-0 window origin x in 16-pixel units, signed
JOB         word 1    [11:0]     oy0, list-0 window origin y in pixels, signed
JOB         word 2    [27:20]    ox1, list-1 window origin x in 16-pixel units, signed
JOB         word 2    [11:0]     oy1, list-1 window origin y in pixels, signed
==========  ========  =========  ============================================================

The window of list l covers pixels 16 x oxl to 16 x oxl + 63 and oyl to oyl + 63 of the
reference picture.

Acceptance and framing
----------------------

A packet belongs to this instance (an *own* packet) when its header has an opcode other than 0
and carries the ID of this instance, and the instance is enumerated and out of reset. Every word
of an own packet, from its header up to the next header of any packet, enters the command FIFO
of 8 entries and takes one command credit. Commands are executed in FIFO order.

- A header that arrives before the open packet is complete ends it. The incomplete packet is
  discarded and never executed, and the new header starts a packet.
- Payload words beyond the length of a packet, and every word of a packet with opcode 7, are
  discarded.
- Payload words that follow the header of another instance's packet are not taken.
- Discarded words free their FIFO entries and return their credits like any other.
- A word that finds its FIFO full is dropped. This is a sender error, and the packet may then
  be lost or cut short.

Configuration
=============

Configuration is double-buffered. CODEC, DISTANCE, TABLE and RATE write the shadow copy, and
SWAP copies the whole shadow copy to the active one.

==========================  ========================  ==========  ================
register                    width                     written by  reset value
==========================  ========================  ==========  ================
instance ID                 3, and an assigned bit    ENUMERATE   unassigned
shadow codec                1                         CODEC       0 (H.264)
shadow dist1                8, signed                 DISTANCE    0
shadow table entry 0 to 15  tb 8, td 8, flag 1, q 15  TABLE       all fields 0
active codec                1                         SWAP        0 (H.264)
active dist1                8, signed                 SWAP        0
active table entry 0 to 15  tb 8, td 8, flag 1, q 15  SWAP        all fields 0
shadow lambda               6, unsigned               RATE        0
active lambda               6, unsigned               SWAP        0
==========================  ========================  ==========  ================

- TABLE also computes the entry's ratio ``q = floor(16384/|tb|)``, or 0 when tb = 0. Ratio
  divisions run one at a time, each in at most 10 cycles, and a TABLE packet waits at the head
  of the FIFO while the previous one divides. Of two TABLE packets to one entry, the later one
  wins.
- SWAP takes effect once every ratio division ahead of it is done and the job ahead of it has
  read its table entry. The commands behind a waiting SWAP wait too.
- A job takes a snapshot of the active codec, the active dist1, the active lambda and the one
  active entry that it uses when it starts. No later packet changes a job that has started.
- Of two RATE packets before a SWAP, the later one wins. A RATE packet is executed in FIFO
  order like CODEC and does not wait for a ratio division.

Fill bus
========

A fill word belongs to this instance when ``west_fill_instance`` equals the ID of an enumerated
instance that is out of reset. It enters the fill FIFO of 8 entries and takes one fill credit.

======  ====================================  ================  =================================
target  memory                                address           data
======  ====================================  ================  =================================
0       list-0 window buffer 0                word address      16 pixels of a window row
1       list-0 window buffer 1                word address      16 pixels of a window row
2       list-1 window buffer 0                word address      16 pixels of a window row
3       list-1 window buffer 1                word address      16 pixels of a window row
4       source slot 0                         [1:0] word        rows 2a and 2a+1 of the block
5       source slot 1                         [1:0] word        rows 2a and 2a+1 of the block
6       collocated buffer 0                   entry             [63:0] entry, [127:64] ignored
7       collocated buffer 1                   entry             [63:0] entry, [127:64] ignored
======  ====================================  ================  =================================

The higher address bits of a source slot word are ignored. The unit writes every word as given,
and the sender composes it.

Window words
------------

Pixel (x, y) of a reference picture, where x and y may be negative, is stored at row y mod 64
and column x mod 64 (the low 6 bits of the two's complement value). The word address is
4 x row + column / 16, and byte i of the word (``data[8i+7:8i]``) is column
16 x (address mod 4) + i of that row. The unit does not pad at picture edges, so the sender
writes the standard's padded samples for coordinates outside the picture.

Source words
------------

Word a (0 to 3) of a source slot holds rows 2a and 2a+1 of the 8 x 8 source block. The pixel in
column c (0 to 7) of row 2a + r (r = 0 or 1) is ``data[8(8r+c)+7 : 8(8r+c)]``.

Collocated entries
------------------

Entry e holds the two 8 x 8 blocks of 8-pixel column e of one macroblock row. A job reads entry
bx and takes the half selected by by[0].

========  =======================================================
bits      field
========  =======================================================
[31:0]    top block (by even)
[63:32]   bottom block (by odd)
========  =======================================================

============  ======================================================
bits in half  field
============  ======================================================
[13:0]        mvCol x, signed quarter pels
[27:14]       mvCol y, signed quarter pels
[31:28]       refIdxCol, the table entry
============  ======================================================

The sender writes an intra collocated block as mvCol = (0, 0) with refIdxCol = 0.

Block jobs
==========

A job starts at the first cycle in which all of these hold:

1. at least 400 cycles have passed since the previous job started, not counting jobs before
   the last reset,
2. the result queue has room for one more block,
3. every own fill word that arrived before edge c has been written,
4. every earlier command has been executed.

The earliest possible start is a fixed number of cycles after c. A job that starts later is
*late*. Its direct and best words carry the late flag, and its words come later by the time it
waited. A complete job is never dropped or reordered, except by reset.

Hold rule
---------

A job holds the four targets that it names (its collocated buffer, list-0 buffer, list-1
buffer and source slot) from edge c until its best word has transferred. An own fill word to a
held target that arrived at edge c or later waits at the head of the fill FIFO until the hold
ends, and every later fill word waits behind it, because fill words are written strictly in
arrival order. A fill word that arrives at the same edge as the job's last command word counts
as later than the job.

With the start rule, a block reads exactly the own fill words that arrived before edge c, for
all four of its targets, and no later one.

Sender rules
------------

These conditions are enough for a job to be on time:

- its last command word arrives at least 400 cycles after that of the previous job, and the
  previous job, if any, was on time,
- ``result_ready`` has been high at every edge since the previous job's last command word,
- no own fill word arrived at edges c-16 to c-1, and none that arrived earlier is waiting on
  a hold,
- the last of the n TABLE packets sent since the previous job arrived at least 10n + 16 cycles
  before c.

The fill words for a job must arrive before its last command word. A word that arrives later
is held by the job itself, and the job reads the old content. The sender sends new content for
a target only after the best word of the last job that names it. A fill word to a held target
delays every later job, because the start rule waits for it.

Per-block arithmetic
====================

This section is the arithmetic of one block, and the reference model follows it step by step.
``>>`` is an arithmetic shift (floor), ``/`` on non-negative integers truncates, ``|x|`` is the
absolute value, ``sign(x)`` is -1, 0 or +1, and
``clip16(x) = min(max(x, -32768), 32767)``.

1. The collocated entry gives mvCol = (mx, my), 14-bit signed, and r = refIdxCol. The snapshot
   gives codec, dist1 and entry r with tb, td (8-bit signed), the no-scaling flag and q.

2. The block is *direct* when the no-scaling flag is set or td = 0.

3. H.264 scales as in ITU-T H.264, Advanced video coding for generic audiovisual services,
   clause 8.4.1.2.3 (temporal direct).

   .. code-block:: text

      if direct:  mvL0 = mvCol,  mvL1 = (0, 0)
      else:       tx   = (16384 + (|td| >> 1)) / |td|,  negated if td < 0
                  DSF  = min(max((tb * tx + 32) >> 6, -1024), 1023)
                  mvL0 = (DSF * mvCol + 128) >> 8           (each component)
                  mvL1 = mvL0 - mvCol

4. AVS2 scales as in GB/T 33475.2, Information technology, High efficiency media coding,
   Part 2 Video, in its clauses on temporal direct derivation and motion vector scaling.

   .. code-block:: text

      if direct:  mvL0 = mvCol,  mvL1 = (0, 0)
      else:       qd = 16384 / |td|, and for each component m:
                  mvL0 =  s0 * ((qd * (1 + |m| * |tb|)    - 1) >> 14),  s0 = sign(m) * sign(tb)    * sign(td)
                  mvL1 = -s1 * ((qd * (1 + |m| * |dist1|) - 1) >> 14),  s1 = sign(m) * sign(dist1) * sign(td)

5. In both codecs every component of mvL0 and mvL1 then passes through clip16.

6. The list-1 copy e(d) of a delta d in -2 to +2 is formed as follows.

   .. code-block:: text

      if direct or tb == 0:  e(d) = 0
      else:  R    = |dist1| * q
             s    = sign(dist1) * sign(tb)
             m(d) = (|d| * R + 8192) >> 14                    for |d| = 1, 2
             e(d) = -s * sign(d) * min(m(d), 16)
      saturation flag = (m(2) > 16), only when not direct and tb != 0

7. The candidates have dx and dy in -2 to +2 and index k = 5(dy + 2) + (dx + 2), so k = 12 is
   (0, 0).
   ``v0(k) = mvL0 + (dx, dy)`` and ``v1(k) = mvL1 + (e(dx), e(dy))``, each component wrapped
   to 16 bits two's complement. The wrap can only happen far outside every window, where the
   window flag is set anyway.

8. The patches follow from the block origin X = 8 bx, Y = 8 by in pixels.

   .. code-block:: text

      lane 0:  P0x = X + ((mvL0x - 2) >> 2) - 3,   P0y = Y + ((mvL0y - 2) >> 2) - 3,   16 x 16
      lane 1:  P1x = X + ((mvL1x - 16) >> 2) - 3,  P1y = Y + ((mvL1y - 16) >> 2) - 3,  23 x 23

   window0 is set when the lane-0 patch is not inside [16 ox0, 16 ox0 + 63] x [oy0, oy0 + 63],
   and window1 likewise for the lane-1 patch with ox1, oy1. The comparison is done in pixels
   without overflow. A set flag means that the block's results are invalid. The unit still
   computes them, reading the window storage with modulo-64 addressing, and the model does the
   same.

9. The sample ``ref_l(x, y)`` is read from the window storage of the buffer that the job names for
   list l, at (x mod 64, y mod 64).

10. For list l with vector v = (vx, vy), block pixel (i, j), with i the column and j the row
    (both 0 to 7), has the integer position xi = X + i + (vx >> 2), yi = Y + j + (vy >> 2) and
    the fractions fx = vx & 3, fy = vy & 3. Clip1 clamps to 0 to 255.

    H.264 interpolates as in clause 8.4.2.2.1 (luma sample interpolation), with the 6-tap
    filter (1, -5, 20, 20, -5, 1) on the integer samples at offsets -2 to +3. G is the integer sample
    at (xi, yi), H the one at (xi+1, yi) and M the one at (xi, yi+1).

    .. code-block:: text

       b1 = horizontal 6-tap at row yi,      b = Clip1((b1 + 16) >> 5)
       h1 = vertical 6-tap at column xi,     h = Clip1((h1 + 16) >> 5)
       j1 = 6-tap over the unrounded h1 of columns xi-2 .. xi+3 (or b1 of rows yi-2 .. yi+3)
       j  = Clip1((j1 + 512) >> 10)
       m  = h of column xi+1,                s = b of row yi+1

    ==========  ==========  ======  ========================
    fx          fy          name    sample
    ==========  ==========  ======  ========================
    0           0           G       G
    1           0           a       (G + b + 1) >> 1
    2           0           b       b
    3           0           c       (H + b + 1) >> 1
    0           1           d       (G + h + 1) >> 1
    0           2           h       h
    0           3           n       (M + h + 1) >> 1
    1           1           e       (b + h + 1) >> 1
    3           1           g       (b + m + 1) >> 1
    1           3           p       (h + s + 1) >> 1
    3           3           r       (m + s + 1) >> 1
    2           1           f       (b + j + 1) >> 1
    1           2           i       (h + j + 1) >> 1
    3           2           k       (j + m + 1) >> 1
    2           3           q       (j + s + 1) >> 1
    2           2           j       j
    ==========  ==========  ======  ========================

    AVS2 interpolates as in its clause on luma sample interpolation, with 8-tap filters on the
    integer samples at offsets -3 to +4.

    ========  ========================================
    fraction  coefficients c[0] to c[7]
    ========  ========================================
    1         -1, 4, -10, 57, 19, -7, 3, -1
    2         -1, 4, -11, 40, 40, -11, 4, -1
    3         -1, 3, -7, 19, 57, -10, 4, -1
    ========  ========================================

    .. code-block:: text

       fx = 0, fy = 0:  ref(xi, yi)
       fy = 0:          Clip1((sum_k cx[k] * ref(xi - 3 + k, yi) + 32) >> 6)
       fx = 0:          Clip1((sum_k cy[k] * ref(xi, yi - 3 + k) + 32) >> 6)
       both:            t(y') = sum_k cx[k] * ref(xi - 3 + k, y')        (no rounding, no shift)
                        Clip1((sum_k cy[k] * t(yi - 3 + k) + 2048) >> 12)

11. The bi-prediction is ``p(i, j) = (p0(i, j) + p1(i, j) + 1) >> 1``.

12. The difference is ``d(i, j) = src(i, j) - p(i, j)``. Each of the four 4 x 4 sub-blocks
    is transformed by the two-dimensional 4 x 4 Hadamard transform with entries of +1 and -1
    and no normalisation. S is the sum of the absolute coefficients over the four
    sub-blocks, and ``cost = (S + 1) >> 1``, at most 32,640, which fits 15 bits. Every
    coefficient of a sub-block has the parity of the sum of its 16 differences, so S is always
    even and the cost equals S/2.

13. Each candidate is scored with the lambda of the job's snapshot.

    .. code-block:: text

       rate(k) = lambda * (|dx| + |dy|)              0 to 252
       J(k)    = cost(k) + rate(k)                   0 to 32,892

    Select takes the minimum of (J(k), k), compared as a pair, so a tie goes to the lower
    index. With lambda = 0, J(k) = cost(k) and the choice is that of release 1.1.

14. The direct cost is cost(12), and J(12) = cost(12) because (0,0) has no rate. The best
    index kb, its cost cost(kb) and its rate term rate(kb), the refined vectors v0(kb) and
    v1(kb), and the flags late, saturation, window0 and window1 complete the block.

Result stream
=============

A word transfers at a rising edge at which ``result_valid`` and ``result_ready`` are both 1.
Once ``result_valid`` is high it stays high, with ``result_data`` unchanged, until the word
transfers or reset clears it.

========  =====================================
[63:62]   word
========  =====================================
00        credit-only word
01        direct-cost word
10        best-result word
11        not used
========  =====================================

The vector word has no type field. It is always the word that follows a best word, so its bits
[63:62] belong to v0x.

==========  ===========================  ===========================
bits        direct-cost word             best-result word
==========  ===========================  ===========================
[63:62]     01                           10
[61:58]     fill credits returned        fill credits returned
[57:54]     command credits returned     command credits returned
[53:46]     bx                           bx
[45:38]     by                           by
[37]        late                         late
[36]        saturation                   saturation
[35]        window0                      window0
[34]        window1                      window1
[33:28]     0                            0
[27:20]     0                            rate(kb)
[19:15]     0                            best index kb
[14:0]      direct cost                  cost(kb)
==========  ===========================  ===========================

The best word carries the SATD cost of the chosen candidate and its rate term apart, so the
score J(kb) is their sum.

==========  ==================================================
bits        vector word
==========  ==================================================
[63:48]     v0x
[47:32]     v0y
[31:16]     v1x
[15:0]      v1y
==========  ==================================================

Vector components are 16-bit two's complement quarter pels. A credit-only word carries 00 in
[63:62], the fill and command credits in [61:58] and [57:54], and 0 in [53:0].

- A block produces its direct word, best word and vector word in that order. The words of
  different blocks keep job order.
- When the job is on time and ``result_ready`` is high at every edge from c to the direct word,
  the direct word transfers at edge c + 64. When ``result_ready`` also stays high up to the best
  word, the best word transfers at most 464 cycles after c.
- A direct word held back by ``result_ready`` keeps its content and carries no late flag.
- The result queue holds two blocks besides the output register. A job takes the room for its
  block when it starts, and the room is freed when the block's best word transfers.

Credits
=======

The sender keeps one credit count for each FIFO of each instance and spends one credit for
every own word that it sends. A word is sent only with a credit.

- Each direct, best and credit-only word returns the number of FIFO entries freed since the
  last word that returned credits, at most 8 for each FIFO. Vector words return none.
- A credit-only word is sent only when credits are pending and no other word is waiting. It is
  never placed between a best word and its vector word, and never where it would delay a direct
  word.
- The first word after reset is a credit-only word that grants 8 fill and 8 command credits.
- The sender sets both counts to zero when it asserts ``rst`` for the instance and ignores the
  credit fields of any word received until it releases ``rst``. Because of the reset lag, a
  word that left just after ``rst`` was asserted can still carry credits.

Reset
=====

``rst`` is sampled by one register next to its pin, and every instance flop with a reset is
cleared from that register. The instance therefore acts on ``rst`` one cycle late, at both edges.
``rst`` must be high at 4 or more consecutive edges. Let a be the first edge and b the last edge
at which it is sampled high.

- West words that arrive at edges a to b pass east but are not taken. Words that arrive at edge
  b+1 and later are handled normally. The pass-through register delays the west words by the
  same cycle as the reset register, so acceptance follows the pin.
- Own words that arrived before edge a may or may not have taken effect. Reset discards what is
  left of them in the FIFOs.
- A result word can still transfer at edge a+1, because the output register is cleared from
  the reset register. ``result_valid`` is low at edges a+2 to b+2, and the first word after
  reset, the credit grant, transfers at edge b+3 or later.
- Reset can cut the words of a block at any point, also between a best word and its vector
  word. The missing words are never sent.
- The pass-through registers keep running, so traffic for the other instances is not
  disturbed.

=============================================  ===================================================
state                                          after reset
=============================================  ===================================================
instance ID                                    unassigned
shadow and active configuration                reset values (see Configuration)
command FIFO, fill FIFO, result queue          empty
started and waiting jobs, holds                none
pending credits                                8 fill and 8 command, sent as the first word
window buffers, collocated buffers             kept, not written during reset
source slots                                   kept
pass-through registers                         not reset
=============================================  ===================================================

After power-up the SRAMs and source slots hold unknown values until they are filled. During a
chip reset the sender holds both west valid bits low, which clears the pass-through valid bits
of a row of four within the minimum reset length. After a scan shift the row must be reset
before traffic.

Conflicts and special cases
===========================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Fill write to an SRAM that is being read
     - The read has priority and the write waits. Under the hold and start rules the two never
       meet, because a job reads only targets that it holds or whose earlier fill words are
       already written.
   * - Fill word to a window buffer, collocated buffer or source slot that a started or waiting
       job holds
     - The word waits at the FIFO head until the best word of every job holding the target has
       transferred, and later fill words wait behind it. A job whose command arrives after the
       word waits for it, whatever its targets, and is late.
   * - Fill word and a job's last command word at the same edge
     - The fill word counts as later than the job. It is held if the job names its target, and
       the job does not wait for it.
   * - Fill word for a job that arrives after the job
     - It is held by that job, and the job reads the old content.
   * - CODEC, DISTANCE or TABLE packet while blocks are in flight
     - It writes the shadow copy only. Started jobs keep their snapshot.
   * - SWAP while blocks are in flight
     - It changes only jobs behind it in command order. A SWAP right behind a job waits until
       that job has read its table entry.
   * - SWAP before the ratio divisions of earlier TABLE packets are done
     - The SWAP and every command behind it wait. A job behind it is late if the wait delays
       its start.
   * - Two TABLE packets to one entry before a SWAP
     - The later packet wins.
   * - DISTANCE written after the TABLE entries, or before
     - The same result. The ratio q depends on tb only, and ``|dist1| x q`` is formed from the
       job's snapshot.
   * - Block job that arrives early, less than 400 cycles after the previous job started
     - It waits until its start and is late.
   * - ``result_ready`` held low
     - Words wait in order with ``result_valid`` high and data stable. When the queue holds two
       blocks, the next job waits and is late, its holds continue, and the command FIFO backs
       up until credits stop. No word is lost or reordered, and the pass-through is not
       affected.
   * - Reset of this instance with traffic passing to other instances
     - The traffic passes with its normal one-cycle delay. This instance takes no word that
       arrives at edges a to b.
   * - First access after reset
     - A word at edge b+1 is handled normally. Since the ID is unassigned, only an ENUMERATE is
       taken, and tagged words are ignored until then.
   * - ENUMERATE
     - The instance takes the field as its ID unless it is in reset, and forwards the field
       plus one. As a header it ends any open packet. It takes no entry and no credit.
   * - Unknown opcode (7)
     - Its words enter the FIFO, are discarded and return their credits. Framing resumes at the
       next header.
   * - RATE while blocks are in flight
     - It writes the shadow lambda only. Started jobs keep the lambda of their snapshot for all
       25 candidates, also while the next job has started and its own lambda differs.
   * - RATE and SWAP
     - They act in command order. A SWAP behind a RATE activates its lambda, and a RATE behind
       a SWAP waits for the next SWAP. A job takes the active lambda when it starts, so a
       RATE and SWAP that arrive after edge c of a job never change that job.
   * - RATE header while a job packet is open
     - The header ends the job packet, which is discarded and never executed. The RATE is
       executed.
   * - RATE with payload words
     - The header is executed, and the payload words are discarded with their credits
       returned.
   * - Reset with RATE packets in flight
     - A RATE that arrives at edges a to b is not taken. One taken before edge a may or may not
       have been executed, and reset sets both lambdas to 0 in either case.
   * - lambda = 0
     - Every result word is the same as without the rate term.
   * - Two candidates with equal J
     - The lower index wins, also when their costs differ.
   * - Truncated packet
     - The next header ends it. It is discarded, never executed, and its credits return.
   * - Extra payload words
     - Discarded, with their credits returned.
   * - Word sent without a credit
     - Dropped if its FIFO is full. The outcome for its packet is undefined.
   * - List-1 ratio above 8
     - When m(2) > 16, e(d) saturates at 16 quarter pels and the saturation flag is set. The
       block is computed with the saturated copies.
   * - Vector whose patch leaves its window
     - The vectors are kept as the standard gives them, and the window flag of that list is
       set. The results are still computed with modulo-64 reads and must not be used.
   * - td = 0, or the no-scaling flag (long-term reference)
     - mvL0 = mvCol, mvL1 = (0, 0), and every list-1 copy is 0.
   * - tb = 0
     - q = 0 and every list-1 copy is 0. The scaled vectors follow the codec's rules with
       tb = 0.
   * - Two jobs naming the same targets
     - Allowed. Each job reads the content given by the fill words before its own command. A
       fill word to a shared target between the two commands is held by the first job, and
       the second job waits for it and is late.
