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
     - *Trial synthesis and the choice of L*
   * - first placement, scan_enable single cycle
     - 00:38 snapshot
     - placement
     - -182
     - 
     - 
     - 
     - 
     - 
     - *First placement at full size*
   * - placement
     - 2d44944
     - placement
     - -61.8
     - -10.86
     - -2.8
     - 0
     - 
     - 19,640
     - *First placement at full size*
   * - clock tree
     - 2d44944
     - clock tree, failed in hold repair
     - -14.1
     - 
     - failed
     - 
     - 
     - 
     - *First clock tree attempt*
   * - placement, lane fix (6 threads)
     - 01c9552
     - placement
     - -47.9
     - -1.23
     - 
     - 
     - 
     - 18,842
     - *First placement at full size*
   * - clock tree, chains by clock gate, hold margin 5 ps (6 threads)
     - 01c9552
     - clock tree
     - -0.02
     - 0.00
     - +4.2
     - 
     - 
     - 
     - *First clock tree attempt*
   * - placement, per-row half select (6 threads)
     - fbfa306
     - placement
     - -12.3
     - -0.05
     - 0 violations
     - 
     - 
     - 18,810
     - *First placement at full size*
   * - global route on the clock tree run
     - 01c9552, flow of efe8f5e
     - global route (detailed route stopped at the end of the session)
     - 
     - 
     - 
     - 0
     - 
     - 
     - *First clock tree attempt*
   * - first full pass: placement
     - 649d92f
     - placement
     - -12.3
     - -0.05
     - +11.7
     -
     -
     - 18,810
     - *First full pass*
   * - first full pass: clock tree, SLVT buffers, gates at their flops' centre
     - 649d92f
     - clock tree
     - +0.02
     - 0.00
     - +2.1
     -
     -
     -
     - *Clock tree options*
   * - first full pass: routing and final (flow report, one SPEF)
     - 649d92f
     - GDS
     - -28.7
     - -0.25
     - -6.7
     - 0
     - 0 (router)
     - 19,834
     - *First full pass*
   * - first full pass: whole sign-off
     - 649d92f, signoff of 0b7015f
     - sign-off, FAIL (stale pending rows) with slack, electrical and clocks open
     - -28.7
     - -0.25
     - -9.4 at SS, -3.8 at FF
     - 0
     - 0 (deck on 103 of 512 windows)
     - 19,690
     - *First full pass*
   * - first full pass: second whole sign-off, pending list corrected
     - 649d92f, signoff of 8d66e1e
     - sign-off, OPEN (slack, electrical, clocks)
     - -28.7
     - -0.25
     - -9.4 at SS, -3.8 at FF
     - 0
     - 0 (deck on 103 of 512 windows)
     - 19,690
     - *First full pass*
   * - closure run: placement
     - 8b217d9, flow of 54eec9e
     - placement
     - +16.4
     - 0.00
     -
     -
     -
     -
     - *Closure run*
   * - clock tree experiments on the first pass's placement (e1 to e7)
     - 649d92f placement, flow of 2cfe1e7
     - clock tree alone
     -
     -
     -
     -
     -
     -
     - *Clock gate split*
   * - closure run: clock tree with split gates
     - 8b217d9, flow of ac33752
     - clock tree
     - +0.05
     - 0.00
     - 0 violations
     -
     -
     -
     - *Clock gate split*
   * - closure run: global route
     - 8b217d9, flow of ac33752
     - global route
     - -1.9
     - -0.01
     - 0 violations
     - 0
     -
     -
     - *Closure run*
   * - closure run: routing and final (flow report, one SPEF)
     - 8b217d9, flow of ac33752
     - GDS
     - -30.5
     - -2.92
     - -2.5
     - 0
     - 0 (router)
     -
     - *Closure run*
   * - closure run: ECO stage, flavour swaps
     - 8b217d9, ECO of ae03e42
     - GDS
     - +10.1
     - 0.00
     - -2.5
     - 0
     - 0 (router)
     -
     - *Closure run*
   * - closure run: whole sign-off on the ECO's result
     - 8b217d9, signoff of this commit
     - sign-off, OPEN (slack, electrical)
     - +10.1
     - 0.00
     - -2.5 at FF
     - 0
     - 0 (deck)
     - 20,682
     - *Closure run*
   * - closure run: ECO stage, swaps and buffers
     - 8b217d9, ECO of 081ec83
     - GDS
     - +9.1
     - 0.00
     - -0.4
     - 0
     - 0 (router)
     -
     - *Closure run*
   * - closure run: whole sign-off on the buffered ECO's result
     - 8b217d9, signoff of this commit
     - sign-off, OPEN (slack)
     - +10.3
     - 0.00
     - -0.4 at FF
     - 0
     - 0 (deck)
     - 20,682
     - *Closure run*
   * - closure run: second ECO round
     - 8b217d9, ECO of 081ec83
     - GDS
     - +10.7
     - 0.00
     - +0.1
     - 0
     - 0 (router)
     -
     - *Closure run*
   * - closure run: whole sign-off on the second round's result
     - 8b217d9, signoff of this commit
     - sign-off, PASS
     - +10.7
     - 0.00
     - +0.06 at FF
     - 0
     - 0 (deck)
     - 20,682
     - *Closure run*
   * - release run: global route (one ``make signoff`` from a clean checkout)
     - f646920
     - global route
     - +1.5
     - 0.00
     - 0 violations
     - 0
     -
     -
     - *Release run*
   * - release run: routing and final (flow report, one SPEF)
     - f646920
     - GDS
     - -13.4
     - -0.34
     - -1.4
     - 0
     - 0 (router)
     -
     - *Release run*
   * - release run: ECO, first round
     - f646920
     - GDS
     - +12.1
     - 0.00
     - -0.1
     - 0
     - 0 (router)
     -
     - *Release run*
   * - release run: ECO, second round
     - f646920
     - GDS
     - +12.5
     - 0.00
     - +0.3
     - 0
     - 0 (router)
     -
     - *Release run*
   * - release run: whole sign-off and own checks
     - f646920
     - sign-off, PASS; check-clock FAIL (skew 82.0 ps at SS)
     - +12.5
     - 0.00
     - +0.3 at FF
     - 0
     - 0 (deck)
     - 20,656
     - *Release run*
   * - third ECO round with the clock step, on the release run's result (side build)
     - layout of f646920, ECO of 9988126
     - sign-off, PASS; every own check PASS (skew 77.1 ps at SS)
     - +12.5
     - 0.00
     - +0.3 at FF
     - 0
     - 0 (deck)
     - 20,656
     - *Release run*
   * - release 1.0: flow and both ECO rounds, with the clock step
     - b097902
     - GDS
     - +12.5
     - 0.00
     - +0.3
     - 0
     - 0 (router)
     -
     - *Release 1.0*
   * - release 1.0: whole sign-off, own checks and ``signoff run --release``
     - b097902
     - sign-off, PASS; every own check PASS (skew 77.1 ps at SS); ``--release`` PASS
     - +12.5
     - 0.00
     - +0.3 at FF
     - 0
     - 0 (deck)
     - 20,656
     - *Release 1.0*
   * - rerun of release 1.0's flow from an empty build, for its power (``base``, no ECO)
     - fc7cbca
     - final report; ``signoff run --only power`` 96.452 mW
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
     - *Power recovery for release 1.1*
   * - development run of release 1.1: SRAM clock gates, regional clock gates with a tree
       under each
     - f0a1f1b (RTL), a5b5bf1 (flow)
     - detailed route, stopped in its second iteration
     - +0.1 at global route
     - 0.00
     - 
     - 0
     - 
     - 
     - *Power recovery for release 1.1*
   * - first release run of release 1.1 (``base`` routed; stopped in the first ECO round when
       the session landed)
     - 9d2af57
     - final report; check-clock FAIL (skew 83.9 ps at SS); signoff run of some checks
       on ``base``
     - +14.8
     - 0.00
     - -3.8 at FF
     - 0
     - 0 (router)
     - 20,152
     - *Release run of 9d2af57*
   * - tree stage ``cts2`` on the placement of the release run of 9d2af57 (4 threads; global
       route on 6)
     - 90625d5 (working copy)
     - global route; tree-stage skew 58.1 ps at SS
     - +0.70
     - 0.00
     - 
     - 0
     - 
     - 
     - *Clock tree: routed arrivals against the tree stage*
   * - release run of release 1.1 (``make signoff`` from a clean checkout; variant ``eco``)
     - 90625d5
     - SIGNOFF PASS, every own check passed; power 71.36 mW
     - +12.4
     - 0.00
     - +1.6 at FF
     - 0
     - 0 (router), 0 (sign-off)
     - 19,944
     - *Release run of 90625d5*
   * - base rebuilt from a clean checkout, its ECO rounds with the route in a process of its
       own (variant ``eco``)
     - 09b1594 (base), adb8a0a (ECO rounds)
     - SIGNOFF PASS (``signoff/dmr.toml``); power 71.36 mW
     - +12.0
     - 0.00
     - +1.6 at FF
     - 0
     - 0 (router), 0 (sign-off)
     - 19,944
     - *Release 1.2 on the development build*
   * - release 1.2's functional ECO on that base (variant ``rate_eco``)
     - the commit of that record
     - ECO route stopped after pass 6 with one checker marker
     - +11.0 (estimates)
     - 
     - +1.6 at FF (estimates)
     - 
     - 1 (checker)
     - 
     - *Release 1.2 on the development build*
   * - release 1.2's functional ECO on that base, second build (variant ``rate_eco``)
     - 6bd2f3f (route from its edit)
     - routed in two passes, 28 min; sign-off's timing, logic and layout checks passed on it
     - +10.9
     - 0.00
     - +1.5 at FF
     - 
     - 0 (router), 2 checker markers left to sign-off
     - 20,018
     - *Release 1.2 on the development build*
   * - release run of release 1.2 (``make signoff`` from a clean checkout; variants ``eco``
       and ``rate_eco``)
     - 6bd2f3f
     - SIGNOFF PASS on ``dmr`` and ``dmr_rate``; ``make signoff`` exit 1 (check-fourstate
       called with the wrong bench); power 71.51 mW
     - +10.9
     - 0.00
     - +1.5 at FF
     - 0
     - 0 (router), 0 (sign-off)
     - 20,018
     - *Release run of 6bd2f3f*
   * - release run of release 1.2, second (``make signoff`` from a clean checkout; variants
       ``eco`` and ``rate_eco``)
     - 836178b
     - SIGNOFF PASS on ``dmr`` and ``dmr_rate``, every own check passed, 5 h 51 min; the
       databases of the release run of 6bd2f3f, checksum for checksum; power 71.51 mW
     - +10.9
     - 0.00
     - +1.5 at FF
     - 0
     - 0 (router), 0 (sign-off)
     - 20,018
     - *Release run of 836178b*
   * - release run of release 1.3 (flow and ECO stage from d38c8dd, then ``make
       signoff-checks`` of b9fb8ca on the same build; variant ``eco``)
     - b9fb8ca
     - SIGNOFF PASS on ``dmr`` (28 checks; ``--release`` 29), every own check passed, 3 h 56 min;
       power 71.33 mW
     - +9.3
     - 0.00
     - +0.7 at FF
     - 0
     - 0 (router), 0 (sign-off)
     - 19,952
     - *Release run of b9fb8ca*
