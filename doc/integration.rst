===============
dmr integration
===============

The chip places ``dmr`` eight times, once beside each encoder core, in two rows of four. The
two rows have separate fill and command buses, each driven by a sender at the west end of its
row. The instances of a row abut west to east, and the buses pass through one register in each
of them on the way east. Each instance has its result stream, clock, reset and scan pins on its
south edge, which faces the mode decision of its core.

What the ports do is specified in *dmr interface*, and these notes refer to its sections by
title. The macro is signed off at the requirements' targets. Release 1.3 is commit b9fb8ca:
release 1.2's rate term with the AVS2 direct rounding of the standard, laid out by the whole
flow. Its release run (run record *Release run of b9fb8ca*) built the layout from an empty
build folder, wrote the views and ran the whole ``signoff`` run and all own checks on it.
Sign-off gave ``SIGNOFF PASS``, all own checks passed, and ``signoff run --release`` on the
same build passed as well. Releases 1.2 (commit 836178b), 1.1 (90625d5) and 1.0 (b097902)
were signed off too and stay buildable. The table of figures at the end gives release 1.2
and release 1.3 side by side, and the port, scan and clock figures come from release 1.3's
layout. Pin and strap positions stand in the tables of their sections and the measured
figures in the tables at the end, so that a later run can replace them row by row.

Placement
=========

The outline is 157.14 x 314.28 um, with its origin at the southwest corner. The instances of a
row stand at a pitch of 157.14 um at one y, all in R0. A mirrored instance would move its bus
pins to the other edge or to other offsets.

The abstract blocks M1 to M7 over the outline apart from the keep-out, so chip wiring may
cross the macro on M8 and above. The north edge has no pins, and each row needs access to its
south edge for the result, clock, reset and scan wiring.

Bus pins
--------

The two buses have 176 pins on each long edge, all on M6. A west input and its east twin have
the same offset, layer and shape, so abutted instances connect pin to pin without routing. Each
pin is 0.032 um wide (the M6 width) and reaches 0.5 um into the outline. The pins sit on
alternate M6 tracks, 0.128 um apart, with wider gaps where an M6 power strap meets the edge.
Their centres lie on the macro's M6 track grid, 16 nm plus a multiple of 64 nm above the
origin.

In the abstract of release 1.0 the band runs from 120.0 to 146.4 um above the south edge,
beside the list-0 window SRAMs and far below the keep-out. The pin shapes in the DEF of that run
are the same. The bits of each bus rise in index order.

=========================  =====  ==========================  ============================
bus (``west_``/``east_``)  bits   lower edge of bit 0 (um)    lower edge of top bit (um)
=========================  =====  ==========================  ============================
``command_valid``          1      120.000
``command_data``           32     120.128                     124.864
``fill_valid``             1      124.992
``fill_instance``          3      125.120                     125.376
``fill_target``            3      125.504                     126.528
``fill_address``           8      126.656                     127.552
``fill_data``              128    127.680                     146.368
=========================  =====  ==========================  ============================

The row's sender drives the west pins of the westmost instance. The east outputs of the
eastmost instance can be left open.

South pins
----------

The south pins are on M5, 0.024 um wide and 0.5 um deep, about 0.48 um apart within a group
and further where an M5 strap passes. They all stand between the two collocated SRAMs. The
positions are those of the abstract of release 1.0, and its DEF agrees with them.

======================================  ==============================
pins, from the west                     pin centres, x (um)
======================================  ==============================
``scan_in[0]`` to ``scan_in[7]``        36.444 to 40.188
``scan_enable``                         40.668
``rst``                                 42.684
``result_ready``                        44.700
``result_valid``                        45.324
``result_data[0]`` to ``[63]``          45.804 to 76.572
``clk``                                 78.588
``scan_out[0]`` to ``scan_out[7]``      80.604 to 84.012
======================================  ==============================

Power
=====

The block grid ends on M7, and its vertical M7 straps are the supply pins. The table gives the
straps of release 1.0, which are the same in its abstract and its DEF.

=====================  ===============================================================
item                   value
=====================  ===============================================================
VDD pins               15 straps, left edges at x = 3.448 um, at a pitch of 10.8 um
VSS pins               15 straps, left edges at x = 2.808 um, at a pitch of 10.8 um
strap width            0.544 um
strap length           y = 1.071 to 313.209 um
lower grid             M6 and M5 straps at a pitch of 5.4 um, M1 and M2 rails on each row
SRAM supply            M4 pins of each SRAM, joined to the M5 straps
=====================  ===============================================================

