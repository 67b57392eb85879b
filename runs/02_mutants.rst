Mutants and their survivors
===========================

``signoff run signoff/dmr.toml --only mutants`` was run after each change to the bench. The
first run passed its bars but left six survivors. Four got new stimulus (extra payload words
before the next job's source, a TABLE, SWAP and JOB with no gaps so that the job's last word
lands in every command FIFO entry, vertical half-sample ties in both codecs, and fill words
for every ID before enumeration). Each new test was shown to fail with its mutant applied by
hand to a copy of the RTL.

A run on the RTL of fbfa306 drew one more survivor, bit 0 of the integer sample in lane-1
bank row 3, which no case reached. The codecs run now has an H.264 block whose candidate 22
takes that sample with an odd pixel (a ratio of 8 with dy = +2, so the list-1 copy is -16),
and whose source is the model's own prediction, so only the right bit gives a cost of 0. It
failed on a hand-mutated copy and on the tool's own mutant build.

The last run (RTL of fbfa306, cases of e320ec7, ``--only lock,design,bench,mutants,coverage``)
gave::

   PASS  bench        15 of 15 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 402 s

Four survivors remain. None of them can change an output, so no test can catch them, and
none was answered by a change to the design.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - why no output changes
   * - 0
     - ``dmr_interp_lane.sv``, bit 14 of ``total`` stuck at 1 in ``total < 0``
     - A signed compare with zero reads only the sign bit. A Yosys ``sat -prove`` miter of
       the two expressions passed, and failed when bit 23 was tampered with instead. The
       tool's own whole-design proof did not finish in its time.
   * - 18
     - ``dmr_interp_lane.sv``, bit 0 of the lane-1 row fraction stuck at 1
     - Only fraction 2 changes (to 3), which changes the integer sample kept in the bank.
       Rows written at fraction 2 are read only by candidates with fraction 2, and those use
       the horizontal sums alone. This rests on the fixed read schedule; it was checked by a
       monitor over all twelve runs (101,382 lane-1 reads) and is not formally proved.
   * - 102
     - ``dmr_colloc.sv``, the list-1 delta register reloaded in every step
     - Its readers sample it only at ``job_start``, and its inputs do not change between the
       delta step and ``job_start``.
   * - 110
     - ``dmr_interp.sv``, ``beat == 0`` stuck at 1 in lane 0's bank copy enable
     - The extra copies fall in beats 1 to 15 of a column's first candidate, when no shadow
       bank write can happen (19 cycles of margin in the fixed schedule). A monitor found no
       write in that window in any run.

Release 1.2
-----------

Release 1.2 runs the patched bench on the patched RTL, with the twelve locked cases and the
new ones in the twelve runs of ``eco/rate/design.json``. ``signoff run signoff/dmr_rate.toml
--only mutants,coverage`` passed with the default draw, and its survivors were the four above.
We drew again with ``--seed 2`` and ``--seed 3``. Both passed their bars but left four more
survivors between them, all in release 1.1 logic that the default draw never picks.

.. list-table::
   :header-rows: 1

   * - draw
     - survivor
     - answer
   * - seed 2
     - ``dmr_interp_lane.sv``, lane 1, ``h_half`` stuck at 1 in the shadow gate enable of bank
       row 22, left half
     - case ``rate_patch_bottom``
   * - seed 3
     - ``dmr_interp_lane.sv``, lane 0, ``filter_set[8]`` stuck at 0 in bit 0 of a
       three-quarter term of ``g_column[1].low``
     - case ``rate_quarter_ties``
   * - seed 3
     - ``dmr_window.sv``, bit 3 of ``patch0_x + 15`` inverted in the right-edge compare of
       ``outside0``
     - no output changes
   * - seed 3
     - ``dmr.sv``, ``colloc_read_buffer`` stuck at 0 in ``colloc_read[0]``
     - not visible in any result that the interface fixes

**Bank row 22 of lane 1.** The mutant never clocks the left half of the bottom bank row, so
columns 0 to 3 of that row keep their initial values. Only AVS2 reads the row, with the last
vertical tap (coefficient -1) of output row 7, and only for a candidate whose list-1 vector is
four whole pixels below that of (0,0) and has a vertical fraction. That takes a list-1 copy
of +13 to +16 quarter pels. The H.264 filter ends one row higher. The codecs run has 15 such
candidates in three AVS2 blocks at ratios of 7 and above, but none of them was chosen.
``rate_patch_bottom`` has three AVS2 blocks at a ratio of 8 whose source is the prediction of
one, (0, -2), (-1, -2) and (+2, +2), and the bottom patch row is bright, so only the right
samples there give the cost of 0.

