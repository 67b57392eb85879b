Runs
====

Every run below was made with ORFS on 8 threads (6 for the runs marked), from the commit named.
WNS and TNS are setup at SS, with ideal clocks before the tree and propagated after it; hold is at FF unless marked.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - std cell area (um2)
     - record
   * - trial synthesis
     - 00:38 snapshot
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 16,906
     - 01_trial_synthesis.rst
   * - first placement, scan_enable single cycle
     - 00:38 snapshot
     - placement
     - -182
     - 
     - 
     - 
     - 
     - 
     - 03_placement.rst
   * - placement
     - 2d44944
     - placement
     - -61.8
     - -10.86
     - -2.8
     - 0
     - 
     - 19,640
     - 03_placement.rst
   * - clock tree
     - 2d44944
     - clock tree, failed in hold repair
     - -14.1
     - 
     - failed
     - 
     - 
     - 
     - 04_clock_tree.rst
   * - placement, lane fix (6 threads)
     - 01c9552
     - placement
     - -47.9
     - -1.23
     - 
     - 
     - 
     - 18,842
     - 03_placement.rst
   * - clock tree, chains by clock gate, hold margin 5 ps (6 threads)
     - 01c9552
     - clock tree
     - -0.02
     - 0.00
     - +4.2
     - 
     - 
     - 
     - 04_clock_tree.rst
   * - placement, per-row half select (6 threads)
     - fbfa306
     - placement
     - -12.3
     - -0.05
     - 0 violations
     - 
     - 
     - 18,810
     - 03_placement.rst
   * - global route on the clock tree run
     - 01c9552, flow of efe8f5e
     - global route (detailed route stopped at the end of the session)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 04_clock_tree.rst
   * - first full pass: placement
     - 649d92f
     - placement
     - -12.3
     - -0.05
     - +11.7
     -
     -
     - 18,810
     - 06_first_full_pass.rst
   * - first full pass: clock tree, SLVT buffers, gates at their flops' centre
     - 649d92f
     - clock tree
     - +0.02
     - 0.00
     - +2.1
     -
     -
     -
     - 05_clock_tree_options.rst
   * - first full pass: routing and final (flow report, one SPEF)
     - 649d92f
     - GDS
     - -28.7
     - -0.25
     - -6.7
     - 0
     - 0 (router)
     - 19,834
     - 06_first_full_pass.rst
   * - first full pass: whole sign-off
     - 649d92f, signoff of 0b7015f
     - sign-off, FAIL (stale pending rows) with slack, electrical and clocks open
     - -28.7
     - -0.25
     - -9.4 at SS, -3.8 at FF
     - 0
     - 0 (deck on 103 of 512 windows)
     - 19,690
     - 06_first_full_pass.rst
   * - first full pass: second whole sign-off, pending list corrected
     - 649d92f, signoff of 8d66e1e
     - sign-off, OPEN (slack, electrical, clocks)
     - -28.7
     - -0.25
     - -9.4 at SS, -3.8 at FF
     - 0
     - 0 (deck on 103 of 512 windows)
     - 19,690
     - 06_first_full_pass.rst