The chip feeds the macro from M8. Its horizontal M8 straps cross the macro and drop V7 vias
onto the M7 straps of their net. The macro has no M8 shapes, so the M8 pitch and width are the
chip's choice. Sign-off computed the static IR drop with an ideal supply on the whole of each
M7 pin shape, so each strap should get vias from M8. The drop in the chip's grid down to the
M7 pins adds to the block's figure, and the two must fit the chip's limit per rail together.

Northeast keep-out
==================

The 20 x 20 um keep-out for the process monitor spans x = 137.14 to 157.14 um and
y = 294.28 to 314.28 um. It holds no cells, no rows and no M1 to M4 shapes, and the M1 and M2
rails stop at its edge. Four of the M7 supply straps cross it, and the block may route on M5 to
M7 over it.

The abstract leaves M1 to M4 open over the keep-out and covers M5 to M7 there too. The
monitor's signals and supply must therefore reach it on M1 to M4 through the north edge. The
eastmost instance of a row also allows the east edge, while in the other instances the east
neighbour blocks that side.

Clock and port timing
=====================

``clk`` enters at the centre of the south edge. It runs at 943 ps in the mode ``func`` and at
4 ns in the mode ``shift``, and all registers take the rising edge. Inside, a trunk of SLVT
buffers carries the clock from the pin to the root of the register tree, and the SRAM clock
pins and the clock gates hang on that tree. The clock gates of one enable are merged and cut
by place into 472 gates of at most 128 registers within 100 um, each with a tree of its own,
and the tree stage pads each gate to the arrival of the ungated registers; with the six SRAM
gates there are 478. The ECO stage changed no clock cell.

We state the insertion delay in two ways. The mean arrival at the port registers is what
the port budgets count from. The latest arrival at any register or SRAM clock pin is the
insertion delay, which the specification limits to 350 ps.

Port budgets
------------

Every input and output delay of the constraints is counted from the mean clock arrival at the
port registers, not from the ``clk`` pin. A west input may thus reach its pin up to 330 ps
after the edge reaches the port registers, which is 330 ps plus the mean arrival after the edge
at ``clk``. Minimum delays are 0 ps.

===================================================  ===========  ============
ports                                                input delay  output delay
===================================================  ===========  ============
``west_*``                                           330 ps
``east_*``                                                        330 ps
``rst``, ``result_ready``, ``scan_in``               425 ps
``scan_enable``, in the mode ``shift``               425 ps
``result_valid``, ``result_data``, ``scan_out``                   425 ps
===================================================  ===========  ============

Two abutted twins have the same insertion delay, so it cancels on the chained paths. The pair
check drives both ``clk`` pins from one ideal clock and times the 176 chained paths with the
macro's Liberty models. Skew between the ``clk`` pins of neighbours comes straight out of
the setup or the hold slack of that check, so the chip must keep it well below the hold slack
at FF.

For chip timing we recommend the Liberty models with a propagated chip clock. Their arcs count
from the ``clk`` pin and contain the insertion delay, so most input setup times are negative
and the input hold times are large. The sender at the west end of a row and the mode decision
of each core must meet them.

Reset
=====

``rst`` is synchronous and active high, so the chip drives it from logic clocked by ``clk``,
within the budget of a south input. Its minimum length and the behaviour of the ports during
and after it are specified in *dmr interface*, section Reset. For the chip this means:

- The row's sender holds both west valid bits low for the whole of a chip reset. The
  pass-through registers have no reset and are cleared only through their inputs.
- One instance may be reset alone. The pass-through keeps running, so the traffic of its
  neighbours is not disturbed. The sender clears its credit counts for that instance and then
  enumerates the row again with the same first ID.
- A row is reset after each scan shift and before any traffic.

Enumeration and credits
=======================

Once all instances of a row are out of reset, the row's sender sends one ENUMERATE header
that carries the ID of the westmost instance. The instances of the row take that ID and the
next three, modulo 8. The rows have separate buses, so both may use IDs 0 to 3. An instance
takes no tagged word until it has been enumerated. The packet is described in
*dmr interface*, sections Chain and enumeration and Command bus.

The sender keeps a credit count for each FIFO of each instance. The credits come back in the
result words of each instance (*dmr interface*, sections Result stream and Credits), and those
go to the mode decision of its core, not back along the bus. The chip must therefore carry the
credit fields of the four result streams of a row to the row's sender. The fill bus load of a
row of four at full cadence is derived in *Aitutaki-DMR specification*, section Fill bus.

Scan
====

