Clock tree options
==================

The tree of the first clock tree runs reached 499.5 ps of insertion at SS by check-clock, and
430 ps with M5 wire estimates (run record *First clock tree attempt*). We built the tree alone,
without timing repair, on two placements and read the rising-edge arrival at every flop at SS
with clock wires estimated on M5. The SRAM clock pins were off the clock, as in the flow's
pre-tree step. Each build took under a minute on 2 threads.

Tracing the latest flop of the stock tree showed where the time goes::

   wire15922              BUFx12f_ASAP7_75t_SL   in  21.1  out  44.2   (78, 74) um
   delaybuf_25_clk        BUFx12_ASAP7_75t_L     in  51.6  out  83.7   (78, 100)
   delaybuf_26_clk        BUFx12_ASAP7_75t_L     in  86.0  out 113.7   (78, 126)
   clkbuf_regs_0_clk      BUFx12_ASAP7_75t_L     in 115.9  out 141.0   (78, 152)
   clkbuf_0_clk_regs      BUFx12_ASAP7_75t_L     in 141.2  out 171.6   (79, 151)
   ...                    five more levels down to y = 35 um
   clkbuf_leaf_390_clk_regs                      in 383.5  out 425.9   (126, 50)

The root of the register tree sits at the centre of its sinks, so a flop near the south pin is
clocked over a path that first runs 150 um north to the centre and back. Below the centre the
tree is a binary H-tree, so 7,200 free flops in clusters of about 20 need nine levels. The 163
clock gates are the builder's macro sinks, and each gated branch has its own H-tree below the
gate: a bank row of 192 flops got four levels after a gate that drove a 60 um net.

.. list-table::
   :header-rows: 1

   * - build
     - placement
     - earliest / latest flop (ps)
     - note
   * - stock, LVT BUFx12
     - 01c9552
     - p1 374.0 / 426.6
     - reference
   * - own trunk: BUFx16f at the pin, root buffer at the sinks' centre
     - 01c9552
     - 577.6 / 667.1
     - the builder padded a gated branch with seven delay buffers
   * - buffer distance 100 um, clusters of 30 within 60 um, balanced levels
     - 01c9552
     - p1 353.4 / 433.5
     -
   * - clusters of 40 within 80 um, BUFx24 root
     - 01c9552
     - p1 381.2 / 442.4
     -
   * - SLVT BUFx12
     - 01c9552
     - p1 328.0 / 375.3
     -
   * - SLVT, clock gates at the centre of their flops
     - 01c9552
     - p1 328.0 / 374.3
     -
   * - the same, clusters of 50
     - 01c9552
     - p1 327.9 / 383.5
     -
   * - the same, buffer distance 150 um
     - 01c9552
     - p1 294.0 / 402.9
     -
   * - stock, LVT BUFx12
     - 54fdb9e
     - 361.7 / 438.0
     - 76 ps of skew
   * - SLVT, clock gates at the centre of their flops
     - 54fdb9e
     - 317.2 / 386.4
     - 69 ps of skew, kept
   * - the same, balanced levels
     - 54fdb9e
     - 317.2 / 386.4
     - no change
   * - the same, clusters of at most 8 gates within 40 um
     - 54fdb9e
     - 275.8 / 379.7
     - 104 ps of skew

The flow now builds the tree from SLVT BUFx12 and moves each clock gate to the centre of the
flops that it clocks before the tree. This takes about 50 ps off the latest flop and keeps
the skew under 80 ps. About 3,100 clock buffers are SLVT, 2.5% of the cells, within the
specification's 35% share. The plan gives the clock buffers LVT, and the section Power grid
and clock tree of *Aitutaki-DMR specification* now says why they differ.

The macro clustering of the last row was first chosen on the latest flop alone, from the older
placement, and a clock tree stage of the flow ran with it. The 104 ps of skew that it showed
on the current placement was found before routing, and that run was stopped after global
routing had started.

Insertion stays about 36 ps over the 350 ps limit. Our own trunk, with the register tree rooted
at its end, made the builder pad the gated branches instead of the free ones. A trunk that
helps would need the gated branches balanced by our own script as well, which has not been
written. The miss stands in signoff/pending.
