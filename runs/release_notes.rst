Release notes
=============

A release is one commit of main. Its release run builds both levels from an
empty ``build/`` at 8 threads with ``make -k signoff``, which also runs both
sign-off runs, the project's own checks and the hand-off views. ``signoff run
--release`` then judges the same build under the release bars, which allow
nothing open. Only SIGNOFF PASS is signed off. Release 1.3 is the
exception to the single build (section Release 1.3). The newest release comes
first, and each release from 1.1 on has a record of its own runs (records
Release 1.1 to Release 1.7, and Antenna diodes at the top for 1.8).

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Tile
     - Top
   * - 1.8
     - daf4e4d (layout inputs as at 2e078d9)
     - T30, from an empty folder at 2e078d9
     - SIGNOFF PASS (S65, S64 under ``--release``)
     - SIGNOFF OPEN on the mutant tool item alone (S66), SIGNOFF FAIL on
       that item alone under ``--release`` (S67)
   * - 1.7
     - 6858251 (layout inputs as at fe1b680)
     - T22, T23 from an empty folder at 8ad00e2, equal file for file
     - SIGNOFF PASS (S52, S54, S56 under ``--release``)
     - SIGNOFF OPEN on the mutant tool item alone (S53, S55), SIGNOFF FAIL
       on that item alone under ``--release`` (S57)
   * - 1.6
     - 686c69f to 644723b
     - none, not released
     - release 1.5's tile
     - ECO of release 1.5's top: SIGNOFF PARTIAL in the scratch runs S50
       (20 passed, none failed) and S51 (equivalence alone, passed)
   * - 1.5
     - 121e24e
     - T20, T20r beside it
     - SIGNOFF PASS (S46, S48 under ``--release``)
     - SIGNOFF OPEN on the mutant tool item alone (S47), SIGNOFF FAIL on that
       item alone under ``--release`` (S49)
   * - 1.4
     - 20f78c2
     - T19, T19r beside it
     - SIGNOFF PASS (S42, S44)
     - SIGNOFF FAIL on parasitics of one spare tie net with the mutant tool
       item open (S43), SIGNOFF FAIL on both (S45)
   * - 1.3
     - 029ffc3
     - start T17 and T17r at 79dcaa1, ECO E4 and E4r
     - SIGNOFF PASS (S33, S35)
     - start SIGNOFF OPEN on the mutant tool item (S34, S36 fails on it), ECO
       SIGNOFF OPEN on the same item (S37, S38 fails on it)
   * - 1.2
     - 004c6f4
     - T16
     - SIGNOFF PASS (S29, S31)
     - SIGNOFF OPEN on the mutant tool item (S30, S32 fails on it)
   * - 1.1
     - 65a0131
     - T14
     - SIGNOFF PASS (S21, S23)
     - SIGNOFF FAIL on antenna and slack with mutants open (S22), SIGNOFF
       OPEN with all three pending (S24), SIGNOFF FAIL on them (S25)
   * - 1.0
     - 9543c66
     - T12
     - SIGNOFF PASS (S15, S18)
     - SIGNOFF FAIL on slack, clocks and record with mutants open (S16),
       SIGNOFF OPEN on mutants and slack (S17), SIGNOFF FAIL (S19)

Building a release again takes ``git checkout`` of its commit, an empty
``build/`` and ``make -k signoff``. Release 1.3 needs its ECO targets after
that (section Release 1.3). At commit 644723b the same command builds
release 1.5 and then makes the change of release 1.6 (section Release 1.6).

Release 1.8
-----------

Release 1.8 is commit daf4e4d. It guards every input of the tiles and the SRAMs
with an antenna diode, routes an ECO round's changed nets into the existing
wires, and lays the whole design out again. Its RTL, constraints and benches
are those of release 1.7. Run T30 built both levels with ``make THREADS=8
top-gds`` from a fresh clone of 2e078d9, with ``build/`` linked to an empty
folder, in 78 min. The steps of ``make signoff`` then read that folder one
at a time rather than under one ``make -k signoff``: the tile's sign-off
under ``--release`` (S64) and with ``--record`` (S65), ``make antennas``
beside the top's sign-off with ``--record`` (S66), then ``make -k agreement
checks handoff spares``, and the top's release bars (S67) from a checkout of
5a9c226, which commits S66's figures. The commits from 2e078d9 to daf4e4d change
only the run records, the sign-off record and the documents. T31 built
f64b700 again from an empty folder with ``make -k signoff
SIGNOFF_RECORD=--record`` and gave T30's files byte for byte (S68, S69). The
record is Antenna diodes at the top.

