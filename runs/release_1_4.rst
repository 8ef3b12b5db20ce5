Release 1.4
===========

Release 1.4 is the next base of the block. Its RTL and top testbench are
those of release 1.2 with the event counts of release 1.3 folded in, and
both levels carry islands of spare cells, so that a later fix can be made in
the metal layers alone.

Release 1.4 is commit 20f78c2. Run T19 built it with ``make -k signoff
SIGNOFF_RECORD=--record`` from a fresh checkout, with ``build/`` linked to an
empty folder and 8 threads, and T19r built the same commit beside it from
another empty folder to its GDS, island lists and hand-off views. The two
gave the same files at every stage of both levels. The tile signs off
(SIGNOFF PASS in S42, and in S44 under ``--release``). The top does not: its
sign-off S43 fails the parasitics check on one spare tie net, besides the
open mutant tool item, and the project's reach check fails on 13 buffers in
the row north of the SRAMs.

The folded RTL
--------------

The register interface's ``EVENT_COUNT`` at 0x018, its 24 count flops and
the wider read path are now part of ``rtl/``, and the top testbench carries
the event cases that release 1.3 ran as a patch. Nothing else in the RTL or
the benches changed. The top's constant read data shrinks to bits 24 to 31,
the model gives the counts by default, and the four-state and root-gate
checks run on the folded RTL and bench (``make check-xprop
check-root-gates``, both passed on 6d9af84).

