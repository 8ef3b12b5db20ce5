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
   * - T4
     - da6270b
     - top, 14-row strip, tie cells where placement left them
     - detailed routing, stopped by hand in its third pass
     - -2.58 / -19.4 at global route after repair
     - -3.96 at global route
     - 1,073
     - 888 router violations when stopped
     -
     - Top routing (Tie cells)
   * - T5
     - 8d3bd4d
     - top, tie cells beside their loads
     - routed; ECO stopped (RSZ-0074)
     - -0.09 / -0.11 at global route after repair; -1.00 / -4.93 routed and extracted
     - -0.17 at global route; -0.27 routed and extracted
     - 0
     - 0 router violations
     -
     - Top routing (Tie cells, Parasitics of the ECO)
   * - T6
     - 858d922 (layout); e0335aa (stream check and netlist names)
     - top, fitted layer capacitance
     - routed, ECO first round, fill, GDS
     - -0.72 / -3.36 at global route after repair; -0.463 routed; -0.368 / -1.435 after the ECO
     - -0.98 routed; -0.145 slow, -0.140 fast after the ECO
     - 0
     - 0 router violations
     - 442,950 (sign-off figure)
     - Top routing (Layer capacitance)
   * - S4
     - e0335aa
     - top, layout of T6
     - whole sign-off
     - -0.368 / -1.435 (slow, max RC)
     - -0.161 (fast)
     - 0
     - 0 (kit's decks)
     - 442,950
     - Release notes; misses in signoff/pending
   * - P9
     - 457e9da
     - top, interpolator pipeline
     - placed
     - +0.097 / 0 (-0.010 / -0.010 at f56c53b)
     - not run
     - not routed
     - not run
     - 361,419
     - Interpolator pipeline
   * - S5
     - ab57716
     - tile, last-pixel hold
     - whole sign-off, SIGNOFF PASS
     - +0.184 / 0 (slow, max RC)
     - +0.033 (fast)
     - 0
     - 0 (kit's decks)
     - 512,940
     - Line spacing in the workload
   * - T7
     - dde5bc1
     - top, interpolator pipeline, port-register branches, shared ties
     - routed, three ECO rounds, GDS
     - -0.017 / -0.017
     - +0.008 (fast)
     - 0
     - 0
     - 20,699 cells
     - Port-register branches of the top's clock tree
   * - S6
     - ab57716
     - top, layout of T7
     - whole sign-off
     - -0.0166 (one endpoint)
     - +0.008 (fast)
     - 0
     - 0 (kit's decks)
     - 20,699 cells
     - Port-register branches of the top's clock tree
   * - T8
     - e235cc3
     - top, fourth ECO round
     - routed, GDS
     - +0.006 / 0
     - +0.009 (fast)
     - 0
     - 0
     - 
     - Port-register branches of the top's clock tree
   * - S7
     - e235cc3
     - top, layout of T8
     - sign-off, setup and hold met, clock items failed; drc, lvs, power, ir stopped
     - met
     - met
     - 0
     - not run
     - 
     - Port-register branches of the top's clock tree
   * - T9
     - 5c5962f
     - top, clock round and sizing round
     - routed, GDS
     - +0.025 / 0
     - +0.008 (fast)
     - 0
     - 0
     - 20,719 cells
     - Port-register branches of the top's clock tree
   * - S8
     - 5c5962f
     - top, layout of T9
     - stopped after equivalence failed on two registers
     - not judged
     - not judged
     - 0
     - not run
     - 
     - Port-register branches of the top's clock tree
   * - T10
     - 54d003c
     - top, clock round with gates moved
     - routed, GDS
     - +0.060 / 0
     - +0.008 (fast)
     - 0
     - 0
     - 20,728 cells
     - Port-register branches of the top's clock tree
   * - S9
     - 54d003c
     - top, layout of T10
     - whole sign-off
     - +0.060 / 0 (slow, max RC)
     - +0.008 (fast)
     - 0
     - 0 (kit's decks)
     - 20,728 cells
     - Port-register branches of the top's clock tree
   * - S10
     - 0b671dc
     - top, layout of T10, pending list brought up to date
     - whole sign-off, SIGNOFF OPEN (29 passed, clocks open)
     - +0.060 / 0 (slow, max RC)
     - +0.008 (fast)
     - 0
     - 0 (kit's decks)
     - 20,728 cells
     - Port-register branches of the top's clock tree
   * - T11
     - 58f08a6 to the route stage, 170e49b for the ECO rounds
     - top, root gates, tree below them, tile of S5
     - routed, ECO rounds (the first routed afresh), clock and electrical rounds, GDS
     - -0.327 / -0.83 at the tree stage; -0.762 / -3.68 routed; +0.019 / 0 final
     - +0.051 tree stage; -0.399 slow, -0.197 fast routed; +0.068 slow, +0.002 fast final
     - 0
     - 0
     - 21,645 cells
     - Port-register branches of the top's clock tree (sections Tree below the root gates, ECO rounds routed afresh, Sign-off of T11)
   * - C1
     - a48a411
     - both, make signoff from a clean checkout
     - tile signed off (SIGNOFF PASS); stopped at the top's synthesis stamp
     - tile +0.157 / 0
     - tile +0.032 (fast)
     - 0
     - 0 (kit's decks)
     - tile 0.734 mm2 die
     - Release notes
   * - C2
     - 58f08a6
     - both, make signoff from a clean checkout, 4 threads
     - tile signed off in 40 minutes (SIGNOFF PASS, 29 passed, lock compared); top stopped by hand in detailed route
     - tile +0.157 / 0; top -1.663 / -6.43 at global route
     - tile +0.032 (fast); top -0.552 at global route
     - 0
     - tile 0 (kit's decks)
     - 
     - Release notes
   * - S11
     - 634fa79
     - top, layout of T11 after the first clock round
     - whole sign-off, SIGNOFF FAIL (electrical, slack, clocks, gatesim)
     - -0.053 / -0.053 (slow, max RC)
     - +0.002 (fast)
     - 0
     - 0 (kit's decks)
     - 21,867 cells
     - Port-register branches of the top's clock tree (section Sign-off of T11)
   * - S12
     - bd5072a with the testbench of a2a389f
     - top, layout of T11 after the second clock round
     - whole sign-off, SIGNOFF FAIL (electrical, clocks); mutants open
     - +0.019 / 0 (slow, max RC)
     - +0.002 (fast)
     - 0
     - 0 (kit's decks)
     - 21,643 cells
     - Port-register branches of the top's clock tree (section Sign-off of T11)
   * - S13
     - 170e49b
     - top, layout of T11 after the electrical round
     - whole sign-off; only the skew of one port register fails, mutants open
     - +0.019 / 0 (slow, max RC)
     - +0.002 (fast)
     - 0
     - 0 (kit's decks)
     - 21,645 cells
     - Port-register branches of the top's clock tree (section Sign-off of T11)
   * - C3
     - ddc3cf3, moved to bd5072a before the top's ECO rounds
     - both, make signoff from a clean checkout, 4 threads, 4 h 25 min
     - tile signed off (SIGNOFF PASS, 29 passed, lock compared); top to GDS and sign-off, SIGNOFF FAIL (gatesim with the earlier testbench, slack, clocks, electrical, record); make stopped there, so the own checks and hand-off did not run
     - tile +0.157 / 0; top -0.017 / -0.017
     - tile +0.032 (fast); top -0.001 (slow)
     - 0
     - 0 (kit's decks)
     - 
     - Release notes
   * - T12a
     - 0458b7d's scripts, with the routing stage before the hold repair at global route
     - top, term registers, tile of S5, 4 threads, a preview
     - tree, global route, routed, ECO rounds, GDS, sign-off S14
     - -0.266 / -0.69 at the tree stage; +0.019 / 0 at global route; -0.332 / -1.75 routed; +0.016 / 0 final (S14)
     - +0.086 tree stage; -0.141 global route; -0.240 slow, -0.064 fast routed; +0.078 slow, +0.0002 fast final
     - 0
     - not judged (S14 had no tile sign-off report in its build)
     - 21,660 cells
     - Port-register branches of the top's clock tree (section Term registers and tile feeds (T12))
   * - S14
     - 0458b7d
     - top, layout of T12a
     - whole sign-off, SIGNOFF FAIL: DRC, LVS, power, IR and levels could not read the tile's sign-off report, which that build lacked; the port-skew row had nothing left to fail (0.461 ns); record against T11's figures
     - +0.016 / 0 (slow, max RC)
     - +0.0002 (fast)
     - 0
     - not run (no tile report)
     - 21,660 cells
     - Port-register branches of the top's clock tree (section Term registers and tile feeds (T12))
   * - T12b
     - 0458b7d
     - both, make signoff from a clean checkout, 8 threads
     - tile signed off (SIGNOFF PASS, 29 passed); top stopped by hand in detailed routing after its tree stage delayed every root gate by 1.1 ns
     - tile +0.157 / 0; top -0.069 tree stage, -2.352 at global route
     - top +0.007 at global route
     - 0
     - tile 0 (kit's decks)
     - 
     - Port-register branches of the top's clock tree (section Term registers and tile feeds (T12))
   * - T12
     - 9543c66 (release 1.0)
     - both, make signoff from a clean checkout, 8 threads, 2 h 40 min
     - both levels to GDS, both sign-off runs (S15, S16), the own checks and the hand-off views
     - tile +0.184 / 0; top +0.015 / 0 tree stage, +0.032 / 0 global route, -0.406 / -3.52 routed, -0.101 / -0.142 final
     - tile +0.033 (fast); top +0.002 global route, +0.029 slow and +0.019 fast final
     - 0
     - 0 (kit's decks)
     - tile 28,890 cells; top 21,608 placed cells
     - Port-register branches of the top's clock tree (section Term registers and tile feeds (T12)), Release notes (Release 1.0)
   * - S15
     - 9543c66
     - tile, layout of T12
     - whole sign-off, SIGNOFF PASS (29 passed, lock compared); again with --release
     - +0.184 / 0 (slow, max RC)
     - +0.033 (fast)
     - 0
     - 0 (kit's decks)
     - 28,890 cells
     - Release notes (Release 1.0)
   * - S16
     - 9543c66
     - top, layout of T12
     - whole sign-off, SIGNOFF FAIL: setup at the slow corner, the port-skew row with nothing left to fail, the record against T11's figures; mutants open
     - -0.101 / -0.142 (slow, max RC)
     - +0.019 (fast)
     - 0
     - 0 (kit's decks)
     - 21,608 placed cells
     - Port-register branches of the top's clock tree (section Term registers and tile feeds (T12))
   * - S17
     - d8f129e's pending list, on T12's build
     - top, layout of T12, with --record
     - whole sign-off, SIGNOFF OPEN (28 passed; open: mutants, slack); figures recorded in runs/signoff.csv
     - -0.101 / -0.142 (slow, max RC)
     - +0.019 (fast)
     - 0
     - 0 (kit's decks)
     - 21,608 placed cells
     - Release notes (Release 1.0)
   * - S18
     - 9543c66
     - tile, layout of T12, --release
     - SIGNOFF PASS, 29 passed
     - +0.184 / 0
     - +0.033 (fast)
     - 0
     - 0 (kit's decks)
     - 28,890 cells
     - Release notes (Release 1.0)
   * - S19
     - 9543c66
     - top, layout of T12, --release
     - SIGNOFF FAIL: mutants, slack, clocks (the stale port-skew row), record
     - -0.101 / -0.142
     - +0.019 (fast)
     - 0
     - 0 (kit's decks)
     - 21,608 placed cells
     - Release notes (Release 1.0)
   * - T13a
     - 539df45's RTL without its bus register select, 8637e9c's flow
     - top alone on T12's tile views, 4 threads, a trial
     - placement, tree, global route and its repair, stopped in detailed routing
     - +0.072 / 0 tree stage; -0.609 / -6.431 at global route, +0.031 / 0 after its repair
     - +0.030 at global route after its repair
     - 0 at global route
     - not run
     - 300,923 um2 after synthesis
     - Port-register branches of the top's clock tree (section Clock wire estimate (release 1.1))
   * - T13b
     - 539df45 with 8637e9c's flow
     - top alone on T12's tile views, 4 threads, a trial
     - placement, tree, global route and its repair
     - +0.129 / 0 tree stage; -0.542 / -2.706 at global route, -7.628 / -206.956 after its repair (detoured floor and reset nets)
     - +0.030 after the repair at global route
     - overflow after the hold buffers
     - not run
     - 
     - Interpolator pipeline (section Strip-edge stages)
   * - T13c
     - 313c945
     - top alone on T12's tile views, 4 threads, a trial
     - placement, tree, global route and its repair, detailed routing; stopped at the first ECO round
     - +0.047 / 0 at global route, +0.205 / 0 after its repair, +0.199 / 0 routed and extracted
     - +0.001 after the repair at global route; -0.250 slow and -0.139 fast routed
     - 0
     - 0 router violations
     - 
     - Interpolator pipeline (section Strip-edge stages)
   * - T13
     - 819e6c7
     - both, make signoff from a clean checkout, 8 threads
     - tile to GDS and sign-off S20; top stopped by hand in detailed routing once S20 had failed
     - tile +0.198 / 0; top +0.244 / 0 tree stage, +0.054 / 0 after the repair at global route
     - tile +0.034 (fast); top +0.039 after the repair at global route
     - 0
     - tile 0 (kit's decks)
     - 
     - Release 1.1
   * - S20
     - 819e6c7
     - tile, layout of T13
     - whole sign-off, SIGNOFF FAIL: clock slew 157.75 ps against 150 at the typical corner on one pin
     - +0.204 / 0
     - +0.034 (fast)
     - 0
     - 0 (kit's decks)
     - 28,861 cells
     - Release 1.1
   * - T14
     - 65a0131 (release 1.1)
     - both, make -k signoff SIGNOFF_RECORD=--record from a clean checkout, 8 threads, 2 h 44 min (9,865 s)
     - both levels to GDS, both sign-off runs (S21, S22), every own check and the hand-off views
     - tile +0.204 / 0; top +0.244 / 0 tree stage, -0.424 / -1.32 at global route and +0.054 / 0 after its repair, +0.199 / 0 routed, +0.057 / 0 final
     - tile +0.034 (fast); top +0.039 after the repair at global route, +0.051 slow and +0.007 fast final (output ports -0.0035 fast)
     - 0
     - 0 (kit's decks)
     - tile 28,861 cells; top 21,683 placed cells
     - Release 1.1, Release notes (Release 1.1)
   * - T14r
     - 65a0131
     - tile from an empty folder, 8 threads; the top's tree and routing stages again from T14's databases
     - make tile-gds (1,210 s); top tree and routing stages
     - as T14, every file the same
     - as T14
     - 0
     - 
     - 
     - Release 1.1 (section Repeat)
   * - S21
     - 65a0131
     - tile, layout of T14, with --record
     - whole sign-off, SIGNOFF PASS (28 passed; record written)
     - +0.204 / 0 (slow, max RC)
     - +0.034 (fast)
     - 0
     - 0 (kit's decks)
     - 28,861 cells
     - Release 1.1
   * - S22
     - 65a0131
     - top, layout of T14, with --record
     - whole sign-off, SIGNOFF FAIL: one antenna net, output hold at the fast corner; mutants open; record written
     - +0.057 / 0 (slow, max RC)
     - -0.0035 (fast, output ports); +0.007 (fast, registers)
     - 0
     - 0 (kit's decks)
     - 21,683 placed cells
     - Release 1.1
   * - S23
     - 65a0131 with the figures of S21
     - tile, layout of T14, --release
     - SIGNOFF PASS, 29 passed
     - +0.204 / 0
     - +0.034 (fast)
     - 0
     - 0 (kit's decks)
     - 28,861 cells
     - Release notes (Release 1.1)
   * - S24
     - 9411913's pending list, on T14's build
     - top, layout of T14
     - SIGNOFF OPEN, 28 passed; open: mutants, antenna, slack
     - +0.057 / 0
     - -0.0035 (fast, output ports)
     - 0
     - 0 (kit's decks)
     - 21,683 placed cells
     - Release notes (Release 1.1)
   * - S25
     - 9411913, on T14's build
     - top, layout of T14, --release
     - SIGNOFF FAIL: mutants, antenna, slack (the release bars fail every pending item); 28 passed, the record among them
     - +0.057 / 0
     - -0.0035 (fast, output ports)
     - 0
     - 0 (kit's decks)
     - 21,683 placed cells
     - Release notes (Release 1.1)
   * - T15a
     - 24f81bb with the Metal2 obstructions of 5eff11e
     - top alone on T14's tree database and tile views, 8 threads, a trial
     - routing stage, then the first ECO round with the scripts of e8399a9
     - +0.081 / 0 routed and extracted (T14 +0.199); -0.010 / -0.010 after the first ECO round
     - -0.108 slow, -0.095 fast routed; -0.006 slow, -0.045 fast after the first ECO round
     - 0
     - 0 router violations; 0 antenna nets after the repair passes of both stages (T14: 1 and 1)
     - 
     - Release 1.2 (section Antennas at the SRAM pins)
   * - T15b
     - 2ad08f6 (a working copy taken just before the commit)
     - top ECO rounds, fill and final stage from T14's routed database and tile views, 8 threads, a trial
     - to GDS
     - +0.104 / 0 final
     - +0.062 slow, +0.005 fast (registers); output ports +0.136 slow, +0.031 fast
     - 0
     - 
     - 21,774 instances before fill
     - Release 1.2 (section Flow and sign-off)
   * - S26
     - 1c6ac89's configuration, on T15b's build with T14's tile
     - top, signoff run --only timing
     - slack passes at every corner in both modes; the check fails only on T14's two pending output-hold rows, which nothing fails any more
     - +0.104 / 0
     - +0.0054 (fast, registers); output ports +0.031 fast, +0.068 typical, +0.135 slow
     - 
     - 
     - 
     - Release 1.2 (section Flow and sign-off)
   * - T15c
     - 5eff11e
     - diodes at the SRAM pins on T15a's routed database, a trial
     - guard_sram_pins alone: 15 diodes, detailed routing to 0 violations
     - 
     - 
     - 
     - 0 router violations, 0 antenna nets; no SRAM input pin above half of a limit (worst 0.494)
     - 
     - Release 1.2 (section Antennas at the SRAM pins)
   * - T15
     - 1c6ac89
     - both, make -k signoff SIGNOFF_RECORD=--record from a clean checkout, 8 threads, a release run that failed
     - tile to GDS and sign-off S27; top through ECO round 6, stopped by an error of the electrical round (a violating pin looked up by its timer name in the database)
     - tile +0.198 / 0; top +0.089 / 0 after ECO round 6
     - tile +0.033 (fast); top +0.026 slow, +0.012 fast after ECO round 6
     - 0
     - tile 0 router violations
     - tile 28,859 cells before fill
     - Release 1.2 (section Two release runs of 1c6ac89)
   * - S27
     - 1c6ac89
     - tile, layout of T15, with --record (the record stayed in T15's checkout)
     - whole sign-off, SIGNOFF PASS (28 passed)
     - +0.198 / 0 (slow, max RC)
     - +0.033 (fast)
     - 0
     - 0 (kit's decks)
     - 
     - Release 1.2 (section Two release runs of 1c6ac89)
   * - T15r
     - 1c6ac89
     - both from an empty folder, 8 threads (make -k top-gds), beside T15
     - tile to GDS; top through ECO round 6, stopped by the same error
     - tile as T15, every file the same apart from the logs; top +0.118 / 0 after ECO round 4
     - top -0.005 slow, -0.023 fast after ECO rounds 2, 3 and 4 (``operand_weight[4]``, left by hold repair)
     - 0
     - 
     - 
     - Release 1.2 (section Two release runs of 1c6ac89)
   * - T15d
     - acd4e34 and de01e4b
     - one ECO round, then the electrical round, on T15r's databases, trials
     - ECO round on T15r's round 4: one delay cell, hold +0.033 slow and +0.019 fast; electrical round on T15r's round 6: one driver given a buffer
     - +0.118 / 0
     - +0.033 slow, +0.019 fast
     - 
     - 
     - 
     - Release 1.2 (section Two release runs of 1c6ac89)
   * - T15e
     - de01e4b
     - top global placement four times on T15r's power-grid database, trials
     - two runs at 8 threads gave different databases (initial placement residual 0.00446992 and 0.00403448 at its first iteration); two at one thread gave the same database, 50 s each
     - 
     - 
     - 
     - 
     - 
     - Release 1.2 (section Repeat)
   * - T15f
     - de01e4b
     - top ECO rounds, fill and final stage from T15r's routed database and tile views, 8 threads, a trial
     - to GDS; 13 delay cells in ECO round 2 and 3 in round 6, one driver buffered in the electrical round
     - +0.116 / 0 final
     - +0.032 slow, +0.020 fast final
     - 0
     - 0 antenna nets; no SRAM input pin above half of a limit (worst 0.484)
     - 21,819 instances before fill
     - Release 1.2 (section Two release runs of 1c6ac89)
   * - S28
     - de01e4b's configuration, on T15f's build with T15's tile
     - top, signoff run --only timing,antenna
     - 9 passed, among them slack (39 items, every corner and mode) and antenna
     - +0.116 / 0
     - +0.020 (fast, registers); output ports +0.168 fast, +0.277 typical, +0.483 slow
     - 
     - antenna passes
     - 
     - Release 1.2 (section Two release runs of 1c6ac89)
   * - T16
     - 004c6f4 (release 1.2)
     - both, make -k signoff SIGNOFF_RECORD=--record from a clean checkout, 8 threads, 2 h 32 min (9,102 s)
     - both levels to GDS, both sign-off runs (S29, S30), every own check and the hand-off views
     - tile +0.198 / 0; top +0.014 / 0 routed, +0.116 / 0 final
     - tile +0.033 (fast); top +0.032 slow and +0.020 fast final
     - 0
     - 0 (kit's decks); top 0 antenna nets
     - tile 28,859 cells; top 21,806 placed cells
     - Release 1.2, Release notes (Release 1.2)
   * - T16r
     - 004c6f4
     - both from an empty folder, 8 threads (make -k top-gds), beside T16
     - tile to GDS; top stopped after routing
     - tile as T16, every file the same apart from the logs; top the same through the scan stage, the tree stage's database differing in the order of one net's connections, -0.001 / -0.001 routed
     - as T16 for the tile
     - 0
     - 
     - 
     - Release 1.2 (section Repeat)
   * - T16e
     - 474b05e
     - ECO round 2 twice from T16's first-round database, 8 threads each
     - one round each
     - +0.116 / 0
     - +0.032 slow, +0.013 fast
     - 
     - 
     - 21,792 instances
     - Release 1.2 (section Repeat)
   * - S29
     - 004c6f4
     - tile, layout of T16, with --record
     - whole sign-off, SIGNOFF PASS (28 passed; record written)
     - +0.198 / 0 (slow, max RC)
     - +0.033 (fast)
     - 0
     - 0 (kit's decks)
     - 28,859 cells
     - Release 1.2
   * - S30
     - 004c6f4
     - top, layout of T16, with --record
     - whole sign-off, SIGNOFF OPEN (29 passed; open: mutants, the tool item; record written)
     - +0.116 / 0 (slow, max RC)
     - +0.020 (fast, registers); output ports +0.168 fast, +0.277 typical, +0.483 slow
     - 0
     - 0 (kit's decks); 0 antenna nets
     - 21,806 placed cells
     - Release 1.2
   * - S31
     - 004c6f4 with the figures of S29
     - tile, layout of T16, --release
     - SIGNOFF PASS, 29 passed
     - +0.198 / 0
     - +0.033 (fast)
     - 0
     - 0 (kit's decks)
     - 28,859 cells
     - Release notes (Release 1.2)
   * - S32
     - 004c6f4 with the figures of S29 and S30
     - top, layout of T16, --release
     - SIGNOFF FAIL: mutants (the release bars fail every pending item); 30 passed, the record among them
     - +0.116 / 0
     - +0.020 (fast, registers)
     - 0
     - 0 (kit's decks)
     - 21,806 placed cells
     - Release notes (Release 1.2)
   * - T17
     - 79dcaa1
     - both levels, empty folder, 8 threads, make -k signoff with --record (start of release 1.3)
     - signed off as below (S33, S34), own checks and hand-off views passed
     - +0.220 / 0 (top), +0.198 / 0 (tile)
     - +0.021 (top, fast), +0.033 (tile, fast)
     - 0
     - 0 (kit's decks)
     - 21,892 placed cells (top)
     - Release 1.3
   * - T17r
     - 79dcaa1
     - both levels, empty folder, 8 threads, build targets and hand-off views, beside T17
     - every file of both levels the same as T17's, the logs aside
     - as T17
     - as T17
     - 0
     - not run
     - as T17
     - Release 1.3
   * - E1
     - dc8c039 (stage in progress)
     - top ECO on the layout of T16, trial
     - routed; repair_antennas stopped (signal 11); -1.634 / -6.89 after routing
     - -1.634 / -6.89
     - -0.159 (fast)
     - 0
     - not run
     - 381 cells added, 188 removed
     - Release 1.3, Trials
   * - E2
     - af73904 (stage in progress)
     - top ECO on the layout of T16, trial, with sign-off of timing, layout and equivalence
     - final; four loops, 49 registers not equivalent, two nets over 300 fF
     - +0.063 / 0
     - +0.016 (fast)
     - 0
     - not run
     - 463 cells added, 180 removed, 0 moved
     - Release 1.3, Trials
   * - E3
     - 54a7fd0
     - top ECO on the layout of T17r
     - final; setup missed after two rounds
     - -0.401 / -1.16
     - +0.019 (fast)
     - 0
     - not run
     - 459 cells added at the edit
     - Release 1.3, Trials
   * - E4
     - 029ffc3 (scripts of the stage as in ffc7c63 and 3a151b4)
     - top ECO on the layout of T17, 8 threads (release 1.3)
     - final, GDS and picture; four timing rounds
     - +0.033 / 0
     - +0.015 (fast)
     - 0
     - 0 (S37, kit's decks); 0 antenna nets
     - 484 cells added, 191 removed, 0 moved or resized
     - Release 1.3
   * - E4r
     - as E4
     - top ECO on the layout of T17r, 8 threads, beside E4
     - every file the same as E4's, the logs aside
     - as E4
     - as E4
     - 0
     - not run
     - as E4
     - Release 1.3, Repeat
   * - S33
     - 79dcaa1
     - tile, layout of T17, with --record
     - SIGNOFF PASS, 28 passed
     - +0.198 / 0
     - +0.033 (fast)
     - 0
     - 0 (kit's decks)
     - 28,859 cells
     - Release 1.3
   * - S34
     - 79dcaa1
     - top, layout of T17, with --record
     - SIGNOFF OPEN, 29 passed; open: mutants (tool item)
     - +0.220 / 0
     - +0.021 (fast)
     - 0
     - 0 (kit's decks); 0 antenna nets
     - 21,892 placed cells
     - Release 1.3
   * - S35
     - 79dcaa1 with the figures of S33
     - tile, layout of T17, --release
     - SIGNOFF PASS, 29 passed
     - +0.198 / 0
     - +0.033 (fast)
     - 0
     - 0 (kit's decks)
     - 28,859 cells
     - Release 1.3
   * - S36
     - 79dcaa1 with the figures of S33 and S34
     - top, layout of T17, --release
     - SIGNOFF FAIL: mutants (the release bars fail every pending item); 30 passed
     - +0.220 / 0
     - +0.021 (fast)
     - 0
     - 0 (kit's decks)
     - 21,892 placed cells
     - Release 1.3
   * - S37
     - 029ffc3 (configuration as in adeb06c)
     - top ECO (rsmp_top_eco), layout of E4, with --record
     - SIGNOFF OPEN, 30 passed; open: mutants (tool item); goals 6 of 6
     - +0.034 / 0
     - +0.015 (fast)
     - 0
     - 0 (kit's decks); 0 antenna nets
     - 22,198 placed cells; 484 added, 182 removed, 0 resized or moved, 1,003 nets rerouted
     - Release 1.3
   * - S38
     - as S37, with the figures of S37
     - top ECO, layout of E4, --release
     - SIGNOFF FAIL: mutants (the release bars fail every pending item); 31 passed
     - +0.034 / 0
     - +0.015 (fast)
     - 0
     - 0 (kit's decks)
     - 22,198 placed cells
     - Release 1.3
   * - P10
     - 8227983 (stage scripts as in 78c10cb)
     - tile, one spare island, 4 threads
     - final, views
     - -0.02 / -0.02 at placement
     - +0.16 at placement
     - 0
     - 0 (router)
     - 457,124 um2 with the island, 456,750 without, before repair
     - Release 1.4, trials
   * - P11
     - as P10, spare step before its supply and tie-name fixes
     - tile without islands and top with one island and without, 4 threads, the top on release 1.2's tile views
     - placed
     - tile -0.02 / -0.02 without; top -0.263 / -0.318 with one island and without
     - tile +0.16; top -0.380 (ideal clocks)
     - not routed
     - not run
     - top 367,799 um2 with one island, 367,425 without
     - Release 1.4, trials
   * - P13
     - as P10
     - top, 37 islands, 4 threads, release 1.2's tile views
     - clock tree
     - not extracted
     - not extracted
     - not routed
     - not run
     - 851 spare cells; port register branches within 0.151 ns of the mean
     - Release 1.4, trials
   * - S39
     - as P10
     - tile, P10's layout, --only logic,timing
     - SIGNOFF PARTIAL, 13 passed, nothing flagged on the island
     - +0.166 / 0
     - +0.033
     - not judged
     - not run
     - one island of 23 cells
     - Release 1.4, trials
   * - S40
     - as P10
     - top, P13's tree-stage database with nets renamed as the final stage does, --only equiv, rtl, structure, crossings and three timing checks
     - equiv, rtl, structure and crossings passed; the timing checks could not run on an unrouted database
     - not run
     - not run
     - not routed
     - not run
     - 37 islands
     - Release 1.4, trials
   * - T18, T18r
     - 78c10cb
     - both levels, release run and its repeat, 8 threads each
     - stopped at the top's tree stage after S41
     - tile +0.089 / 0
     - tile +0.032 (fast)
     - 0
     - tile 0 (kit's decks)
     - tile 29,817 placed cells, 540,582 um2
     - Release 1.4
   * - S41
     - 78c10cb
     - tile, layout of T18, with --record
     - SIGNOFF FAIL, 27 passed; failed: clocks (179.86 ps of slew at the typical corner on one register clock pin, against 150)
     - +0.089 / 0
     - +0.032 (fast)
     - 0
     - 0 (kit's decks)
     - 29,817 placed cells; 413 delay buffers from the tree's latency balance
     - Release 1.4
   * - T19, T19r
     - 20f78c2
     - both levels, release run (make -k signoff SIGNOFF_RECORD=--record) and its repeat to the hand-off views, 8 threads each, side by side from empty folders
     - GDS, sign-off, own checks and hand-off views; the same files at every stage of both levels in both builds
     - tile +0.118 / 0; top +0.078 / 0
     - tile +0.047 (fast); top +0.022 (fast), output +0.020 (fast)
     - 0
     - 0 (kit's decks)
     - tile 29,450 placed cells, 524,804 um2; top 22,969, 483,229 um2; 22 and 37 spare islands
     - Release 1.4
   * - S42
     - 20f78c2
     - tile, layout of T19, with --record
     - SIGNOFF PASS, 28 passed
     - +0.118 / 0
     - +0.047 (fast)
     - 0
     - 0 (kit's decks)
     - 29,450 placed cells
     - Release 1.4
   * - S43
     - 20f78c2
     - top, layout of T19, with --record
     - SIGNOFF FAIL, 28 passed; failed: parasitics (spare_01_low1 has a partial network at every corner); open: mutants (tool item, 23 of 30)
     - +0.078 / 0
     - +0.022 (fast); output +0.020 (fast)
     - 0
     - 0 (kit's decks); 0 antenna nets
     - 22,969 placed cells
     - Release 1.4
   * - S44
     - 20f78c2
     - tile, layout of T19, --release
     - SIGNOFF PASS, 29 passed
     - +0.118 / 0
     - +0.047 (fast)
     - 0
     - 0 (kit's decks)
     - 29,450 placed cells
     - Release 1.4
   * - S45
     - 20f78c2
     - top, layout of T19, --release
     - SIGNOFF FAIL, 29 passed; failed: mutants (the release bars fail every pending item), parasitics
     - +0.078 / 0
     - +0.022 (fast)
     - 0
     - 0 (kit's decks)
     - 22,969 placed cells
     - Release 1.4
   * - P14
     - 07ec01a without its spare gate pass (tree stage)
     - top, T19's scan database with the north row blocked, 4 threads
     - clock tree
     - +1.95 at the tree stage (placement parasitics)
     - not judged
     - not routed
     - not run
     - no cell north of the SRAMs; legalization after the tree up to 82.6 um (T19 388.7 um); port registers -0.485 to 0 ns of the mean
     - Release 1.5
   * - P15
     - 07ec01a
     - top, as P14, 2 threads
     - clock tree
     - +1.96 at the tree stage
     - not judged
     - not routed
     - not run
     - 22 of 37 spare gates hung again; spare flops within 0.470 ns (slow) of their neighbours, against 0.988 ns in P14
     - Release 1.5
   * - P16
     - 8d1310e
     - top, as P14, tree stage at 2 threads, then routing to the final database at 8 threads
     - final database (flow's own extraction; no sign-off run)
     - +0.176 / 0
     - +0.028 (slow), +0.020 (fast)
     - 0
     - 0 (router)
     - port registers -0.209 to +0.042 ns of the mean at the tree stage; 20 of 37 spare gates hung again, spare flops within 0.470 ns (slow) and 0.189 ns (fast) at the tree stage; final: reach 223.74 um, no cell north of the SRAMs, no split net
     - Release 1.5
   * - P17
     - cb1176e
     - both levels, fill stage on T19's eco databases, 4 threads
     - filled
     - not judged
     - not judged
     - 0
     - 0 (router)
     - top: spare_01_tielow1 mirrored, spare_01_low1 routed again and whole; tile: no split net, fill database T19's byte for byte
     - Release 1.5
   * - P18
     - b074c20
     - top, metal-only trial on a copy of T19's routed top, 4 threads
     - routed, extracted
     - not run
     - not run
     - 0
     - 0 (router); clip DRC unchanged
     - 5 nets touched; incremental route moved 5 other nets, held-wires route none
     - Release 1.5
   * - T20, T20r
     - 121e24e
     - both levels, release run with --record and its repeat to the hand-off views, 8 threads each, empty folders
     - final, GDS, views; every file of both levels the same in the two builds, the logs aside
     - top +0.068 / 0; tile +0.118 / 0
     - top +0.020 (fast, registers), output +0.059 (fast); tile +0.047 (fast)
     - 0
     - 0 (kit's decks)
     - top 22,861 placed cells, 480,063 um2; tile as T19
     - Release 1.5
   * - S46
     - 121e24e
     - tile, layout of T20, with --record
     - SIGNOFF PASS, 28 passed, figures recorded
     - +0.118 / 0
     - +0.047 (fast)
     - 0
     - 0 (kit's decks)
     - 29,450 placed cells
     - Release 1.5
   * - S47
     - 121e24e
     - top, layout of T20, with --record
     - SIGNOFF OPEN, 29 passed; open: mutants (tool item)
     - +0.068 / 0
     - +0.020 (fast); output +0.059 (fast)
     - 0
     - 0 (kit's decks); 0 antenna nets
     - 22,861 placed cells; port-register spread 0.377 ns
     - Release 1.5
   * - S48
     - 121e24e
     - tile, layout of T20, --release
     - SIGNOFF PASS, 29 passed
     - +0.118 / 0
     - +0.047 (fast)
     - 0
     - 0 (kit's decks)
     - 29,450 placed cells
     - Release 1.5
   * - S49
     - 121e24e
     - top, layout of T20, --release
     - SIGNOFF FAIL, 30 passed; failed: mutants (the release bars fail every pending item), nothing else
     - +0.068 / 0
     - +0.020 (fast)
     - 0
     - 0 (kit's decks)
     - 22,861 placed cells
     - Release 1.5
   * - E5
     - before 08b876f (scratch)
     - top, metal-only ECO of the access error on T20's final top, 4 threads
     - routed touched nets, not spliced
     - not run
     - not run
     - 0
     - 7 (router): 6 at spare outputs under held wires, 1 at a scan enable via
     - 9 spare cells, 22 nets touched
     - Release 1.6
   * - E6
     - before 08b876f (scratch)
     - top, E5 with spare cells whose outputs no held wire covers, 4 threads
     - routed, spliced
     - not run
     - not run
     - 0
     - 1 (router, a held wire extended twice); 0 M2.b on a clip of the stream (kit's decks)
     - 9 spare cells, 24 nets touched
     - Release 1.6
   * - E7
     - 3f1aa9c (scratch)
     - top, E6 with held wires written as paths, 8 threads, through final database and stream
     - final, GDS
     - +0.068 / 0 (flat)
     - +0.020 (flat)
     - 0
     - 0 (router); 0 antenna nets; no split net
     - 24 nets rerouted, 0 cells moved; 7 of 38 stream layers changed (Metal1 to Metal4, Via1 to Via3); 42.5 s of detailed routing
     - Release 1.6
   * - S50
     - 3f1aa9c (scratch)
     - top ECO, layout of E7, groups frozen, timing, layout, decks, crossings, structure, with release 1.5's design description
     - SIGNOFF PARTIAL, 20 passed, none failed
     - +0.068 / 0
     - +0.018 (typical), as T20
     - 0
     - 0 (kit's decks); LVS pass
     - frozen 13 of 13 with Metal5 and above held; 24 nets rerouted
     - Release 1.6
   * - S51
     - 3f1aa9c (scratch)
     - top ECO, layout of E7 against the changed RTL's synthesis (draft patch), equivalence alone
     - SIGNOFF PARTIAL, equiv PASS
     - not judged
     - not judged
     - not judged
     - not judged
     - 3666 of 3666 registers' next states proved equal, 87 outputs
     - Release 1.6
   * - T22
     - fe1b680 (top), 644723b (tile)
     - both levels, the mended pixel lanes, 8 threads, one folder
     - final, GDS
     - top +0.041 / 0; tile +0.118 / 0
     - top +0.025 (fast); tile +0.047 (fast)
     - 0
     - 0 (router)
     - top 23,249 placed cells, 489,545 um2; tile 29,450
     - Release 1.7
   * - S52
     - 6858251
     - tile, layout of T22, with --record
     - SIGNOFF PASS, 27 passed
     - +0.118 / 0
     - +0.047 (fast)
     - 0
     - 0 (kit's decks)
     - 29,450 placed cells
     - Release 1.7
   * - S53
     - 6858251
     - top, layout of T22, with --record
     - SIGNOFF OPEN on mutants alone, 28 passed
     - +0.041 / 0
     - +0.025 (fast)
     - 0
     - 0 (kit's decks)
     - 23,249 placed cells
     - Release 1.7
   * - T23
     - 8ad00e2
     - both levels from an empty folder, fresh clone, 8 threads
     - final, GDS; every stage file equal to T22's
     - top +0.041 / 0; tile +0.118 / 0
     - top +0.025 (fast); tile +0.047 (fast)
     - 0
     - 0 (router)
     - top 23,249 placed cells; tile 29,450
     - Release 1.7
   * - S54
     - 8ad00e2
     - tile, layout of T23, with --record
     - SIGNOFF PASS, 27 passed
     - +0.118 / 0
     - +0.047 (fast)
     - 0
     - 0 (kit's decks)
     - 29,450 placed cells
     - Release 1.7
   * - S55
     - 8ad00e2
     - top, layout of T23, with --record
     - SIGNOFF OPEN on mutants alone, 28 passed
     - +0.041 / 0
     - +0.025 (fast)
     - 0
     - 0 (kit's decks)
     - 23,249 placed cells
     - Release 1.7
   * - S56
     - 0856db8
     - tile, layout of T23, --release
     - SIGNOFF PASS, 29 passed
     - +0.118 / 0
     - +0.047 (fast)
     - 0
     - 0 (kit's decks)
     - 29,450 placed cells
     - Release 1.7
   * - S57
     - 0856db8
     - top, layout of T23, --release
     - SIGNOFF FAIL, 30 passed; failed: mutants (the release bars fail every pending item), nothing else
     - +0.041 / 0
     - +0.025 (fast)
     - 0
     - 0 (kit's decks)
     - 23,249 placed cells
     - Release 1.7
   * - T24
     - 7c0ad5d (tile), 6be8eeb (top)
     - both levels with antenna diodes fixed beside every input pin, one folder, 8 threads
     - final, GDS; the top a trial (supply pins of 134 input buffers open, 2,016 SRAM pins without their diodes)
     - top -0.016 / -0.016; tile +0.040 / 0
     - top +0.016 (fast); tile +0.035 (fast)
     - 0
     - 0 (router)
     - top 27,399 instances before fill; tile 29,663 placed cells
     - Antenna diodes at the inputs
   * - S58
     - 6be8eeb
     - tile, layout of T24, with --record
     - SIGNOFF PASS, 28 passed
     - +0.040 / 0
     - +0.035 (fast)
     - 0
     - 0 (kit's decks)
     - 29,663 placed cells
     - Antenna diodes at the inputs
   * - T25
     - ce0bf1b
     - top with T24's tile views, own folder, 8 threads
     - clock tree, stopped there
     - +0.105 / 0 (after the clock tree)
     - +0.035 (fast)
     - not routed
     - not routed
     - 25,329 instances
     - Antenna diodes at the inputs
   * - T26
     - b3f99b0 (3ca3239 for the first build's stages before routing)
     - both levels, two builds at 8 threads: the working folder, and an empty folder in a fresh clone
     - routing stage, stopped on the diode of ``split_245`` (no free span within 100 um)
     - top +0.105 / 0 after the clock tree; tile +0.040 / 0
     - top +0.035 (fast) after the clock tree; tile +0.035 (fast)
     - not routed
     - not routed
     - top 25,672 instances after the clock tree
     - Antenna diodes at the top
   * - T27
     - de62e5a
     - both levels from an empty folder, fresh clone, 8 threads
     - tile final, GDS; top in its second ECO round, not finished
     - top -0.490 / -0.918 after ECO round 1; tile +0.040 / 0
     - top -0.510 (slow) after ECO round 1; tile +0.035 (fast)
     - 0
     - 0 (router) after ECO round 1
     - tile 29,663 placed cells
     - Antenna diodes at the top
   * - S59
     - de62e5a
     - tile, layout of T27, with --record, no lock beside the clone
     - SIGNOFF PASS, 27 passed
     - +0.040 / 0
     - +0.035 (fast)
     - 0
     - 0 (kit's decks)
     - 29,663 placed cells
     - Antenna diodes at the top
   * - S60
     - de62e5a
     - tile, layout of T27, --release
     - SIGNOFF PASS, 29 passed
     - +0.040 / 0
     - +0.035 (fast)
     - 0
     - 0 (kit's decks)
     - 29,663 placed cells
     - Antenna diodes at the top
   * - S61
     - de62e5a
     - top, mutants alone (``--only mutants``), signoff 1.6d, the tool item tried again
     - SIGNOFF PARTIAL, mutants open: 23 of 30, survivors 1, 2, 18, 19, 21, 24 and 28 as in S57
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - Antenna diodes at the top
   * - T28
     - 84cc438, ECO stage and after at 66cfa7c
     - both levels from an empty folder, fresh clone, 8 threads
     - tile and top final, GDS (0 errors); no top sign-off or ``make antennas``, the folder lost with its machine
     - top +0.024 after ECO round 7; tile +0.040 / 0
     - top +0.042 (slow), +0.019 (fast) after ECO round 7; tile +0.035 (fast)
     - not read
     - not read
     - top 27,228 instances after ECO round 6
     - Antenna diodes at the top
   * - S62
     - 84cc438
     - tile, layout of T28, with --record
     - SIGNOFF PASS, 28 passed
     - +0.040 / 0
     - +0.035 (fast)
     - 0
     - 0 (kit's decks)
     - 523,696 cell area
     - Antenna diodes at the top
   * - S63
     - 66cfa7c
     - tile, layout of T28, --release
     - SIGNOFF PASS, 29 passed
     - +0.040 / 0
     - +0.035 (fast)
     - 0
     - 0 (kit's decks)
     - 523,696 cell area
     - Antenna diodes at the top
   * - T29
     - 66cfa7c
     - both levels from an empty folder, fresh clone, 8 threads, a repeat of T28
     - not finished, stopped with its machine
     - not read
     - not read
     - not read
     - not read
     - not read
     - Antenna diodes at the top
   * - T30
     - 2e078d9
     - both levels from an empty folder, fresh clone, 8 threads, release 1.8
     - tile and top final, GDS, ``make antennas``, own checks, hand-off views
     - top +0.024 / 0; tile +0.040 / 0
     - top +0.042 (slow), +0.019 (fast); tile +0.035 (fast)
     - top 7 at the routing stage's global route
     - 0 (router)
     - top 27,215 placed cells, tile 29,663
     - Antenna diodes at the top
   * - S64
     - 2e078d9
     - tile, layout of T30, --release
     - SIGNOFF PASS, 29 passed
     - +0.040 / 0
     - +0.035 (fast)
     - 0
     - 0 (kit's decks)
     - 29,663 placed cells
     - Antenna diodes at the top
   * - S65
     - 2e078d9
     - tile, layout of T30, with --record
     - SIGNOFF PASS, 28 passed
     - +0.040 / 0
     - +0.035 (fast)
     - 0
     - 0 (kit's decks)
     - 29,663 placed cells
     - Antenna diodes at the top
   * - S66
     - 2e078d9
     - top, layout of T30, with --record
     - SIGNOFF OPEN, 29 passed, mutants open (23 of 30, the seven survivors of S57)
     - +0.024 / 0
     - +0.019 (fast)
     - 0
     - 0 (kit's decks)
     - 27,215 placed cells
     - Antenna diodes at the top
   * - S67
     - 5a9c226
     - top, layout of T30, --release
     - SIGNOFF FAIL on mutants alone (23 of 30), 30 passed, record and lock among them
     - +0.024 / 0
     - +0.019 (fast)
     - 0
     - 0 (kit's decks)
     - 27,215 placed cells
     - Antenna diodes at the top
   * - T31
     - f64b700
     - both levels from an empty folder, fresh clone, 8 threads, ``make -k signoff SIGNOFF_RECORD=--record``, a repeat of T30
     - tile and top final, GDS, both sign-offs, own checks, hand-off views, ``make antennas``; make status 0 in 2 h 52 min
     - top +0.024 / 0; tile +0.040 / 0
     - top +0.042 (slow), +0.019 (fast); tile +0.035 (fast)
     - top 7 at the routing stage's global route
     - 0 (router)
     - equal to T30 file for file
     - Antenna diodes at the top
   * - S68
     - f64b700
     - tile, layout of T31, with --record
     - SIGNOFF PASS, 28 passed
     - +0.040 / 0
     - +0.035 (fast)
     - 0
     - 0 (kit's decks)
     - 29,663 placed cells
     - Antenna diodes at the top
   * - S69
     - f64b700
     - top, layout of T31, with --record
     - SIGNOFF OPEN, 29 passed, mutants open (23 of 30)
     - +0.024 / 0
     - +0.019 (fast)
     - 0
     - 0 (kit's decks)
     - 27,215 placed cells
     - Antenna diodes at the top

Testbench runs that decided something are recorded as Column FIFO depth,
Line spacing in the workload, Coverage of both benches, and Root clock
gates in the RTL.