Release 1.6
-----------

Release 1.6 (commits 686c69f to 644723b) was prepared and not released. It
adds the sticky bit ``STATUS[3]`` (``ACCESS_ERROR``) to release 1.5 as a
metal-only ECO on release 1.5's routed top. It had no release run. The
scratch sign-off runs S50 and S51 read its ECO on the layout of run E7. S50
gave SIGNOFF PARTIAL with 20 passed and none failed (frozen, timing, layout,
decks, crossings and structure, with release 1.5's design description), and
S51 proved every register's next state equal to that of the changed RTL's
synthesis (a draft of the patch). Its ECO scripts and patches stay in
``eco/`` and ``flow/eco/``, outside the build and CI, and run at commit
644723b, where ``signoff/pending`` holds its mutant row (23 of 30 caught,
release 1.5's seven survivors, none in the change). Release 1.7 has no ``ACCESS_ERROR``, and its ``STATUS[3]`` reads 0
as in release 1.5. The record is Release 1.6.

In release 1.6 the bit is set in each ``clk`` cycle in which the register
file completes a request that it answers with SLVERR (a read or write of an
unmapped address, or a write to ``COEF[a]`` with a strobe missing from
``cfg_wstrb[1:0]``), and a write of 1 to bit 3 of ``STATUS`` with
``cfg_wstrb[0]`` set clears it. A set wins over a clear in the same cycle,
but the two never meet, because the register file completes one request at
a time and answers every write to ``STATUS`` with OKAY. The bit has no event
count. ``rst_n`` clears it and ``cfg_rst_n`` alone leaves it. A request that
reaches the register file after ``cfg_rst_n`` has cut its transfer and is
answered with SLVERR sets the bit, although the master gets no response.
Every other port, register and address behaves as in release 1.5.

The RTL change is ``eco/access_error.patch`` and the testbench change
``eco/access_error_bench.patch``, which ``make eco-src`` applies to a copy
under ``build/eco/src``. The change has a sign-off configuration of its own
(``rsmp_top_eco``) with the top's limits and a frozen table that keeps
release 1.5's ports, pins, outline, placement, base layers and clock tree.
No cell of the top is added, removed, resized or moved. The bit is the
spare flop ``spare_01_flop1`` behind the spare gate ``spare_01_gate`` on the
``clk`` trunk, and seven spare gates of islands 00 and 01 form its set,
clear, enable and read terms. The ECO lists these nine cells in
``spare_used.txt`` beside the changed top's island list, and the project's
own checks read that list. The flop joins scan chain 0 between
``event_count[6]`` and ``event_count[7]`` (1,797 flops), with the SCE pins
of the flop and its gate on ``scan_en``, and arrives within 0.025 ns of its
eight nearest functional neighbours at the slow corner and 0.013 ns at the
fast corner. ``make eco-handoff`` writes the changed top's views beside
release 1.5's.

Release 1.5
-----------

Release 1.5 is commit 121e24e, the second base with islands of spare cells at
both levels for fixes in the metal layers alone. Its RTL and benches are
those of release 1.4. Run T20 built it with ``make -k signoff
SIGNOFF_RECORD=--record`` from a fresh checkout of that commit, with
``build/`` linked to an empty folder and 8 threads, in 2 h 57 min (10,649 s)
with both sign-off runs, the project's own checks, the hand-off views and the
island lists. T20r built the same commit beside it from another empty folder
to its GDS, hand-off views and island lists (1 h 59 min). The record is
Release 1.5.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off in the run
     - ``signoff run --release``
   * - ``rsmp_tile``
     - S46: SIGNOFF PASS, 28 passed, figures recorded
     - S48: SIGNOFF PASS, 29 passed
   * - ``rsmp_top``
     - S47: SIGNOFF OPEN, 29 passed, open: mutants (the tool item)
     - S49: SIGNOFF FAIL, 30 passed, failed: mutants (the release bars fail
       every pending item)

The project's own checks all pass in T20, the reach of the top's spare
islands and flat timing across both levels among them. Release 1.5 mends the
top's three faults of release 1.4 in the flow.

- Split extraction. OpenROAD orders a net's wire before it extracts it, and
  where a segment from the driver's pin via ends on a junction whose load via
  the router recorded later, the ordering cuts the node in two. In T19 that
  left the tie output of ``spare_01_low1`` on a stub, with no warning and a
  legal wire. The fill stage of both levels now extracts a copy in a session
  of its own, mirrors the driver of each net whose resistors do not join
  every pin in its own sites, routes the net again and counts again
  (``flow/common/whole_nets.tcl``, ``scripts/split_nets.tcl``). On T19 the
  count found ``spare_01_low1`` alone at the top and nothing in the tile. In
  T20 it found nothing at either level, so no driver was mirrored. ``make
  check-split-nets-tile check-split-nets-top`` counts the final databases,
  and the case is kept in ``runs/split_net_case``.
- The row north of the SRAMs. The floorplan blocks it over the whole core,
  from the first row origin at or above the SRAMs' top edge (1780.38 um) to
  the core's top edge, and the floorplan check keeps cells out of it (it
  fails on T19's final top, with 81 cells there). The tree stage moves every
  cell left in a blocked area to the nearest free point before each
  legalization, since the legalizer's window does not reach a site from over
  a channel between SRAM pairs.
- Spare flops in the top's tree. The top's tree stage keeps the spare gates
  open through every pass that reads arrivals, ties them again and only then
  holds the spare cells, and hangs a spare gate again where its flops miss
  the eight nearest functional flops of their branch by more than 0.15 ns.
  ``make spares`` reports each spare flop's arrival with its gate enabled
  (``scripts/spare_arrivals.tcl``).

The port clock passes of the tree stage and the clock round now read a
register's arrival midway between early and late at the slow corner, as
sign-off does, instead of its late arrival. The late arrival carries the 5%
derate, about 0.2 ns at this latency, and hid lane 1's pixel registers
0.36 ns before the mean in T19, which cost the pixel outputs their hold
margin.

In T20 no cell stands in the row north of the SRAMs, and the farthest cell of
the top lies 216.7 um from an island (limit 250 um). The feeders' capture
trees on the final extraction have less skew than T19's at both corners
(slow 0.327 to 0.458 ns against 0.468 to 0.558 ns), and feeder 0's worst
clock pin slew rose from 0.218 to 0.239 ns at slow
(``scripts/capture_trees.tcl``). 20 of the 37 spare gates were hung again,
and 67 of the 74 spare flops arrive within 0.2 ns of their neighbours at the
slow corner (integration manual, section Spare cells), against 43 in T19 read
the same way. Island 28's flops, 430 um from the nearest flops of their
branch, arrive 1.63 ns after them.

The register hold margins are thinner than T19's at the slow and typical
corners. The worst register endpoint at slow and typical is now
``dx_operand[2]`` of the offset interpolator. The flow repairs hold below
0.02 ns at the slow and fast corners only, and the typical corner, which it
does not read, came out at +0.018 ns.

Figures against releases 1.3 and 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 start (T17, S33, S34)
     - Release 1.3 ECO (E4, S37)
     - Release 1.4 (T19, S42, S43)
     - Release 1.5 (T20, S46, S47)
   * - top setup, slow
     - +0.220 ns
     - +0.034 ns
     - +0.078 ns
     - +0.068 ns
   * - top register hold, slow / typical / fast
     - +0.065 / +0.043 / +0.021 ns
     - +0.094 / +0.047 / +0.015 ns
     - +0.029 / +0.023 / +0.022 ns
     - +0.020 / +0.018 / +0.020 ns
   * - top output hold, slow / typical / fast (func)
     - +0.491 / +0.281 / +0.171 ns (``cfg_bvalid``, the pixel outputs
       +0.396 ns at fast)
     - +0.468 / +0.265 / +0.160 ns
     - +0.062 / +0.029 / +0.020 ns (``pix_data[13]``)
     - +0.178 / +0.098 / +0.059 ns (``pix_data[26]``)
   * - port-register spread, slow (limit 0.5 ns, aim 0.4 ns)
     - 0.447 ns
     - 0.431 ns
     - 0.462 ns
     - 0.377 ns
   * - top clock slew
     - 94 ps
     - 94 ps
     - 106 ps
     - 116 ps
   * - tile setup / hold
     - +0.198 / +0.033 ns
     - the start's tile
     - +0.118 / +0.047 ns
     - +0.118 / +0.047 ns (T19's layout)
   * - placed cells, tile / top
     - 28,859 / 21,892
     - 28,859 / 22,198
     - 29,450 / 22,969
     - 29,450 / 22,861
   * - cell area, tile / top
     - 512,693 / 460,375 um2
     - 512,693 / 465,907 um2
     - 524,804 / 483,229 um2
     - 524,804 / 480,063 um2
   * - power at the sign-off workload, tile / top
     - 14.129 / 135.799 mW
     - 14.129 / 135.820 mW
     - 14.682 / 138.578 mW
     - 14.682 / 138.185 mW
   * - standard-cell power, full load / idle, slow (``make checks``, ``make
       eco-checks`` for E4)
     - 78.594 / 2.937 mW (3.7%)
     - 78.613 / 2.939 mW (3.7%)
     - 80.885 / 3.171 mW (3.9%)
     - 80.548 / 3.149 mW (3.9%)
   * - cells added / removed / resized / moved (targets 540 / 200 / none / 0)
     -
     - 484 / 182 / 0 / 0
     -
     -
   * - nets rerouted
     -
     - 1,003 (target 1,200)
     -
     -
   * - farthest top cell from a spare island (limit 250 um)
     - no islands
     -
     - 392.6 um, 13 cells beyond
     - 216.7 um
   * - wall time
     - 2 h 58 min (T17), 2 h 03 min to the hand-off views (T17r)
     - 26 min of ECO steps
     - 3 h 06 min (T19), 2 h 02 min to the hand-off views (T19r)
     - 2 h 57 min (T20), 1 h 59 min (T20r)

The base repeats. T20 and T20r gave the same files at every stage of both
levels, the logs aside, and the tile's files are T19's. A metal-only ECO
starts from these final files:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/top/6_final.odb``
     - ``5072f55d6cfc470feaf17b5fc256796018b960c4ec600e6d539e8632089d999b``
   * - ``build/top/6_final.gds``
     - ``6223a623887e68879abd37bc8316520159bdc26344c443adad286ad71c55e5a7``
   * - ``build/tile/6_final.odb``
     - ``e7366a73b8fe47de2742fe6302168cea08c3347adccbfb7be0b2b8bd1581982b``
   * - ``build/tile/6_final.gds``
     - ``0c2e818aa79a74ba14d1972e66e2eba7584c4ac4a147faa94b5dcc0417a87706``

A metal-only trial on T19's routed top (P18, ``flow/eco/spare_trial.sh``)
enabled island 06's gate from a register and put its nand2 into a data net
without moving a cell. The incremental route moved five untouched nets beside
the island, and routing with every other net held as special wiring moved
none. Every touched net extracted whole.

.. image:: ../doc/images/rsmp_top_spares.png

The picture is ``build/top/rsmp_top_spares.png`` of T20r, drawn by
``flow/eco/picture.py`` (``make spares``): macros grey, the top's cells blue,
the spare cells red.

Release 1.4
-----------

Release 1.4 is commit 20f78c2, the first base of the block with spare cells.
Its RTL and top testbench are those of release 1.2 with the event counts of
release 1.3 folded in, and both levels carry islands of spare cells, so that
a later fix can be made in the metal layers alone. Run T19 built it with
``make -k signoff SIGNOFF_RECORD=--record`` from a fresh checkout of that
commit, with ``build/`` linked to an empty folder and 8 threads, in 3 h 06 min
(11,195 s) with both sign-off runs, the project's own checks, the hand-off
views and the island lists. T19r built the same commit beside it from another
empty folder to its GDS, island lists and hand-off views (2 h 02 min). The
record is Release 1.4, and its figures stand in the table of section Release
1.5.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off in the run
     - ``signoff run --release``
   * - ``rsmp_tile``
     - S42: SIGNOFF PASS, 28 passed, figures recorded
     - S44: SIGNOFF PASS, 29 passed
   * - ``rsmp_top``
     - S43: SIGNOFF FAIL, 28 passed, failed: parasitics (one spare tie net),
       open: mutants (the tool item)
     - S45: SIGNOFF FAIL, 29 passed, failed: mutants (the release bars fail
       every pending item), parasitics

What changed:

- The event counts of release 1.3 are folded into the RTL and the top bench
  (the register interface's ``EVENT_COUNT`` at 0x018). The top's constant
  read data shrinks to bits 24 to 31, the model gives the counts by default,
  and the specification, interface, clock gating description and
  integration manual describe them as part of the design. The ECO's patches,
  configuration and own check targets left main, and ``flow/eco`` takes a
  next change's patches from ``ECO_PATCHES``.
- Spare cell islands at both levels (``flow/common/spares.tcl``) are
  inserted after global placement and before repair, 22 in the tile on a
  staggered grid and 37 at the top where its logic is (integration manual,
  section Spare cells).
- The project's own reach check of the islands (``make
  check-spare-reach-tile check-spare-reach-top``) is new, the scan check
  names the spare flops off the chains, and the flow gate and hand-off
  timing check pass the pins of the spare cells alone. ``make
  check-spare-faults`` runs each of the reach check, the flow gate and the
  hand-off timing check on a faulty copy of the tile, which it must fail.
- ``make spares`` writes the island lists and pictures of both levels, and
  the hand-off carries the lists.
- CI's flow gate reads the placed tile with its islands. The top's gate on
  its placed database (``make ci-top``) stays out of CI, because it fails
  there on scan outputs that the scan stage has not yet stitched
  (``scan_out[3]`` to ``scan_out[10]``), spares or not.

Every island holds 23 cells: two scan flops behind a clock gate, two nand2,
two nor2, two inverters, a mux2, an xor2, an a21oi, two buffers of drive 4,
two delay cells, two antenna diodes, four tie-low and one tie-high cells. The
gate hangs on the clock branch of the logic beside the island with its
enables tied low and clocks the island's two flops, which are held in reset
and stay off the scan chains. Every logic input is tied, no tie cell drives
more than 8 pins, and every spare cell is dont_touch.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Area
     - Farthest cell (limit)
     - Utilization at placement, without / with
   * - tile
     - 22, staggered grid of rows of 4 and 5
     - 506
     - 8,223 um2
     - 134.9 um (150)
     - 62.6% / 63.7%
   * - top
     - 37, where the logic is
     - 851
     - 13,829 um2
     - 392.6 um (250), 13 cells beyond
     -

The islands cost no timing at placement. With one island and without, the
tile's worst setup slack after repair stayed at -0.02 ns and the top's at
-0.263 ns (trial P11). The event counts' worst setup path, from the
``cfg_clk`` register ``link_clear`` through 22 gates of the clear decode and
the saturating increment, reads +3.578 ns at the top's placement with ideal
clocks and +2.618 ns on T19's final extraction with the built tree
(``scripts/event_count_slack.tcl``), against +0.034 ns in release 1.3's ECO,
where the new count registers hung on new leaf buffers of an existing tree.

The top's two misses:

- Parasitics. The extraction gives the net ``spare_01_low1``, the tie-low net
  of island 1's inverters, nors and gate enables, a network in which the tie
  cell's output reaches only its own stub. The router's wire holds every
  segment and via to the pin, the routing check finds no open net and LVS
  passes, and the flow's own extraction gives the same network. The cause
  was not found in release 1.4. Release 1.5 found it and mends it.
- Reach. Twelve buffers of the feeders' capture-clock trees and one wire
  buffer lie in the single row north of the SRAMs over the channels between
  SRAM pairs, 375 to 393 um from the nearest island (``make
  check-spare-reach-top``). The floorplan's blockage meant to keep that row
  empty starts 4 um above the SRAMs' top edge, which is above the core, so it
  blocks nothing, and the row pieces there, 114 um long between the SRAMs'
  halos, have no room for an island beside those buffers (DPL-0036 in the
  trials). No island can reach them from a legal row within 250 um.

The base repeats. T19 and T19r gave the same files at every stage of both
levels, the logs aside.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/top/6_final.odb``
     - ``7d1832551b1d6aafeda43991c7e630286c678714e2754c99df7fe5728f0a60c9``
   * - ``build/top/6_final.gds``
     - ``9c29670525d959916b2853d8909c1f6cf8d18c8d4c4c5583fe7b501d34472d5b``
   * - ``build/tile/6_final.odb``
     - ``e7366a73b8fe47de2742fe6302168cea08c3347adccbfb7be0b2b8bd1581982b``
   * - ``build/tile/6_final.gds``
     - ``0c2e818aa79a74ba14d1972e66e2eba7584c4ac4a147faa94b5dcc0417a87706``

Release 1.3
-----------

Release 1.3 adds the read-only register ``EVENT_COUNT`` (offset 0x018), which
counts for each ``STATUS`` bit the cycles in which its cause was raised, up to
255, and is cleared with its bit (interface description, section Event
counts). Every port and every other address behaves as in release 1.2. It
is a functional ECO on the routed top of release 1.2. The frozen RTL,
benches and flow stay as they are, the RTL change is the patch
``eco/event_count.patch``, and at commit 029ffc3 a scripted stage
(``flow/eco``, ``make eco``) copies the changed registers' cones into the
start's final database. The ECO has its own sign-off configuration,
``signoff/rsmp_top_eco.toml``, with the top's limits and a frozen table that
keeps the start's ports, pins, pin order, outline, placement and clock tree.
Release 1.4 folded the counts into the RTL, and that stage and the
configuration have since left main. The record is Release 1.3.

The start is the frozen design of release 1.2 built by the flow that orders
the top's database objects by name (commit 79dcaa1 for the start, whose
frozen flow is unchanged in every later commit of release 1.3). Two builds of
it side by side from empty folders at 8 threads, T17 with ``make -k signoff
SIGNOFF_RECORD=--record`` and T17r with the build targets, gave the same files
at every stage of both levels, the logs aside. The start signs off as release
1.2 did. The tile gives SIGNOFF PASS (S33, and S35 under ``--release``). The
top gives SIGNOFF OPEN on the mutant tool item alone (S34, 29 passed), and S36
under ``--release`` fails on that item alone (30 passed). Its final top
database and GDS have the SHA-256 sums ``61d2e22e...`` and ``caa35251...``
(record Release 1.3, section The start and its repeat, gives them whole with
the tile's).

The ECO on T17's layout (``make eco``, 26 min of steps against 2 h 03 min for
the build of the top and tile) adds 48 registers, 290 cone gates, 12 port
buffers, 7 leaf clock buffers and the buffers that tap start nets and repair
the change. It removes the 182 gates and buffers of the start's old read-data
cones (and 9 of their diodes), and moves or resizes no start cell. The same
ECO on T17r gave the same files. The ECO's sign-off in the same build gives
SIGNOFF OPEN on the mutant tool item alone (S37, 30 passed, its six targets
met), and ``signoff run --release`` gives SIGNOFF FAIL on that item alone
(S38, 31 passed). The changed top meets setup and hold at every corner in both
modes, has no antenna net, and passes DRC, LVS, the equivalence with the
changed RTL's netlist and the frozen check of the start's ports, pins, pin
order, outline, placement and clock tree. The project's own checks pass on
the ECO's outputs (``make eco-checks``): the four-state and root-gate
simulations of the changed RTL and bench, scan shift through the longer
chains (1,814, 1,776 and 66 flops at the top), flat timing, gated flops
(99.5%), idle power, the floorplan and scan targets and the TopMetal2
spacing. Release 1.3 also brought a scan check that traces chain clocks and synchronizer
stages. The start's and the ECO's figures stand in the table of section
Release 1.5.

.. image:: ../doc/images/rsmp_top_eco.png

The picture is ``build/eco/top/rsmp_top_eco.png`` of the release build, drawn
by ``flow/eco/picture.py``: the start's cells in blue, the change's in red,
mostly in the west column by the register interface and, along the band, the
buffers that tap the tiles' coefficient read-back registers.

The release run was not one ``make`` from a fresh checkout of 029ffc3. The
start was built at 79dcaa1, whose frozen flow is the same, and the ECO ran in
three ``make eco`` calls while its timing rounds were mended. The files of
the last call on T17 and T17r are the same.

Release 1.3 is rebuilt from its own commit, since main no longer holds its
patches: ``git checkout 029ffc3``, an empty ``build/``, ``make -k signoff``,
then ``make eco-signoff eco-checks eco-handoff``. Its lock check would then
fail, because the locked RTL and bench are now the folded ones (not run).

Release 1.2
-----------

Release 1.2 is commit 004c6f4. It has no ``EVENT_COUNT``, so it answers
0x018 with SLVERR like any other unmapped address, its ``cfg_rdata[31:12]``
is always 0, and the 48 flops of the counts and of the upper half of the
read path are absent. Run T16 built it with ``make -k signoff
SIGNOFF_RECORD=--record`` from a clean checkout of that commit, with
``build/`` linked to an empty folder and 8 threads, in 2 h 32 min (9,102 s).
The record is Release 1.2, with a table against release 1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off in the run
     - ``signoff run --release``
   * - ``rsmp_tile``
     - S29: SIGNOFF PASS, 28 passed, figures recorded
     - S31: SIGNOFF PASS, 29 passed
   * - ``rsmp_top``
     - S30: SIGNOFF OPEN, 29 passed, open: mutants (the tool item), figures
       recorded
     - S32: SIGNOFF FAIL: mutants (the release bars fail every pending item),
       30 passed, the record among them

The top's two misses of release 1.1 are fixed in the flow.

- Antennas at the SRAM pins. The keep-out at each SRAM's pin edge left its
  Metal2 tracks free, and a net routed along that strip into an SRAM gate
  could not be repaired, because the diodes stood outside the keep-out and
  joined it on Metal3. The routing stage now obstructs Metal2 there except
  round each pin, and a net still above half of a limit at an SRAM input pin
  gets a diode beside the pin. T16 has no antenna net, and no SRAM input pin
  above half of a limit (worst 0.484).
- Output hold. The flow read its port budgets against a reference register
  picked before the parasitics were read, 0.023 ns off sign-off's at the fast
  corner. Every read-back that decides a repair or the clock round now reads
  the SDC after the parasitics and states each port delay against the
  register that sign-off's session of the judging corner takes, and the
  tile's corners scale capacitance alone, as sign-off does. The flow then
  agrees with sign-off within 0.4 ps on every kind of endpoint that a corner
  judges, at both levels (``make agreement``). The extraction was never the
  difference: the flow's final SPEF of T14 equals sign-off's, byte for byte
  apart from the date.

The ECO rounds repair output hold on those budgets and put a delay cell in
front of a register pin that hold repair leaves. The electrical round finds
its pins through the timer. The top's global placement runs on one thread,
and its ECO rounds drop the router's access points before each write, so
that a rebuild can give the same files.

A first release run of 1c6ac89 (T15) and a second build beside it (T15r)
found three more faults of the flow, each fixed before T16. The electrical
round looked pins up by a name that the database escapes, hold repair left
one register endpoint in three rounds running, and the top's global
placement did not repeat at 8 threads (record Release 1.2, section Two
release runs of 1c6ac89).

The build repeats only in part. A second build of 004c6f4 beside T16 (T16r)
gave the same tile, file for file apart from the logs, and the same top up to
its scan stage. The top's tree stage sorted the root gates by their Tcl
handles, which follow memory addresses, and the two builds differed from
there on. Two runs of the ECO rounds from one routed database (T16 and the
trial T15f) gave the same first round and different databases from the
second round on, for the same reason. Commit 474b05e, after the release,
orders those objects by name, and two runs of the second ECO round with it
gave the same files.

In ``make handoff`` of T16, the top's netlist with the tile's models read
setup +0.116 ns at the slow corner and hold +0.032, +0.029 and +0.020 ns at
the slow, typical and fast corners, as sign-off S30 read them, and the fast
models' clock-to-output was 0.40 to 0.44 times the slow ones'.

Release 1.1
-----------

Release 1.1 is commit 65a0131. Run T14 built it with ``make -k signoff
SIGNOFF_RECORD=--record`` from a clean checkout of that commit, with
``build/`` linked to an empty folder and 8 threads, in 2 h 44 min (9,865 s).
The run took both levels from the sources to GDS, through the top's ECO
rounds, both sign-off runs, every own check of the project (``make checks``)
and ``make handoff``, and recorded the sign-off figures in
``runs/signoff.csv``, which the commit after it holds. The record is Release
1.1, with a table against release 1.0.

Release 1.1 brought the interpolator's strip-edge stages, the top's clock nets
on Metal4 and Metal5, the repeatable build, ``make signoff`` with every own
check, and the tile's clock-edge repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off in the run
     - With the pending list of the docs commit
     - ``signoff run --release``
   * - ``rsmp_tile``
     - S21: SIGNOFF PASS, 28 passed, figures recorded
     - the same
     - S23: SIGNOFF PASS, 29 passed
   * - ``rsmp_top``
     - S22: SIGNOFF FAIL (antenna, slack, mutants open), figures recorded
     - S24: SIGNOFF OPEN, 28 passed, open: mutants, antenna, slack
     - S25: SIGNOFF FAIL: mutants, antenna, slack (the release bars fail
       every pending item), 28 passed, the record among them

The top's two misses, listed then in ``signoff/pending`` with figure, cause
and next step, were both fixed in release 1.2.

- ``rsmp_top:antenna:nets``: ``net1120`` on Metal2 at the offset store SRAM's
  ``A_DIN[24]``, ratio 273.46 against 200. The flow's own check of the final
  database shows the same net, and three passes of antenna repair in each of
  the ECO rounds 5 and 7 left it.
- ``rsmp_top:slack:output_hold/func/fast_1p32V_m40C`` (and the same in shift
  mode): -0.0035 ns on four ``pix_data`` pins. The flow read them met on its
  own extraction, which it scales for the fast corner, while sign-off
  extracts each corner.
- ``rsmp_top:mutants:all`` stays a tool item, as in release 1.0, with the
  same five root-gate survivors under signoff 1.6d.

Neither miss was repaired after the run, since the release is what one
``make signoff`` of its commit gives. A first release run of the commit
before, T13 (819e6c7), failed the tile on one clock pin (157.75 ps against
150 ps). The tile's ECO stage now upsizes such a net's driver, and T14 was
started afresh.

The build repeats. The tile built twice from commit 65a0131 at 8 threads,
each from an empty folder (T14 and T14r), gave the same files at every stage,
byte for byte, ``6_final.odb`` (``3fb9886679be``) and ``6_final.gds``
(``b9c15a40878b``) included. The top's tree and routing stages, run again
from T14's databases, gave the same databases. Its ECO rounds and later
stages were not run twice. Two steps did not repeat before. The mirroring
pass (``optimize_mirroring``), whose result followed memory addresses and
gave the tile's tree stage two outcomes at 8 threads, is no longer run, and
the router's incremental pin access numbers access points in thread order,
so the routed databases drop them before they are written. The SPEF and GDS
files carry no date.

Release 1.0
-----------

Release 1.0 is commit 9543c66. Run T12 built it with ``make -k signoff`` from
a clean checkout of that commit, with ``build/`` linked to an empty folder
and the default of 8 threads, in 2 h 40 min (9,619 s). The ``-k`` lets the
own checks and the hand-off views run after a failing sign-off. The run took
both levels from the sources to GDS, through the top's ECO rounds, both
sign-off runs, the own checks and ``make handoff``. Release 1.0 has no record
of its own, and its runs stand in the table of runs.

The figures of release 1.0 are those of run T12 alone, and a clean rebuild of
9543c66 need not repeat them. Its tile's tree stage gives one of two databases
from the same inputs at 8 threads, because of the mirroring pass (section
Release 1.1). T12b, from the same tile inputs, gave the tile +0.157 ns against
T12's +0.184 ns, and a top built on the other tile takes another course from
global route on.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off in the run
     - With the pending list of the docs commit
     - ``signoff run --release``
   * - ``rsmp_tile``
     - S15: SIGNOFF PASS, 29 passed, lock compared
     - the same
     - S18: SIGNOFF PASS, 29 passed
   * - ``rsmp_top``
     - S16: SIGNOFF FAIL (slack, clocks, record, mutants open)
     - S17: SIGNOFF OPEN, 28 passed, open: mutants, slack
     - S19: SIGNOFF FAIL: mutants, slack, clocks, record

S16 failed three checks. Setup missed by 0.101 ns at the slow corner. The
release commit's pending list still held the port-skew row of T11, which had
nothing left to fail (0.477 ns against 0.5). The record check compared the
layout with T11's recorded figures. In the commit after it, the pending list
drops the port-skew row and holds the setup miss, and S17 (``signoff run
--record`` on the same build) recorded T12's figures in ``runs/signoff.csv``,
which release 1.1's figures have since replaced. The release sign-off allows
nothing open, so it fails the top on the two pending items, and on the stale
row and the record as in S16.

The open rows of ``signoff/pending``:

- ``rsmp_top:slack:setup/func/slow_1p08V_125C``: -0.101 ns, two endpoints of
  the interpolator's edge slope. Every ECO round's repair estimated the path
  met and each extraction put it back near -0.1 ns. A fifth round outside the
  flow routed to -0.111 ns.
- ``rsmp_top:mutants:all``: a tool item. Five survivors only move a root
  gate's edges, which no port shows, and ``make check-root-gates`` catches
  each of them.

The hand-off views of both levels were built by ``make handoff`` in the run,
and every check of the views passed. ``make handoff`` alone rebuilds the
views from an existing build.

RTL changes after the freeze
----------------------------

The RTL of both levels was frozen at commit b17368d, where ``HTAPS`` was set
to 4. Six changes have been made since.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - The tile holds each line's last pixel until the line's column 511 has
       been taken (commit 9aa97bc). Both levels were rebuilt.
     - The workload's largest line spacing was 513 cycles against 512 (record
       Line spacing in the workload).
   * - The interpolator's arithmetic has four register stages. Both levels
       were rebuilt.
     - Sign-off S4 missed setup by 0.368 ns on it (record Interpolator
       pipeline).
   * - Root clock gates at the top. The tile's RTL is unchanged, and only the
       top was rebuilt.
     - The idle-power report of T10 gave 26.6% against 15% (record Root clock
       gates in the RTL).
   * - Each root gate's enable register is split into term registers by
       region. The enable is the same in every cycle (specification, section
       Clock gating).
     - In the routed setup report of T11 the feed root's terms missed by
       0.762 ns across the die.
   * - The interpolator's strip-edge work takes four stages on one clock
       gate, the tiles' bus registers take their select from
       ``result_valid``, and ``read_request`` joins the interpolator's
       root-gate terms after a review of the new stages (design review,
       section Interpolator edge stages review). The tile's RTL is unchanged.
     - Sign-off S16 of release 1.0 missed setup by 0.101 ns on the
       interpolator's edge slope (record Interpolator pipeline).
   * - Release 1.3's event counts are folded into the RTL and the top bench
       for release 1.4. The tile's RTL is unchanged.
     - Release 1.3 had added them as a functional ECO (section Release 1.3).
