=============
Design review
=============

The first architecture was reviewed against the requirements before design work began, by
working concrete cases through it. Rows R1 to R13 are the faults of that review. Rows S1 to S5
come from a second review of the same architecture, and rows T1 to T7 from checking the rules of
the specification against one another. Row U1 records the change of the interpolator made while
the RTL was built, row V1 the one change after RTL freeze, rows from W1 on the changes
for power in release 1.1, and rows E1 to E3 the review of release 1.2, the rate term built as
a functional ECO.

Each row gives the failing case, the fix now in the specification, and the bench run that
covers it with its result on the current RTL. All twelve bench runs pass. The mutant check
passed as well, and the run record *Mutants and their survivors* lists the mutants that
survived it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 12 6

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covering run
     - result
   * - R1
     - Picture at POC 1 between anchors at 0 and 4, so dist0 = 1 and dist1 = 3. Delta +2 needs a
       list-1 change of -6 quarter pels, and the first clip to 4 gave -4. 16 of the 25
       candidates differed from the requirement.
     - high
     - List-1 copies are exact up to 16 quarter pels (ratios up to 8), with a 23 x 23 patch in
       lane 1. Larger ratios saturate with a flag, a stated limit of the unit.
     - codecs (ratios 1/3, 1, 2, 3, 7, 8, 9, both codecs)
     - pass
   * - R2
     - Job B, sent 2 cycles after job A, was started at cycle 400, so its direct cost came
       about 460 cycles after its command against 64. A block behind a distance packet waited
       128 cycles for divisions.
     - high
     - Both latencies count from the job's last command word. Jobs come at least 400 cycles
       apart, and an early job waits with the late flag. Ratio divisions run when the TABLE
       packet is executed.
     - workload (direct_cycles, result_cycles), early
     - pass
   * - R3
     - A distance or codec packet right behind the last block of a picture changed the ratio
       and codec while that block had 24 candidates left, so its result matched neither
       configuration.
     - high
     - Shadow and active configuration, a SWAP packet in command order, and a snapshot taken at
       job start.
     - config
     - pass
   * - R4
     - Windows rewritten whole at every macroblock need 4 x 132.5 words per 400 cycles, 133% of
       the fill bus of a row of four.
     - high
     - Windows are stored modulo 64 in picture coordinates, so a row needs 69% of the bus at
       full cadence.
     - workload (three other IDs at their full share, block_cycles)
     - pass
   * - R5
     - With ``result_ready`` low for 2,000 cycles, ten or more result words had nowhere to go,
       and the queue depth was not stated.
     - high
     - A result queue of two blocks and the output register, a job starts only with room for
       its block, and credits ride in every typed word.
     - stall
     - pass
   * - R6
     - Resetting the second instance of a row dropped every word for the third and fourth, and
       their credits leaked until they stalled. A reset ID of 0 made it take the first
       instance's traffic.
     - high
     - Pass-through registers without reset, an unassigned ID after reset, and a full credit
       grant after reset, with the sender's counts cleared.
     - reset, passthrough
     - pass
   * - R7
     - One lost or unknown command word misframed every later packet at this instance and at
       every instance east of it.
     - high
     - Bit 31 marks each header, unknown and incomplete packets are discarded up to the next
       header, and ENUMERATE is matched on headers only.
     - framing
     - pass
   * - R8
     - At full cadence the previous block reads its source slot about 40 cycles into the next
       block, and the first architecture let the sender overwrite the slot from the next block's start.
     - medium
     - A target is held until the best word of the last job naming it, and fill words to it
       wait in the fill FIFO. S3 extends the hold to jobs that have not started.
     - hold
     - pass
   * - R9
     - With td = 0 the division was undefined and the scale factor clipped to 1,023, while
       H.264 takes mvL0 = mvCol and mvL1 = 0 for a long-term reference or a zero POC
       difference.
     - medium
     - A no-scaling flag per table entry, and td = 0, bypass the division. tb = 0 gives zero
       list-1 copies.
     - codecs (td = 0, td = 1, tb = 0, long-term, both codecs)
     - pass
   * - R10
     - At L = 8 the streamed first candidate holds the filters for 208 cycles a block against
       200.
     - medium
     - L = 4 is built and elaboration rejects any other value. L = 8 would need alternating
       vertical filters and two SATD accumulators.
     - workload (block_cycles)
     - pass
   * - R11
     - Vectors that point past the window had no defined outcome.
     - medium
     - First fixed by clipping to the window with a flag, then replaced by the fix of S4.
     - window
     - pass
   * - R12
     - The kit's SRAM model ORs each write into the old word and starts at X, so the second
       fill of a buffer reads wrong in simulation.
     - medium
     - The project's own plain-write models of both macros, named as the models for sign-off.
     - refill
     - pass
   * - R13
     - The largest cost is 32,640, so the first 13-bit cost field in an 18-bit compare
       wrapped.
     - low
     - A 15-bit cost and a 5-bit index, compared as a 20-bit pair.
     - maxcost
     - pass
   * - S1
     - Four jobs use list-0 buffer 0, at cycles 0, 400, 800 and 1,200. At cycle 100 a word of
       the next window for buffer 0 arrives, then the second job's source words for free
       slot 1. Buffer 0 stays held until about cycle 1,645, the source words wait behind the
       held word, and the second job scores old pixels with no flag. A fixed fill-to-command
       time cannot exist, because a low ``result_ready`` extends a hold without limit.
     - high
     - A job starts only when every fill word that arrived before its last command word has
       been written, and otherwise waits with the late flag. The sender is told that filling a
       held target delays later jobs.
     - hold
     - pass
   * - S2
     - H.264 with dist0 = 1 and dist1 = 7, jobs 400 cycles apart. The last candidate (+2,+2)
       moves list 1 to fraction (3,2), which needs the vertical half-pel of integer columns
       from the patch. The next block's (0,0) rows arrive during that candidate, so output row
       3 reads patch rows 4 to 9 while rows 4 to 6 already hold the next block.
     - high
     - The cause is removed because nothing is overwritten. No patch is kept (U1), each bank
       entry holds the integer sample beside the filtered one, and the next block's rows go to
       the shadow bank, which the active bank copies only after the last beat of the block.
     - codecs (H.264, ratio 7, jobs 400 cycles apart), workload
     - pass
   * - S3
     - Block 3 alone uses list-0 buffer 1. With ``result_ready`` low and the queue reserved for
       blocks 1 and 2, block 3 arrives but cannot start, so the buffer counts as free. The
       sender's next window for buffer 1 is written at once, and block 3 later interpolates
       from it with only the late flag set.
     - high
     - A job holds its four targets from its last command word until its best word, against
       fill words that arrive after that command.
     - hold, stall
     - pass
   * - S4
     - A block at x = 32 in a window covering x = 0 to 63 has a list-0 vector of +30 pixels.
       The first architecture clipped it to about +20 pixels and reported that cost as the direct
       cost, although a decoder derives +30. The flags did not show it, and a model written
       from that architecture clipped the same way.
     - high
     - The standard's vectors are kept. When a patch leaves its window, the window0 or
       window1 flag marks the block invalid, and the block is still computed with modulo-64
       reads in the unit and the model.
     - window
     - pass
   * - S5
     - The shadow list-1 distance is 2. Table entry 0 is written with tb = 2 (ratio 1), then
       the distance is changed to 1 and swapped. The ratio stayed 1 instead of 1/2, so delta
       +2 moved list 1 by -2 quarter pels instead of -1, with no flag.
     - high
     - A table entry keeps only q = floor(16384/abs(tb)). The product abs(dist1) x q is formed
       from the job's snapshot, so a DISTANCE write needs no recomputation and the write order
       does not matter.
     - config (both write orders)
     - pass
   * - T1
     - ``rst`` is first sampled high at edge a. A direct word offered just before carries 3
       fill credits and transfers at edge a+1, because of the reset lag. A sender that cleared
       its count at edge a adds those 3 to the 8 of the grant after reset, and 11 fill words
       behind a held target overflow the 8-entry FIFO.
     - medium
     - The sender clears its counts when it asserts ``rst`` and ignores credit fields until
       it releases it. Stated in *dmr interface*, section Credits.
     - reset
     - pass
   * - T2
     - A job starts at cycle s and its refIdxCol returns from the collocated SRAM two cycles
       later. A SWAP right behind it, with no division pending, takes effect at s+1, so the
       job reads the table entry of the next picture and reports wrong vectors with no flag.
     - high
     - A SWAP waits until the job ahead of it has read its table entry.
     - config (SWAP at every offset after a job)
     - pass
   * - T3
     - A TABLE packet right behind a job starts an 8-cycle ratio division on the one divider
       just before the job needs it. The job's front end slips by up to 7 cycles, so its direct
       word misses the fixed offset although the job started on time and is not flagged.
     - high
     - Ratio divisions have their own divider in the command decoder. The last of the n TABLE
       packets since the previous job arrives at least 10n + 16 cycles before the job's last
       command word.
     - config, workload
     - pass
   * - T4
     - In the sustained workload, own source words arrive in the last few cycles before a
       job's last command word. They are still in the fill FIFO at the job's earliest start,
       so the job starts late, and with jobs 400 cycles apart every later job is late too. No
       sender rule avoided it.
     - medium
     - The sender sends no own fill word in the 16 cycles before a job's last command word.
       Every job of the workload run expects the late flag clear.
     - workload, early
     - pass
   * - T5
     - A CODEC header for this instance followed by a stray payload word costs the sender two
       credits. If the unit took only the header, one credit would be lost for good, and
       after eight such packets the sender could never reach the instance again.
     - medium
     - Every word from an own header up to the next header takes an entry and a credit, and
       discarded words return their credits.
     - framing
     - pass
   * - T6
     - The rewrite of ENUMERATE happens before the pass-through register, and the instance
       reads that register. Taking the field from it gives the first instance ID 1 for an
       enumerate with ID 0, so the traffic for ID 0 reaches no instance.
     - medium
     - The instance takes the field as it arrived at its west pins, before the increment.
     - passthrough, reset
     - pass
   * - T7
     - ``result_ready`` is low until the edge before a direct word is due, while the previous
       block's best and vector words are queued. They leave first and the direct word comes 2
       cycles late, although the job is on time.
     - low
     - The fixed offset holds when ``result_ready`` is high at every edge from the command to
       the direct word. A delay caused by ``result_ready`` is not flagged.
     - stall
     - pass
   * - U1
     - The interpolator keeps no patch flops, and each lane reads the window words of every patch
       row again for each dx column. With jobs 400 cycles apart, block n+1 reads its (0,0)
       rows from its ``job_start``, while block n's candidate (+2,+2) still reads the banks for
       16 cycles. A fill word may also target a buffer between two column passes of a block.
     - high
     - Block n+1's reads go to the shadow bank, and the active bank takes its first copy only
       after block n's last beat. A fill word to a buffer that a started job reads was written
       before the job started or is held until its best word. The reads take 160 of the 400
       slots of a block in a list-0 buffer and 230 in a list-1 buffer, and end 332 cycles after
       ``job_start``.
     - workload, hold, refill
     - pass
   * - V1
     - Post-freeze change. In the first full pass, 25 endpoints missed setup at SS by up to
       28.7 ps, all in the interpolator lanes. Each tap start register (``select1_start``)
       drove about 200 mux selects of one lane through a five-stage buffer tree with a
       110 ps wire, and the coefficient sets of the vertical and horizontal filters fanned
       out across the lane the same way.
     - medium
     - The tap start and the vertical coefficient set are registered once per output column,
       and the horizontal coefficient set once per horizontal filter, each copy kept by
       synthesis. Every copy loads the same value in the same cycle.
     - all twelve runs
     - pass
   * - W1
     - Release 1.1 change. The six SRAMs drew 34.0 mW of release 1.0's 96.45 mW on the
       workload at TT. The kit's Liberty charges the macro's clock pin 1.345 pJ at every edge
       whatever ``ce_in`` is, which is 2.85 mW a macro at 1.06 GHz. The collocated buffers are
       read once a block, and a list-0 window buffer serves 160 of the 400 cycles of a block.
     - low
     - Each SRAM wrapper gates the macro's clock with a clock gate of its own, enabled by the
       chip enable, with ``scan_enable`` as test enable. The read data then holds between
       accesses, where the macro gave X, and the logic still takes it only in the cycle after
       a read.
     - all twelve runs
     - pass
   * - W2
     - Release 1.1 change. Release 1.0 copied each clock gate per group of at most 16
       registers, 4,341 copies on a tree built on the port's net alone. A copy with one
       register clocked it about 20 ps before the rest, so the skew at SS was 82.0 ps before
       the ECO's clock step, and the copies' clock pins were three quarters of the pin load
       of the free-running tree, which drew 22.8 mW.
     - medium
     - Gates of one enable are merged and cut by place into groups of at most 128 registers
       within 100 um, each with a tree of its own, and the tree stage pads every gate to the
       ungated registers' arrival. The tree builder's non-default rule comes off the gated
       trees' nets, and a register that the builder hangs on an upper level of the ungated
       tree gets a pad up to the earliest leaf. The ECO's clock step stays as a guard.
     - all twelve runs; release run of 9d2af57 (83.9 ps routed, detailed route 201 min, run
       record *Release run of 9d2af57*); release run of 90625d5: 58.1 ps at SS at the tree
       stage, 66.9 ps routed, no clock swap by the ECO, detailed route 54.5 min, clock power
       12.08 mW (run record *Release run of 90625d5*)
     - pass
   * - E1
     - Release 1.2 review. The plan routed only the touched nets and promised well under
       40 GB. Release 1.1's held-net reroute stopped at 4 violations that needed a held net to
       move (24.4 GB), the whole-design route peaked at 43.7 GB without a timer, and the base's
       own ECO round at 47.1 GB on a 48.3 GB machine. A size goal on nets rerouted taken from
       the patch alone fails if the route falls back to the whole design.
     - high
     - Every ECO route runs in a process with no timer or parasitics. It holds the untouched
       nets and frees held nets in a window around each remaining violation, and falls back
       to a whole-design route in a process of its own. The size goals are set from the patch
       and the route method before the release run.
     - release run of 836178b on a 48 GB machine without swap: the base's ECO route one pass,
       11.7 min, 15.1 GB; the functional ECO's route two passes, 40.3 min, 15.4 GB (run
       record *Release run of 836178b*; the same passes in 11.1 and 28.0 min in the release
       run of 6bd2f3f)
     - pass
   * - E2
     - Release 1.2 review. The framing case sends an own opcode-6 header 0xEC012345 and then a
       SWAP. With lambda in header bits [5:0] that activates lambda = 5 for four jobs, and 4
       of its 9 best words differ from the expected file of release 1.1.
     - medium
     - lambda sits in header bits [24:19], which are 0 in every opcode-6 header of release
       1.1's cases.
     - the twelve runs of release 1.1 on the patched RTL and its netlists: sign-off of
       ``dmr_rate`` in the release run of 836178b (bench and gate-level simulation)
     - pass
   * - E3
     - Release 1.2 review. The interface states that chains 0, 2 and 5 hold 3,070 flops and
       pass the bit unchanged and the others 3,071 and invert. An odd number of new flops on a
       chain flips its parity, and a test program written from the released figures would
       read that chain wrongly.
     - low
     - New flops go into the chains in even numbers where the chains allow, and the interface
       and integration notes restate every chain's length and parity from the ECO's layout.
     - scan shift simulation through every chain on the ECO's layout, and check-scan against
       the chain table of *dmr interface*, section Ports: chains 0 and 1 hold 3,082 and 3,137
       flops and keep their parity (release run of 836178b)
     - pass
