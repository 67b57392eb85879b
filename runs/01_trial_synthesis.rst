Trial synthesis and the choice of L
===================================

The first synthesis of the full RTL ran through the flow's ``synth`` stage (Yosys with
``read_slang``, ``SYNTH_ARGS = -noabc``, an empty adder map, the ABC speed script at 943 ps,
LVT and SLVT at the SS corner). It was repeated after the interpolator and collocated fetch
were repipelined.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flops
     - clock gates
     - cell area (um2, SRAMs included)
   * - first full RTL (00:38 snapshot)
     - 127,277
     - 24,004
     - 163
     - 23,928
   * - commit 2d44944
     - 126,489
     - 24,682
     - 163
     - 23,982

From ``reports/asap7/dmr/base/synth_stat.txt``::

   126489  2.4E+04 cells
    24682  7.2E+03   DFFHQNx1_ASAP7_75t_L
      163   42.778   ICGx1_ASAP7_75t_L
   Chip area for module '\dmr': 23982.279280

The requirements estimate about 50,000 cells. We are at about 2.5 times that at L = 4,
which is the smaller of the two accepted values, so L = 4 stays. L = 8 would double the
filter and SATD datapaths and also needs the alternating vertical filters of review R10,
which are not designed. A hierarchical synthesis put about 66,000 cells in the two
interpolator lanes, about 12,800 in the collocated fetch and scaling, 6,000 in fill and
4,400 in the command decoder. The lanes dominate because each one carries both codecs'
8-tap and 6-tap vertical filters at four pixels a cycle with 24-bit bank entries, and ASAP7
has no two-input multiplexer cell, so every bank-row select costs one or two gates a bit.

The count stays under the sign-off size bar (1.5 times the locked 100,000 cells), but it is
well above the estimate. The outline was sized from this synthesis, not from the plan's
estimate.
