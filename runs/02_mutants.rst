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
