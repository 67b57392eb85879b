ECO stage after release 1.0
===========================

The review of release 1.0 found three faults in the ECO stage. Each was worked on a copy of
the routed database of the ``base`` rerun (release 1.0's flow, run record *Power recovery for
release 1.1*), in a build folder of its own, on 8 threads. The first round of the stage on it
made the same changes as release 1.0's first round: 2 clock, 5 setup and 2 slew swaps, 3 slew
and 8 hold buffers, 23 new or moved cells, 144 cells beside them and 372 nets to reroute.

Cell lookup
-----------

The timer names a register with plain brackets (``u_chain.east_command_data[0]$_DFF_P_``) and
the database escapes them (``u_chain.east_command_data\[0\]$_DFF_P_``), so ``findInst`` on the
timer's name returned NULL for all 24,632 cells with brackets, and the setup, hold and slew
steps skipped them without a word. ``flow/eco_cells.tcl`` now finds cells, pins and nets through
the timer and stops the stage on a name that is not exactly one object. A driver script that
calls the stage's lookup on the copied database gave::

   LOOKUP findInst on the timer name 'u_chain.east_command_data[0]$_DFF_P_': NULL
   LOOKUP eco_instance 'u_chain.east_command_data[0]$_DFF_P_': u_chain.east_command_data\[0\]$_DFF_P_
   LOOKUP eco_instance 'u_chain.east_command_data[999]$_DFF_P_':
   Error: bad_name.tcl, 13 ECO: the timer knows 0 cells named u_chain.east_command_data[999]$_DFF_P_
   make exit 2

Total negative slack in the log
-------------------------------

Reproduced on the first round::

   before ECO:           report_tns -max -339.1      failing endpoints: 46, -339.1 ps
   after flavour swaps:  report_tns -max -10624804   failing endpoints: 0, 0.0 ps
                         worst setup slack +0.6 ps at SS

The parasitic annotation was the same before and after the swaps (366 unannotated drivers
both times), so no parasitics were lost. A separate session that applied only the seven swaps
that the round kept saw ``report_tns`` follow correctly from -339.1 to 0.0 ps. The wrong figure
comes from the tool's running total over the stage's many trial swaps and undos, and the
stage's decisions, which read each endpoint's slack, are not affected. The operation that
starts it was not narrowed down. The stage now prints its own count and sum of failing
endpoints and the annotation instead. ``worst_slack`` also sorts by slack now, since the first
path that ``find_timing_paths`` returns is the worst of the first path group only.

Incremental reroute
-------------------

Release 1.0's reroute ran the detailed router over the whole design: 1,614 violations after
its first iteration, 27.6 min, and up to 47.7 GB with the timer and both SPEF loaded. We
tried to route only the changed nets:

- The router does not keep untouched nets when it is given fewer nets. On a small block a
  route after removing the wires of 6 nets rewired 2 other nets as well.
- Holding every untouched net as a special net (wires copied to special wires, guides set
  aside, everything restored afterwards) kept them exactly on the small block, 0 of 463
  changed. The router does not check corner spacing against special wires, so its checker
  must run after each pass in a fresh session.
- On ``dmr`` the first pass held 132,108 nets in 92 s. The router left 1,250 violations after
  its first iteration, then 106, 38 and 4, and the last 4 stayed through iteration 20. The
  pass was stopped after 25 min. Its route session peaked at 24.4 GB, against 47.7 GB.

The held-net reroute does not converge, so it is not in the flow. The stage keeps release
1.0's reroute over the whole design, now in a session that reads cells through the timer.
The incremental reroute stays open: each pass still runs pin access over the whole die, and
violations that need a held net to move have no way out.

Not run
-------

- The merged stage (new lookups with release 1.0's reroute) ran once on the routed database
  of the ``base`` rerun with both buffer caps at 0, so without a reroute (variant
  ``ecotest``, 8 threads, about 6 min). It made release 1.0's first-round swaps and wrote
  ``6_1_fill.odb``::

     [INFO FLW-0163] before ECO, max: 46 endpoints under zero slack, -339.1 ps in all
     [INFO FLW-0178] after clock swaps, clock at the slow corner: latest 318.4 ps, earliest 241.2 ps, skew 77.3 ps
     [INFO FLW-0163] after flavour swaps, max: 0 endpoints under zero slack, 0.0 ps in all
     [INFO FLW-0175] ECO: 2 clock, 5 setup, 0 hold and 2 slew swaps, 0 buffers, SLVT share 7.90%

  Its reroute, which is release 1.0's, has not run in the merged stage.
- The second round, the final report and a sign-off run on an ECO result were not run in
  this work.