**Three-quarter tie in lane 0.** The mutated bit belongs to the tap-2 term of the AVS2
three-quarter vertical filter in output column 1 of lane 0 (block columns 1 and 5). That term
is the ones' complement of 8x, whose bit 0 is always 1, so the mutant makes the sum one lower.
It shows only where the sum lies exactly half way between two outputs, and then only through
an odd bi-prediction sum. The earlier cases had no such tie in a candidate whose cost reaches
a result word. ``rate_quarter_ties`` has four AVS2 blocks, two per lane, in which one list is
read at vertical fraction 1 or 3 and the other at an integer position. The samples under the
taps are 64a + 32b, with b chosen so that every pixel's sum is a tie, and the integer list is
set odd or even so that every bi-prediction sum is odd.

Both cases join the codecs run and take about 2,200 and 2,600 cycles. Before the new draws
we ran each case on the tool's own mutant builds from the earlier draws. Without the mutant
both passed, and with it they failed::

   BENCH FAIL rate_patch_bottom: best word 2 is 8000808000010010, expected 8000808000010000 under mask c03fffffffffffff at cycle 1376
   BENCH FAIL rate_quarter_ties: best word 2 is 8000404000038020, expected 8000404000038000 under mask c03fffffffffffff at cycle 1382

**Window0 compare.** The flag compares the right edge of the lane-0 patch, ``patch0_x + 15``,
with ``16 ox0 + 63``. The right-hand side has its four low bits set, so the result depends
only on bits 18 to 4 of the left-hand side, and inverting any of bits 0 to 3 cannot change it.
A Yosys ``sat -prove`` of the two compares over every block position, vector and origin passed
for each of bits 0 to 3, and failed for bits 4 and 5. The tool's own proof on the whole design
did not finish in its time.

**Collocated read enable.** With the mutant, a job that reads collocated buffer 1 also reads
buffer 0 in its start cycle, and that data is never selected. The read does raise the
buffer's read-busy bit, so a fill word for buffer 0 at the head of the fill FIFO in that cycle
is written one cycle later, with every word behind it, and its credit can come back a cycle
later. No word is lost, and a block still reads exactly the fill words that arrived before
its command. The next job cannot start within 400 cycles of the delayed write. A job that
keeps the sender rules of *dmr interface* (section Block jobs) has no fill word arriving in
the 16 cycles before its command and none waiting on a hold, so it is on time with and
without the mutant. Where the
rules are broken the interface leaves the late flag open, and the model masks it. What does
change is the cycle in which a fill credit returns, which moves credits between result words
and can delay a credit-only word. The interface gives the number of credits returned, not
their cycle, so the bench checks the count only. No case can catch this mutant, it stays a
survivor, and it is an argument, not a proof.

The runs after the new cases (RTL of 90625d5 with the rate patch):

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - control, before
     - all, after
     - control, after
     - open survivors after
   * - default
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
     - the four above
   * - seed 2
     - 29 of 30
     - 20 of 20
     - 30 of 30
     - 20 of 20
     - none
   * - seed 3
     - 28 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
     - window0 compare, collocated read enable

Coverage stayed at 997 of 997 lines and 441 of 441 branches in all three runs, and
``make rate-bench`` passed all twelve runs. The seed 3 run before the new cases was made
without ``rate_shadow`` in the config run. The new cases ran on the RTL only, not on the
synthesised or final netlists. We did not measure how often a fill word for collocated
buffer 0 meets a job start on buffer 1 in the present runs.

Release 1.3
-----------

Release 1.3 has the rate term in ``rtl/`` and the AVS2 direct rounding mended in
``dmr_colloc``, and its bench adds ``avs2_direct`` to the codecs run. ``make signoff-ci``
passed lock, design, bench, coverage (997 of 997 lines, 441 of 441 branches) and mutants, and
we drew again with ``--seed 2`` and ``--seed 3`` (``signoff run signoff/dmr.toml --only
mutants``):

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
     - survivors
   * - default
     - 28 of 30
     - 18 of 20
     - the four of release 1.1 above
   * - seed 2
     - 30 of 30
     - 20 of 20
     - none
   * - seed 3
     - 29 of 30
     - 19 of 20
     - window0 compare, collocated read enable

No survivor is new. None of the three draws put a mutant in the new rounding logic (the
quotient register of the job's divider and the rounding constant ``qd - 1``), so the
mutants say nothing about it. The case ``avs2_direct`` fails on the colloc unit of release
1.2 and passes on this one.
