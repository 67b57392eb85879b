ECO stage
=========

The first version of flow/eco.tcl repaired the routed design with buffers and resizing,
destroyed the wires of the changed nets and their neighbours, and routed again
incrementally. On the first full pass it never completed: its detailed route reached 46 GB
and 21,411 violations in the first iteration, because the repairs touched too many nets.

Design
------

On ASAP7 the L and SL flavours of a cell share one layout, so swapping one for the other on
a routed database keeps every wire and needs only a new GDS and new parasitics. The stage
now works by such swaps:

- Setup: cells on failing paths go from L to SL, from the endpoint back, until the
  endpoint has 5 ps of slack. A swap that gains under 0.5 ps or takes hold through the cell
  below zero is undone. The SLVT share stays under 35%, counted as check-vt counts it.
- Hold: cells on failing hold paths go from SL to L where setup through the cell keeps
  10 ps.
- Slew: the driver of a net over the limit gets its SL flavour where that lowers the net's
  worst slew.
- A buffer with incremental routing for the nets still over the slew limit, and (from
  081ec83) a buffer in front of each hold endpoint that no swap mends, up to
  ECO_MAX_BUFFERS and ECO_MAX_HOLD_BUFFERS. Its first test, with three buffers on the first
  pass, spent 13 minutes in pin access and stood at 10% of its first iteration after
  another 6.5 minutes and 22 GB, and was stopped. On the closure run it completed: 7
  buffers, 224 nets rerouted in 30 minutes with no violation (run record *Closure run*).
  The stage now runs twice in ``make -f flow.mk eco``.

The stage stops on a missing or empty input and on a line that it can't read in the slew
report. It writes every change, with the slack before and after, to
reports/asap7/dmr/eco/eco_changes.rpt and prints the worst setup, hold and slew after its
changes. ``make signoff`` runs it after the final stage, and sign-off, the own checks and the
views read its result.

Result on the first full pass
-----------------------------

The stage took about 3 minutes on 4 threads, with 75 setup swaps and 4 slew swaps. A
comparison of the DEF before and after showed 79 changed lines, all component masters, and
no change to a net or a wire. The SLVT share went from 6.57% to 6.63%.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off setup, func/SS
     - -28.7 ps, 25 endpoints
     - +5.4 ps
   * - sign-off hold, SS / TT / FF
     - -9.4 / -5.1 / -3.8 ps
     - unchanged
   * - sign-off slew pins over, SS / TT / FF
     - 44 / 35 / 64
     - 25 / 29 / 60

The four hold misses run from a ``scan_in`` port straight to a flop with no cell between, so
no swap can mend them. An SL capture flop made it worse (-8.8 to -13.5 ps), and the stage
leaves them with a warning. The closure run puts a buffer on every scan port for them. The
slew left over sits on three select nets whose wire, not their driver, is too slow; the
RTL change of the closure run removes those nets.

The sign-off run above used ``--only slack,electrical`` on a copy of the configuration, so it
is a partial run and not a sign-off.

Later changes
-------------

The stage now runs twice in ``make -f flow.mk eco`` (run record *Closure run*, section Second
round) and starts with a clock step that swaps the clock cells of the earliest branches from
SL to L, for the skew (run record *Release run*, section Clock skew).
