Release 1.4
===========

Release 1.4 is the next base of the block. Its RTL and top testbench are
those of release 1.2 with the event counts of release 1.3 folded in, and
both levels carry islands of spare cells, so that a later fix can be made in
the metal layers alone.

RELEASE_SUMMARY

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