Every flop is a scan flop, stitched by location into eight chains that run from ``scan_in[i]``
to ``scan_out[i]``. The chains shift at 4 ns (250 MHz) in the mode ``shift``. The table gives
the chains of release 1.3's layout, as the flow stitched them after global placement;
check-scan traces the handed-off netlist against the same table in *dmr interface*, section
Ports. Release 1.2 had other lengths, with chains 0, 2 and 5 passing the bit unchanged, so
scan patterns must be made again for release 1.3.

================================  ========================  ================
item                              chains 0 to 2 and 4 to 6  chains 3 and 7
================================  ========================  ================
flops per chain                   3,087                     3,088
inversion from input to output    one                       none
================================  ========================  ================

The eight chains hold 24,698 flops in all. ASAP7 scan flops have only a QN output, so each
stage inverts, and check-scan found no other inversion on any chain. A chain of even length
delivers a bit at ``scan_out[i]`` as it entered ``scan_in[i]``, one chain length later, and a
chain of odd length delivers it inverted. The flops along a chain hold the bit alternately
inverted. The pattern generator takes the polarity of each flop from the netlist view.

``scan_enable`` has these rules:

- It is low in functional operation. It selects the scan input of all flops and is also the
  test enable of the clock gates, so the whole macro shifts while it is high.
- The chip delivers it as a south input with the 425 ps budget against the 4 ns shift clock, in
  the mode ``shift``.
- It changes only between shifts, and holds its value for at least four clock cycles before
  and after each change. The scan testbench asserts this at every change of the enable.
- The flow gives its paths four cycles of the functional clock, which is no looser than one
  cycle of the shift clock. Sign-off and ``dmr_shift.sdc`` time them in the mode ``shift``.

Worst slack of the ``scan_enable`` paths in the mode ``shift``, on release 1.3's layout with
sign-off's extraction of each corner (``make port-figures``, run record *Release run of
b9fb8ca*):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - endpoints
     - SS, setup and hold (ps)
     - TT, setup and hold (ps)
     - FF, setup and hold (ps)
   * - SE pins of the scan flops (24,698)
     - +2,248.2, +91.1
     - +2,589.4, +59.9
     - +2,752.3, +39.7
   * - SE pins of the clock gates (478)
     - +2,456.2, +287.4
     - +2,661.4, +216.3
     - +2,775.2, +175.1

During a shift the east outputs, ``result_valid`` and ``result_data`` carry chain contents. The
east neighbour shifts at the same time, and mode decision must ignore the result stream until
the row has been reset.

SRAM models
===========

The six SRAMs are the kit's macros, four ``fakeram_256x128`` and two ``fakeram_256x64``. The kit
gives them one Liberty view, typical at 0.7 V and 25 C, which serves all corners, and no
layout. Figures that rest on them are estimates.

- Timing at all corners uses the typical view, with a derate of 10% on the SRAM arcs against
  5% on the cells. Slack on paths through the SRAMs is therefore an estimate. No port path
  starts or ends at an SRAM, so the port figures and the port arcs of the models do not rest
  on them.
- Power and IR drop rest on the typical view and on the fixed powers of 3 mW for each
  ``fakeram_256x128`` and 2 mW for each ``fakeram_256x64``, and both are estimates.
- The SRAM cells in the GDS are empty, and DRC and LVS take the macros as black boxes with
  their LEF pins. A chip GDS needs the layout of the real memories in their place.
- The kit's simulation model ORs each write into the old word. A simulation of the netlist view
  must use the project's plain-write models, ``tb/models/fakeram_256x128.v`` and
  ``tb/models/fakeram_256x64.v``, which sign-off uses too. Both return X while the macro is not
  selected.

Hand-off views
==============

``make views`` writes the views of the final layout under ``build/views/``. It reads the
database and GDS that the ECO stage of the main flow run leaves in
``build/flow/results/asap7/dmr/eco`` unless ``VIEWS_RESULTS`` names another.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - file
     - view
     - content
   * - ``dmr.gds``
     - layout
     - A copy of the final GDS. The SRAM cells are empty.
   * - ``dmr.lef``
     - LEF abstract
     - Signal and supply pins, and obstructions on M1 to M7 over the whole outline, cut open
       over the keep-out on M1 to M4. The recipe counts it as made only when
       ``scripts/check_abstract.tcl`` finds no obstruction in the keep-out and the rest of M1
       to M4 covered.
   * - ``dmr.v``
     - netlist
     - The final netlist without taps, fill and decaps.
   * - ``dmr_slow.spef``, ``dmr_typ.spef``, ``dmr_fast.spef``
     - parasitics
     - One extraction with the kit's rules, written under three names, because the rules hold
       one RC corner.
   * - ``dmr_func.sdc``
     - constraints, mode ``func``
     - The 943 ps clock with ``scan_enable`` held at 0, derates, drivers, loads and port
       budgets, and the reference pin of the mean clock arrival written out.
   * - ``dmr_shift.sdc``
     - constraints, mode ``shift``
     - The 4 ns clock with the same derates, drivers, loads and port budgets, and its own
       reference pin written out. ``scan_enable`` is not held, so its paths to the scan flops and clock gates are timed
       against its 425 ps budget.
   * - ``dmr_slow.lib``, ``dmr_typ.lib``, ``dmr_fast.lib``
     - timing models at SS, TT and FF
     - Each corner is written in its own session, because the models mix corners when several
       are loaded. Setup and hold are single values at 30 ps of input slew. Every output has a
       late and an early clock-to-output arc, measured again at each load of its table. Output
       pin capacitance is zero, because the tables already hold the net. The models describe
       the mode ``func`` with ``scan_enable`` at 0.

