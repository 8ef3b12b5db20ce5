Root clock gates in the RTL
===========================

The RTL places an ``rsmp_clock_root`` at the head of every tile, every
feeder, the feed, the offsets, the interpolator and the pixel lanes of the
top, with the activity terms and hang-overs of the gate table in the
specification (section Clock gating). It stands on the current RTL, with the
tile's hold of a line's last pixel and the interpolator's register stages.
The tile RTL has no root gate of its own. Both levels were run with
``signoff run --only lock,design,bench,coverage,mutants``, and the root
gates were checked with ``make check-root-gates``. No synthesis by make,
layout or power run was made on this RTL.

Checks
------

The top carries immediate assertions for some of the rules that the
enables keep (a column, parameter transfer, coefficient access or credit on
an open gate, beats, items and credits only on edges of the receiving
branch, every root open for its hang-over after ``core_rst_n`` rises and in
shift, every root enable low after 512 quiet cycles).

The root gate check (``tb/rsmp_top_gates_tb.sv``) places the top's
testbench inside a wrapper that predicts every root gate from the gate
table alone. Once a cycle, just before the rising edge of ``clk``, it forms
the OR of each branch's terms from the named signals, keeps its own enable
register and hang-over counter, and compares the gated clock (the tile's
``clk`` pin, or the branch clock net for the other roots) at the following
edge. It fails on an edge missed while the model holds the gate open, which
is a dropped or repeated transfer when a term announced that edge, and on an
edge passed after the hang-over has run out. The gate is expected open
while ``core_rst_n`` is low and while ``scan_en`` is high, and after shift
the model waits for the next reset. The enable terms that depend on another
root (the tile and feed enables in the interpolator's terms, the tile
enables in the lane root's) use the model's own enable registers. A run
that never compares an edge both ways fails.

The check is not part of the sign-off bench, because that bench may not
reach inside ``dut``. The mutant runs simulate a flattened netlist in which
the branch names do not exist. A build of the wrapper against the netlist of
the top's mutant run stopped with:

.. code-block:: none

   %Error: tb/rsmp_top_gates_tb.sv:24:44: Can't find definition of 'lanes_clk' in dotted variable/method: 'bench.dut.lanes_clk'

``make check-root-gates`` therefore builds the wrapper on the RTL and runs
it with each of the top bench's 12 plusargs. CI runs it after the top's
bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Edges compared
     - Stops compared
   * - ``test=workload``
     - 580,542
     - 260,250
   * - ``test=offsets``
     - 714,346
     - 195,134
   * - ``test=spread``
     - 586,370
     - 262,654
   * - ``test=backpressure``
     - 231,302
     - 150,466
   * - ``test=write_through``
     - 306,693
     - 151,203
   * - ``test=registers``
     - 313,304
     - 144,328
   * - ``test=random +seed=1``
     - 161,223
     - 180,345
   * - ``test=random +seed=2 +ofs_delay=20000``
     - 162,571
     - 308,021
   * - ``test=idle``
     - 208
     - 65,360
   * - ``test=reset_traffic``
     - 291,945
     - 379,491
   * - ``test=reset_crossing``
     - 24,778
     - 75,086
   * - ``test=gating``
     - 375,103
     - 443,669

All 12 runs end with ``BENCH PASS`` and the script with ``PASS root_gates``.
The check and the RTL agree in every compared cycle.

Edits that the check caught
---------------------------

Each edit was made on a copy of the RTL, built with the wrapper and run
once. None of them was kept.

.. list-table::
   :header-rows: 1

   * - Edit
     - Run
     - First line of the result
   * - tile hang-over 13
     - ``test=gating``
     - ``g_tile_root[0].u_root passed edge 13 after the last term's edge, beyond its hang-over of 12``
   * - branch hang-over 3
     - ``test=gating``
     - ``g_feeder_root[0].u_root missed edge 4 of its hang-over of 4``
   * - ``interp_activity`` stuck at 1
     - ``test=gating``
     - ``u_offsets_root passed edge 5 after the last term's edge, beyond its hang-over of 4``
   * - feeder 0 without the terms of lane stage 0's inputs
     - ``test=gating``
     - ``g_feeder_root[0].u_root missed the edge that a term announced (a dropped or repeated transfer)``
   * - lane root without the tile roots' enables
     - ``test=gating``
     - ``u_lanes_root missed the edge that a term announced (a dropped or repeated transfer)``
   * - root enable register held at 1
     - ``test=idle``
     - ``g_feeder_root[0].u_root passed edge 5 after the last term's edge, beyond its hang-over of 4``
   * - root test enable tied low
     - ``test=gating``
     - ``g_tile_root[0].u_root missed an edge in shift``
   * - root counter reset to 0
     - ``test=gating``
     - ``g_feeder_root[0].u_root missed edge 1 of its hang-over of 4``

In the two edits of ``rsmp_clock_root`` the RTL assertions fired as well.
An edit that drops ``valid_3`` from the tile's feeder terms passed
``test=gating`` and ``test=workload`` with the same counts, because
``credit != COLUMN_ENTRIES`` is high whenever ``valid_3``, ``col_valid`` or
``credit_in`` is. Those three terms add nothing to the OR, so no check at
the gate can see them.

Sign-off runs
-------------

Both runs used ``signoff run -j 2 CONFIG --only
lock,design,bench,coverage,mutants``, the tile's with ``--out
build/signoff/tile`` and the top's with ``--out build/signoff/top``. The
sign-off benches are those of the repository, the top's 12 runs with
``test=gating`` and the tile's 12 runs and its extra bench ``test=stops``.
The runs were made outside the project's own checkout, so the lock was not
compared (N/A).

.. code-block:: none

   rsmp_tile
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  coverage     5 of 5 items passed, 65 s
   PASS  mutants      2 of 2 items passed, 250 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL rsmp_tile (not signed off): 4 passed; not applicable: lock; not run: ...

   rsmp_top
   PASS  design       14 of 14 items passed, 1 s
   PASS  coverage     9 of 9 items passed, 153 s
   PASS  bench        16 of 16 items passed, 167 s
   FAIL  mutants      1 of 2 items passed, 1279 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL rsmp_top (not signed off): 3 passed; failed: mutants; not applicable: lock; not run: ...

The top's control draw passed at 17 of 20 (85%, bar 70%) and the tile's
draws at 26 of 30 and 18 of 20. The workload's line spacing was 512 cycles
at most and 512 on average.

Surviving mutants
-----------------

None of the top's survivors changed a port in the 12 runs, and the table
gives the reason for each. The proof that would replace them as equivalent
settled none of them on the top. Each root-gate survivor was applied to a
copy of the RTL as the mutant report describes it, and
``make check-root-gates`` caught it in ``test=gating``. The counts of loads
and waits in the table come from a temporary probe in the wrapper, which
was not kept.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Change
     - Why the ports cannot show it
   * - 1
     - tile 0's ``load_slope[9]`` stuck at 0
     - tile 0 loads its column walker left of the first patch centre, where
       the offset is flat, so its loaded slope is always 0 (no load with a
       nonzero slope in ``test=workload``, ``test=offsets``, ``test=random``
       or ``test=gating``)
   * - 17
     - bit 1 of ``slots - take`` stuck at 1 in the feeders' line slots
     - the interpolator offers the item of line ``y + 2`` only after every
       tile has taken that line's words, which needs the tile to have
       received column 511 of line ``y``, after the feeders retired it, so
       ``line_ready`` is never low while ``line_valid`` is high (no such
       cycle in any of the 12 runs)
   * - 18
     - feeder 3's term ``item_valid[3]`` stuck at 0
     - the hang-over ends one edge sooner after the last item, where
       ``item_valid[2]`` has already opened the edge that takes the item.
       The check: ``g_feeder_root[3].u_root missed edge 4 of its hang-over
       of 4``
   * - 20
     - ``word_valid`` inverted in the offset intake's term
     - the offsets root stays open. The check: ``u_offsets_root passed edge
       5 after the last term's edge, beyond its hang-over of 4``
   * - 23
     - bit 0 of the offsets root's counter stuck at 1 when no term is high
     - the counter never reaches 0 and the gate stays open. The check:
       ``u_offsets_root passed edge 5 after the last term's edge, beyond its
       hang-over of 4``
   * - 24
     - ``prm_valid[3]`` stuck at 1 in tile 3's parameter term
     - tile 3's root stays open while ``prm_ready[3]`` is high. The check:
       ``g_tile_root[3].u_root passed edge 13 after the last term's edge,
       beyond its hang-over of 12``
   * - 28
     - ``interp_activity`` stuck at 1
     - the offsets and interpolator roots stay open. The check: as the
       edit of the same name above
   * - 92 (control)
     - ``line_ready`` stuck at 1 in the hold of ``line_valid``
     - as survivor 17, ``line_valid`` never waits for ``line_ready``
   * - 99 (control)
     - ``floor_end`` not reset
     - ``floor_end`` is read only with ``floor_valid``, which follows the
       ``edge_valid`` that loads it
   * - 100 (control)
     - feeder 1's ``write_go | read_go`` and SRAM enable terms inverted
     - feeder 1's root stays open. The check: ``g_feeder_root[1].u_root
       passed edge 5 after the last term's edge, beyond its hang-over of 4``
   * - 106 (control)
     - feeder 0's leaf-gate enable ``control_active`` stuck at 1
     - while the enable is low every bank bit already holds the value that
       it would load, so the extra edges change nothing (below)

With the term registers (commit 01eb198), ``signoff run --only
lock,design,bench,coverage,mutants`` at the top drew the same changes under
other numbers and caught 23 of 30 again: survivors 2 and 18 are survivors 1
and 17 above, and 19, 21, 24 and 28 are 18, 20, 23 and 28. Survivor 1 is new:
the register interface's ``read_busy`` stuck at 1 in the tiles' coefficient
term, which holds every tile root open. Each of the five root-gate survivors
was applied to a copy of that RTL (survivor 24 to every root's counter, since
the copy cannot reach one instance), and ``make check-root-gates`` failed on
each: ``g_tile_root[0].u_root passed edge 13 after the last term's edge,
beyond its hang-over of 12`` for survivor 1, and the messages quoted above
for the others. The control draw caught 16 of 20 (bar 70%), with 92, 99 and
100 as above and 106, feeder 0's leaf-gate enable ``control_active`` stuck
at 1, which clocks that bank in every cycle.

No port can show survivor 106. The bank behind ``u_control_gate`` contains
the SRAM enables and write-through flags, the read valids up to
``col_valid``, the two credits and the line-queue flags ``current_valid``
and ``next_valid``. Its enable is low only when ``read_go``, ``write_go``,
``item_valid`` and every bank bit apart from the write-through and queue
flags are low. In such a cycle the enables, valids and credits load 0,
which they already hold. A write-through flag is set only together with its
write enable, so it is 0 as well. The queue flags load their own values,
because ``retire`` and ``item_valid`` are low and ``next_valid`` is never
set without ``current_valid``. An extra edge therefore loads the bank with
the value that it holds. With the mutation applied to feeder 0 in a copy of
the RTL (commit b77d544), all 12 runs of the top's bench gave the same
values on every port and every bank bit in every cycle as the RTL, over
78,476 extra edges, and a k-induction proof of the same property on the
feeder alone (SymbiYosys with smtbmc and Z3, SRAMs as black boxes, func
mode) passed; the same proof failed as it should with ``item_valid`` left
out of the enable. The trace probe and the proof were run outside the
repository and are not kept. No test was written for the mutant, since it
changes only the power.

The tile passes with four survivors of the full draw: bit 2 of the column
walker's centre count at a reload (2), the column half of a parameter slot's
release (11), and two in the handling of the last centre (25, 27), which the
coverage exclusions of both levels give as unreachable from a legal header.
Its control survivors (98, 101) are in the same last-centre test.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record before the rebase
     - Current RTL
   * - top mutants, all
     - 23 of 30
     - 23 of 30
   * - top mutants, control
     - 17 of 20
     - 17 of 20
   * - tile mutants by its own bench, all
     - 90.0%
     - 86.7% (26 of 30)
   * - tile mutants by its own bench, control
     - 90.0%
     - 90.0% (18 of 20)
   * - workload line spacing (largest, mean)
     - 513, 512
     - 512, 512
   * - root gate edges compared with the gate table
     - none
     - 3,748,385 edges and 2,616,007 stops in 12 runs

Failed or not run
-----------------

The top's mutant check fails at 23 of 30, against 26. Five of the seven
survivors are root-gate terms that only keep a gate open or close it an
edge sooner, and two are logic that no legal input reaches. Reaching the
bar needs the proof to settle them or a sign-off bench that can see the
gated clocks, and no change to the testbench or its cases was made for
them.

The root gate check runs on the RTL only, in ``make check-root-gates``. It
is not in the sign-off bench, so gate-level simulation and the mutant runs
do not see it.

Assertion-only checkers bound into ``rsmp_clock_root`` and the nine modules
that form terms were tried as well, in a file kept out of synthesis (the
top's synthesis stamp and ``1_synth.v`` stayed the same byte for byte).
They caught the five root-gate survivors and control survivor 100 on the
RTL, but the sign-off mutant runs simulate Yosys's flat netlist of the RTL,
read with ``--ignore-assertions`` and with only the ports kept, so no
checker is in them. With the files in the design, the draw moved and the
check gave 25 of 30 without any of them firing:

.. code-block:: none

   FAIL  mutants      1 of 2 items passed, 570 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The checkers were not kept, because they change the draw without reaching
it. The top's mutant check stands in ``signoff/pending`` with a reason that
starts with ``tool:``, and ``make check-root-gates`` stands in for it.

The check was run again with sign-off 1.6d on commit 6c7c550 (``signoff
run signoff/rsmp_top.toml --only mutants``, its own output folder) and gave
the same draw and the same verdict, with the same five root-gate survivors
(18, 20, 23, 24 and 28):

.. code-block:: none

   OPEN  mutants      1 of 2 items passed, 309 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Each mutant's equivalence proof runs under ``prlimit --cpu=20`` (the
command line beside its log), and its log ends empty for these five. A
second run with the configuration's ``patience`` raised from 4 to 16, in a
scratch copy, gave the same result in 308 s with the same 20 s limit on
every proof, so the setting does not reach the proofs; ``patience`` stays
at 4.

Layout and sign-off
-------------------

The layout with the root gates is run T11 (tile of S5). Its tree, ECO
rounds and sign-off are in the run record Top clock tree (sections Tree
below the root gates, ECO rounds routed afresh and Sign-off of T11). Its
whole sign-off S13 (commit 170e49b) ends:

.. code-block:: none

   FAIL  clocks       15 of 16 items passed, 483 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.55877 ns (at most 0.5), u_feed.u_feeder3.next_rule[6]$_DFF_PN0_/CLK at 4.753, mean 4.194; 1 of 187 port registers over
   SIGNOFF FAIL rsmp_top (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, faults, record

The port-skew row was added to ``signoff/pending`` after that run started.
``make check-idle-power`` on T11's final netlists and parasitics:

.. code-block:: none

   PASS gated_flops: 18710 of 18792 flops (99.6%) behind clock gates, 4 tile copies, at least 95%
   slow idle: clock parts add up to 1.983 mW, the clock group is 1.983 mW
   PASS idle_power slow: idle 2.432 mW is 3.1% of full load 77.607 mW (limit 15% at the slow corner)
   INFO idle_power typical: idle 2.767 mW is 2.9% of full load 94.183 mW (limit 15% at the slow corner)

.. list-table:: Before and after the root gates (slow corner unless stated)
   :header-rows: 1

   * - Figure
     - T10 (S9, own checks)
     - T11 (S13, own checks)
   * - standard-cell power at idle
     - 20.37 mW, 26.6% of full load
     - 2.43 mW, 3.1% of full load
   * - clock network at idle
     - 19.38 mW
     - 1.98 mW
   * - top's trunk at idle
     - 6.26 mW (411 cells)
     - 1.90 mW (131 cells)
   * - tile 0's trunk at idle (180 cells)
     - 2.651 mW
     - 0.001 mW
   * - standard-cell power at full load
     - 76.66 mW
     - 77.61 mW
   * - flops behind a clock gate
     - 98.8% of 18,740
     - 99.6% of 18,792
   * - clock tree cells at the top
     - 1,703
     - 1,813
   * - clock gates at the top
     - 217
     - 229
   * - setup
     - +0.060 ns
     - +0.019 ns
   * - hold, slow and fast
     - +0.073 ns, +0.008 ns
     - +0.068 ns, +0.002 ns
   * - port-register spread of ``clk``
     - 0.757 ns, 15 of 185 over
     - 0.559 ns, 1 of 187 over
   * - cells at the top (logic, flops, repair, hold, ties, diodes)
     - 20,728
     - 21,645

The cell counts are ``scripts/cell_classes.tcl`` on each final database.
Not run on T11: ``make handoff`` and a ``--release`` sign-off.
