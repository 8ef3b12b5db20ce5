Runs
====

One row for each flow run that decided something, newest last. Slack is at
the slow corner with 5% OCV and the clock uncertainty, ideal clocks before
the clock tree. Area is standard-cell area after the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - 8c17038
     - tile, HTAPS 6
     - placed
     - +0.15 / 0
     - +0.16
     - not routed
     - not run
     - 428,850
     - first tile placement
   * - P2
     - 604cab5
     - top, stand-in tile
     - placed
     - -0.22 / -1.40
     - -0.40
     - not routed
     - not run
     - 280,054 (synthesis)
     - Top placement
   * - P3
     - 34b1316 (flow in progress)
     - top, HTAPS 6 tile views
     - detailed placement failed
     - not reached
     - not reached
     - not routed
     - not run
     -
     - Top placement
   * - P4
     - 34b1316 (flow in progress)
     - top, HTAPS 6 tile views
     - placed, 30% overflow stop
     - -2.31 / -30.5
     - -0.44
     - not routed
     - not run
     -
     - Top placement
   * - P5
     - 34b1316
     - top, HTAPS 6 tile views
     - placed
     - +0.003 / 0
     - -0.42
     - not routed
     - not run
     - 344,159
     - Top placement
   * - P6
     - b17368d
     - tile, HTAPS 4
     - placed
     - +0.07 / 0
     - +0.16
     - not routed
     - not run
     - 454,587
     - Cell count and HTAPS
   * - P7
     - 34b1316
     - top, HTAPS 4 tile views
     - placed
     - +0.053 / 0
     - -0.43
     - not routed
     - not run
     - 344,350
     - Top placement
   * - P8
     - ed76ea9
     - tile, HTAPS 4, density 0.62
     - placed
     - +0.12 / 0
     - +0.15
     - not routed
     - not run
     - 454,957
     - Tile detailed routing
   * - C1
     - ed76ea9
     - tile, HTAPS 4
     - scan stitched, clock tree, repaired
     - +0.046 / 0 (slow)
     - +0.163 slow, +0.059 fast
     - not routed
     - not run
     -
     - Tile detailed routing
   * - S1
     - 68fff04
     - tile, HTAPS 4
     - routed, GDS, whole sign-off
     - -0.240 / -1.02 (slow, max RC)
     - +0.008 (fast)
     - 0
     - 0
     - 511,516
     - First whole sign-off of the tile
   * - S2
     - (landing commit)
     - tile, HTAPS 4
     - routed, ECO, GDS, whole sign-off
     - +0.132 / 0 (slow, max RC)
     - +0.063 (fast)
     - 0
     - 0
     - 511,757
     - First whole sign-off of the tile
   * - S3
     - de02096
     - tile, HTAPS 4, rebuilt by make at 4 threads
     - routed, ECO, GDS, whole sign-off
     - +0.132 / 0 (slow, max RC)
     - +0.063 (fast)
     - 0
     - 0
     - 511,757
     - Coverage of both benches (the bench gained a test-mode release)
   * - T3
     - b8403ee
     - top, final tile views, 14-row strip
     - clock tree, global route repaired
     - +0.087 after the tree; -2.53 / -20.1 at global route
     - +0.036 slow, +0.042 fast after the tree; -3.96 at global route
     - 1,073
     - not run
     -
     - Top routing

Testbench runs that decided something are recorded as Column FIFO depth,
Line spacing in the workload, and Coverage of both benches.
