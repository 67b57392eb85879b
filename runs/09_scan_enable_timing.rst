Scan enable timing
==================

Up to commit ae03e42, the functional mode held ``scan_enable`` at 0 and the shift mode held
it at 1, both by case analysis. Its net, which reaches the SE pin of every scan flop and the
test enable of every clock gate, was therefore timed in no mode. The flow SDC gave it a
four-cycle setup multicycle with a written reason but no testbench assertion behind it.

Fix
---

- The shift mode (constraints/dmr_shift.sdc) leaves ``scan_enable`` free. It is timed as a
  south-edge input with its 425 ps budget against the mean clock arrival, on the 4 ns shift
  clock. The functional D paths are timed at 4 ns in that mode too.
- The scan testbench (tb/scan_tb.sv, run by ``make check-scan`` on the routed netlist) now
  holds the enable low for four cycles, shifts, and holds it low for four cycles at the
  end. A monitor fails the run where the enable held its value for fewer than four cycles
  before a change. This backs the flow SDC's multicycle.

Results on the first routed design
----------------------------------

Sign-off (``--only sdc,constrained,exceptions,slack,clocks,electrical``, with the
configuration pointed at the first full pass's files) timed 74,466 endpoints in the shift
mode instead of 49,823: the 24,480 SE pins and the 163 gate test enables were added. The
worst paths on those pins, read with the same SPEF in an OpenROAD session of our own:

.. list-table::
   :header-rows: 1

   * - pins
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - flop SE (24,480)
     - +2,344.2
     - +31.5
     - +2,737.7
     - +11.2
   * - gate test enable (163)
     - +2,491.4
     - +415.7
     - +2,873.9
     - +254.5

The shift mode's other misses in that run were those already open in the first pass (hold on
``scan_in[0]``, slew and clock slew).

The scan testbench passed on the first routed netlist (8 chains of 3,060, 256 bits each,
``CHECK scan_enable_changes 2``). With ``+enable_pulse=2``, which pulses the enable for two
cycles, it failed as intended::

   ERROR: tb/scan_tb.sv:76: scan_enable held 1 for 2 cycles before it changed, fewer than 4
   CHECK scan_enable_short_holds 1
   scan shift: FAIL

Not run: the own clock check in the new shift mode, and gate-level simulation with the
changed bench. The closure run's sign-off times the shift mode on its own layout.