Earlier layouts
===============

Release 1.2 added the rate term as a functional ECO on release 1.1's layout. Its scripts,
patches and sign-off configuration stay in ``eco/rate``, outside the build, and run at commit
836178b, which rebuilds the database that they edit. From release 1.3 the rate term is in the
RTL, and the flow lays out the whole design.

Figures
=======

The first column comes from release 1.2 (commit 836178b, run record *Release run of
836178b*), the second from release 1.3's layout in its release run (run record *Release run
of b9fb8ca*). "Sign-off" is each run's whole ``signoff`` run, and the other checks are the
project's scripts, run on the final database or on the views made from it.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - figure
     - release 1.2
     - release 1.3
     - check
   * - setup slack in the mode ``func``, SS
     - +10.9 ps
     - +9.3 ps
     - sign-off
   * - hold slack, both modes
     - +1.5 ps at FF, +7.1 ps at TT, +11.7 ps at SS
     - +0.7 ps at FF, +8.6 ps at TT, +17.3 ps at SS
     - sign-off
   * - mean clock arrival at the port registers
     - 280.6 ps at SS, 222.9 ps at TT, 192.1 ps at FF
     - 282.9 ps at SS, 223.7 ps at TT, 191.8 ps at FF
     - sign-off
   * - largest distance of a port register clock from the mean
     - 26.3 ps at SS in ``func`` (limit 47.15 ps); 32.8 ps in ``shift``, where every
       register counts (limit 200 ps)
     - 27.3 ps at SS in ``func`` (limit 47.15 ps); 28.7 ps in ``shift``, where every
       register counts (limit 200 ps)
     - sign-off
   * - latest clock arrival (insertion delay)
     - 336.3 ps at SS, 268.6 ps at TT, 233.1 ps at FF (limit 350 ps)
     - 331.9 ps at SS, 262.9 ps at TT, 227.7 ps at FF (limit 350 ps)
     - check-clock, with the flow's SPEF
   * - clock skew over all register and SRAM clock pins
     - 67.4 ps at SS, 55.4 ps at TT, 50.1 ps at FF (limit 80 ps)
     - 60.8 ps at SS, 47.0 ps at TT, 42.6 ps at FF (limit 80 ps)
     - check-clock, with the flow's SPEF
   * - clock slew at the register clock pins, TT
     - 44.1 ps (limit 60 ps)
     - 48.9 ps (limit 60 ps)
     - sign-off
   * - abutted pair, 176 chained paths
     - setup slack +394.1 ps at SS, hold slack +82.7 ps at FF
     - setup slack +372.3 ps at SS, hold slack +95.0 ps at FF
     - check-pair
   * - models against the macro's timing, 870 port figures a corner
     - within 0.2 ps at SS, TT and FF (limit 10 ps)
     - within 0.2 ps at SS, TT and FF (limit 10 ps)
     - check-views
   * - west and east pin pairs
     - 176 matched, no fault, on the final database and on the LEF abstract
     - 176 matched, no fault, on the final database and on the LEF abstract
     - check-pins
   * - abstract over M1 to M4
     - passed
     - passed
     - check_abstract
   * - scan chains
     - 8 chains traced to the stated lengths and parities, no flop off a chain; shift
       simulation passed
     - the same, with the lengths of release 1.3
     - check-scan
   * - four-state reset and X check
     - passed when run by hand on the release run's build with the four-state bench
     - passed (1,407 cycles, no unknown control output)
     - check-fourstate
   * - static IR drop (estimate)
     - 0.45% (3.12 mV), limit 3%
     - 0.49% (3.42 mV) on VDD, 0.47% (3.26 mV) on VSS, limit 3%
     - sign-off
   * - power on the workload run, TT, 943 ps (estimate)
     - 71.51 mW, of it 19.88 mW in the SRAMs and 12.11 mW in the clock
     - 71.33 mW, of it 19.92 mW in the SRAMs and 11.83 mW in the clock
     - sign-off
   * - ``clk`` pin capacitance of the models
     - 10.51 fF at SS, 10.70 fF at TT, 11.00 fF at FF
     - 10.57 fF at SS, 10.76 fF at TT, 11.06 fF at FF
     - ``make port-figures``
   * - routing, DRC, LVS
     - clean, with DRC on the 103 of 512 windows that sign-off samples and LVS on metal and
       vias only
     - the same
     - sign-off

