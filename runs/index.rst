Runs
====

Every run below was made with ORFS on 8 threads (6 for the runs marked), from the commit named.
WNS and TNS are setup at SS with ideal clocks before the tree; hold is at FF.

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