``signoff run --only lock,design,bench,coverage,mutants`` on 6d9af84 gave
for the tile 15 of 15 bench runs, 100% of lines and branches, and 26 of 30
mutants (18 of 20 in control logic); for the top 16 of 16 bench runs, 100%
of lines and branches, and 23 of 30 mutants against 26 (18 of 20 in control
logic). The top's survivors are those of release 1.2: 1, 19, 21, 24 and 28
move only a root gate's edges, and ``make check-root-gates`` fails on each
of them applied to a copy of the RTL; 2 (tile 0's loaded slope bit 9 stuck
at 0) and 18 (the feeders' line-slot count) lie in logic that no legal input
reaches. No mutant of the draw lies in the event counts.

Spare islands
-------------

Every island holds 23 cells: two scan flops behind a clock gate, two nand2,
two nor2, two inverters, a mux2, an xor2, an a21oi, two buffers of drive 4,
two delay cells, two antenna diodes, four tie-low and one tie-high cells
(integration manual, Spare cells). ``flow/common/spares.tcl`` creates them
after global placement, ties every logic input, hangs the gate on the clock
net of the functional flop nearest the island, traced up through clock gates
and buffers to a root gate or a clock port, and places the island's cells in
three rows round its point. Detailed placement legalizes them with the rest.
The logic cells and ties are marked dont_touch at once, the flops and the
gate once the tree is built, because the tree builder stops on a dont_touch
sink (ODB-0370).

The tile's 22 islands lie on a staggered grid of rows of four and five. On
release 1.2's final tile (T17r), every cell but the fillers lies within
133 um of such a grid's points. The top's 37 were placed by region on
T17r's final top: every cell but those in the blocked channels between SRAM
pairs lies within 217 um of one.

Trials
~~~~~~

The trials ran the stage scripts of 8227983 in scratch folders at 4
threads, the top on release 1.2's tile views.

- P10 built the tile with one island to its final database and views, and
  S39 ran the logic and timing groups on it: SIGNOFF PARTIAL with 13 checks
  passed, setup +0.166 ns and hold +0.033 ns. No finding or note of any
  check named a spare cell.
- P11 compared placement with and without one island: the tile's worst
  setup slack after repair stays -0.02 ns and its hold +0.16 ns, and the
  top's stays -0.263 ns (TNS -0.318 ns) with ideal clocks. No loss reached
  20 ps, so no cause was read.
- P13 built the top with all 37 islands to its clock tree, and S40 ran the
  logic checks on that database with its nets renamed as the final stage
  renames them: equivalence, RTL, structure and crossings passed. The timing
  checks need an extraction and could not run before routing.

The trials found four faults, each mended before the release run.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - the supply pins of the spare cells were left open (ODB-0383)
     - ``global_connect`` skips a dont_touch instance
     - supplies are connected before the cells are held
   * - the netlist did not compile (``spare_00_high0`` declared twice)
     - each tie cell and its net had one name
     - ties are named ``tielow``/``tiehigh``, their nets ``low``/``high``
   * - the top's tree stage stopped (integer value too large)
     - the spare flops behind their closed gate have no clock arrival, and
       the branch balancing averaged over them
     - the tree and clock rounds' flop lists leave spare flops out
   * - the top's tree stage stopped on DPL-0036 with six islands in the
       channels between SRAM pairs
     - those channels are blocked to logic, so the islands were pushed into
       the one-row strip north of the SRAMs, where the spare trees' buffers
       found no room
     - no islands there; the band islands at the channels' mouths cover
       their ends

The first release build
~~~~~~~~~~~~~~~~~~~~~~~

T18 and T18r built 78c10cb side by side. T18's tile sign-off S41 failed the
clock check on one pin (``u_params.take`` at 179.86 ps of slew at the
typical corner, against 150), and the tile had 27,889 um2 more cell area and
7.4 mW more power at the workload than T17's, for 8,223 um2 of islands.
The tree step's latency balance had inserted 413 delay buffers, against 59
without spares, after it found no timing path through the closed spare gates
to their flops::

    [WARNING CTS-0179] No paths found for pin spare_01_flop1/CLK.
    ...
    [INFO CTS-0036]  inserted 413 delay buffers

Both builds were stopped at the top's tree stage. The tile's tree step now
leaves each spare gate's enable unconnected while the tree is built and ties
it again after it, so the builder times the spare flops like any gated
flop. On T18's scan-stage database that step inserted 76 delay buffers and
ended at 521,887 um2 (537,082 in T18, 509,825 in T17). The top's tree step
is unchanged: its latency balance met the same warnings and inserted the
same three delay buffers as T17's, because the top's own passes balance its
branches.

The release build and its repeat
--------------------------------

T19 and T19r started together on 20f78c2 at 8 threads each. T19r reached
its hand-off views in 7,299 s. Every file of both levels, the logs aside, is
the same in the two builds, from synthesis to the final databases, GDS,
parasitics, views and pictures (the island lists included).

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

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - S42
     - tile, with ``--record``
     - SIGNOFF PASS, 28 passed
   * - S43
     - top, with ``--record``
     - SIGNOFF FAIL, 28 passed; failed: parasitics; open: mutants
   * - S44
     - tile, ``--release``
     - SIGNOFF PASS, 29 passed
   * - S45
     - top, ``--release``
     - SIGNOFF FAIL, 29 passed; failed: mutants (the release bars fail every pending item), parasitics

S43's parasitics check::

    fail slow_1p08V_125C: 1 of 22434 loaded nets have no or partial parasitics (unrouted or open?): spare_01_low1

In both the sign-off's and the flow's extraction of that net, the tie cell's
output pin reaches one node, joined to nothing else, while the other eight
pins form one network. The router's wire of the net holds the Metal2 segment
down from the pin's Via1 to the junction with the rest, the routing check
reads ``0 of 22492 signal nets open``, and LVS passes. Why the extraction
leaves that segment out was not found. No other of the 185 tie nets of the
top's islands, and none of the tile's, is affected.

Spare islands in the release
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Area
     - Farthest cell (limit)
   * - tile
     - 22
     - 506
     - 8,223 um2
     - 134.9 um (150), ``pix_data[4]`` at the south edge
   * - top
     - 37
     - 851
     - 13,829 um2
     - 392.6 um (250), ``wire3336`` in the row north of the SRAMs; 13
       cells beyond the limit

The 13 cells beyond the top's limit are twelve buffers of the feeders'
capture-clock trees (``clkbuf_4_*_0_u_feed.u_feederN.capture_clk``) and one
wire buffer, all at y = 1782.27 um over the channels between SRAM pairs. The
floorplan's blockage north of the SRAMs starts 4 um above the offset
store's top edge, at 1784.21 um, above the core's top edge at 1784.16 um, so
it blocks nothing. The row pieces there are 114 um long between the SRAMs'
halos, and in trial P13's first attempt three islands placed over those
channels were pushed into them and left the tree's buffers no room
(DPL-0036). A fix needs a new base: a blockage that holds that row, with
room for the capture trees' buffers elsewhere.

The tile's utilization at the start of placement is 62.6% of its core
without the islands and 63.7% with them (456,750 and 464,973 um2 in
``4_place.log``). The flow's own utilization target of 58% is judged on the
database that enters placement, before the islands (``make
check-floorplan-tile-placement``).

The event counts' path
----------------------

The worst setup path into the 24 count flops runs from the ``cfg_clk``
register ``link_clear`` through 22 gates of the clear decode and the
saturating increment. ``scripts/event_count_slack.tcl`` reads it at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slack
   * - T19's placement, estimates, ideal clocks
     - +3.578 ns
   * - T19's final database, its extraction, the built tree
     - +2.618 ns
   * - release 1.3's ECO (S37)
     - +0.034 ns

In the ECO the counts hung on new leaf buffers of the frozen tree and their
``cfg_clk`` source arrived late. In the full build both are balanced with
the rest.

Own checks
----------

``make signoff`` in T19 ran every own check on the final files:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state and root gates (``check-xprop``, ``check-root-gates``)
     - PASS, all 12 runs of the top bench
   * - scan shift, tile and top
     - PASS, 11 chains of 1,795, 1,795, 66 and eight of 1,910 or 1,912
       flops shifted intact; 44 spare flops in the tile and 74 at the top
       named off the chains
   * - flat timing across both levels
     - FAIL at every corner and mode: ``2 loaded drivers without full
       parasitics``, the tie output ``spare_01_tielow1/L_LO`` of the net
       that S43 names
   * - gated flops
     - PASS, 19,094 of 19,194 flops (99.5%), spare flops included
   * - idle power
     - PASS, 3.171 of 80.885 mW (3.9%) at the slow corner, 3.7% typical
   * - floorplan and scan targets, tile at placement and both final
     - PASS; the tile's utilization at the start of placement 58.2%
   * - TopMetal2 spacing
     - PASS, 5.000 um closest
   * - spare reach
     - tile PASS (134.88 um); top FAIL (13 cells beyond 250 um)
   * - hand-off timing and model checks
     - PASS at every corner and mode; no spare pin was reported there

``make check-spare-faults`` was run afterwards on T19r's tile with the check
scripts of 10c0cf7, whose fault copy first had to clear the spare cells'
dont_touch (odb refused to destroy them, ODB-0362 and ODB-0372). Each check
failed on its faulty copy: the reach check with no islands
(``spare_reach: no spare island found``) and with the 10 western islands
removed (``10990 cells lie more than 150 um from every island``), the flow
gate and the hand-off timing check with a functional flop's clock moved to a
tie-low cell (``There is 1 unclocked register/latch pin.
available$_DFF_PN0_/CLK``).

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T17 (S33, S34)
     - E4 (S37)
     - T19 (S42, S43)
   * - top setup, slow
     - +0.220 ns
     - +0.034 ns
     - +0.078 ns
   * - top register hold, slow / typical / fast
     - +0.065 / +0.043 / +0.021 ns
     - +0.094 / +0.047 / +0.015 ns
     - +0.029 / +0.023 / +0.022 ns
   * - top output hold, slow / typical / fast (func)
     - +0.491 / +0.281 / +0.171 ns
     - +0.468 / +0.265 / +0.160 ns
     - +0.062 / +0.029 / +0.020 ns
   * - port-register spread
     - 0.447 ns
     - 0.431 ns
     - 0.462 ns
   * - top clock slew
     - 94 ps
     - 94 ps
     - 106 ps
   * - placed cells, tile / top
     - 28,859 / 21,892
     - 28,859 / 22,198
     - 29,450 / 22,969
   * - cell area, tile / top
     - 512,693 / 460,375 um2
     - 512,693 / 465,907 um2
     - 524,804 / 483,229 um2
   * - standard-cell power, full load / idle, slow
     - 78.594 / 2.937 mW
     - 78.613 / 2.939 mW
     - 80.885 / 3.171 mW
   * - wall time
     - 2 h 58 min (T17), 2 h 03 min (T17r)
     - 26 min of ECO steps
     - 3 h 06 min (T19), 2 h 02 min (T19r)

The output hold at the top's pixel pins fell from +0.171 to +0.020 ns at the
fast corner and is still met. Its cause was not read.

What failed or went unchecked
-----------------------------

- The top's parasitics check (S43, S45) and the flat timing check fail on
  ``spare_01_low1``. The cause in the extraction was not found.
- The top's reach check fails on 13 buffers in the row north of the SRAMs.
  No fix was built.
- The hand-off check's and flow gate's faulty copies were made from the tile
  only, not from the top.
- ``make check-spare-faults`` ran after the release run, with a fix to its
  fault copy, and not inside ``make signoff``.
- No metal-only change was tried on the base.