Release 1.3's clock check at TT, the pin check on its abstract, the port tables and the
``clk`` capacitance were run on the build of the release run of b9fb8ca after its sign-off
(``make check-clock CLOCK_CORNERS=TT``, ``make check-pins`` with the abstract, ``make
port-figures``). Both modes give the same clock figures.

Worst port slack in the mode ``func``, by port group, on release 1.3's layout with sign-off's
extraction of each corner (``make port-figures``, run record *Release run of b9fb8ca*):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``west_*``
     - 269.7
     - 2.2
   * - ``east_*``
     - 290.3
     - 61.5
   * - ``result_ready``
     - 87.7
     - 25.7
   * - ``rst``
     - 321.7
     - 16.2
   * - ``scan_in``
     - 246.2
     - 8.9
   * - ``result_valid``, ``result_data``
     - 290.6
     - 44.7
   * - ``scan_out``
     - 170.1
     - 79.3

Setup is worst at SS and hold at FF for every group. The mode ``shift`` gives the same hold
slack on these ports. The worst port hold, +2.2 ps at FF, is the path from
``west_fill_data[64]`` into its pass-through register, against the budget of section Port
budgets; the chained paths of an abutted pair are timed by the pair check (table of figures).
The worst hold of the macro, +0.7 ps at FF, is internal, between bank registers of lane 1.

Port arcs of the models of release 1.3's layout, from the ``clk`` pin, at 3 fF on the east
outputs and 10 fF on the south outputs (``make port-figures``, run record *Release run of
b9fb8ca*). Each value is the worst of its group: the largest setup and hold constraint of the
inputs, and the latest late and the earliest early clock-to-output delay of the outputs.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``west_*``, setup and hold
     - -15.7, 227.4
     - -40.8, 181.3
     - -52.8, 159.2
   * - ``rst``, ``result_ready``, setup and hold
     - 57.9, 193.7
     - 18.7, 163.3
     - -3.8, 144.4
   * - ``scan_in``, setup and hold
     - -90.1, 218.5
     - -76.8, 171.1
     - -72.0, 151.8
   * - ``east_*``, latest and earliest output
     - 560.0, 405.6
     - 415.2, 311.7
     - 336.5, 257.3
   * - ``result_valid``, ``result_data``, latest and earliest output
     - 469.4, 370.8
     - 351.1, 287.2
     - 285.2, 239.5
   * - ``scan_out``, latest and earliest output
     - 583.9, 441.0
     - 455.8, 336.2
     - 383.6, 276.0

The ``clk`` pin of the models has 10.57 fF at SS, 10.76 fF at TT and 11.06 fF at FF.
``scan_enable`` has no arc in the models.

Open items
==========

Sign-off of release 1.3's layout in its release run leaves no check open, and all own checks
passed, so nothing is open at sign-off. One margin is thin, and the table gives it with its
effect on the chip.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 36

   * - item
     - figure
     - limit
     - effect on the chip
   * - hold at FF
     - +0.7 ps (sign-off), between bank registers of lane 1, after one hold buffer of the ECO
       stage on an SRAM address pin; the worst port is ``west_fill_data[64]`` at +2.2 ps
       against the west hold budget
     - 0 ps
     - The worst path is internal, so the port arcs stand. Within a row the chained paths hold
       by +95.0 ps (pair check). The macro has little hold margin at FF of its own.

Not measured
------------

- IR drop with the chip's feed. Sign-off assumes ideal supplies on the M7 pins, and the drop
  from M8 to those pins adds to the block's figure.
- Scan timing at the chip through the models. They describe the mode ``func`` only and have
  no arc for ``scan_enable``, so the mode ``shift`` can be timed only flat, with ``dmr.v``,
  the SPEF and ``dmr_shift.sdc``.
- DRC outside the 103 sampled windows, LVS of the devices (the kit has no LVS deck) and
  antennas (the kit has no antenna rules).
- Glitch power. The activity comes from a simulation without cell delays.
