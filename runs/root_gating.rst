Root clock gates in the RTL
===========================

An implementation of the plan in Root clock gating placed an
``rsmp_clock_root`` at the head of every tile, every feeder, the feed, the
offsets, the interpolator and the pixel lanes of the top, with the activity
terms and hang-overs of the plan's table. The tile RTL was unchanged. The
implementation was made on the RTL as it stood before the tile's hold of a
line's last pixel and the interpolator's register stages, so it predates
both. Both levels were run with
``signoff run --only lock,design,bench,coverage,mutants``. The
implementation is not in the design, because the top's mutant check failed
and no synthesis by make, layout or power run was made on it.

Checks
------

The top carried immediate assertions for the rules that the enables keep.
The tile's ``clk`` had to pass every edge that carries a column, a parameter
transfer, a coefficient write or a read-back, and the feeder's clock every
edge that carries ``col_credit``. Beats and items had to reach a feeder, and
credits the lane stages, only on edges of the receiving branch's clock
(``rsmp_feed``). Every root had to be open for its hang-over after
``core_rst_n`` rises and to pass every edge while ``scan_en`` is high
(``rsmp_clock_root``), and every root enable had to be low once no port had
moved for 512 cycles (``rsmp_top``).

Two runs were added. ``test=gating`` on the top plays three short swaths
with pauses of 2 to 40 cycles in ``ref_valid``, one swath's offsets 2,000
cycles before its reference lines and another's after its first lines, a
3,000-cycle stall of ``pix_ready`` in the second line of a four-line swath,
and shift edges at idle. ``test=stops`` on the tile, an extra bench with the
case ``tile_offsets`` and seed 6, stops ``clk`` in random gaps wherever the
tile clock rule allows it and fails if ``clk`` stops in fewer than 1,000
cycles. Neither run nor any of the assertions is in the repository's benches.

Each check was seen to fail once on a temporary edit of the RTL or the bench,
which was then reverted:

.. list-table::
   :header-rows: 1

   * - Edit
     - Run
     - Result
   * - tile root without the feeder's column terms
     - ``test=gating``
     - assertion, tile enable low with a column on the bus
   * - feeder root without ``credit != COLUMN_ENTRIES`` and ``credit_in``
     - ``test=gating``
     - assertion, ``col_credit`` with the feeder's root closed
   * - tile roots with a hang-over of 1
     - ``test=gating``
     - assertion, tile enable low 2 cycles after the reset release
   * - root gates with the test enable tied low
     - ``test=gating``
     - assertion in ``rsmp_clock_root``, no edge in shift
   * - tile term on a held ``prm_valid`` (G3 as first planned)
     - ``test=gating``
     - assertion, roots open after 512 quiet cycles
   * - feeder terms from the stage outputs only (G1 as first planned)
     - ``test=gating``
     - assertion in ``rsmp_feed``, a beat on a closed feeder
   * - feed root without the feeders' write and retire (G2 as first planned)
     - ``test=gating``
     - assertion in ``rsmp_feed``, a credit on a closed feed branch
   * - tile bench with a hang-over of 1, or without the credit rule
     - ``test=stops``
     - wrong pixels against the model

The G2 edit passes ``test=workload``, because there the writes never pause
for longer than the hang-over while beats are held. Only ``test=gating``
catches it.

Results
-------

.. code-block:: none

   rsmp_tile
   PASS  bench        15 of 15 items passed, 59 s
   PASS  coverage     5 of 5 items passed, 60 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 197 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

   rsmp_top
   PASS  bench        16 of 16 items passed, 109 s
   PASS  coverage     9 of 9 items passed, 146 s
   FAIL  mutants      1 of 2 items passed, 779 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL rsmp_top (not signed off): 4 passed; failed: mutants

The tile's bench has its 12 runs and ``test=stops``, and the top's has its
12 runs with ``test=gating``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Leaf gates only
     - Root gates
   * - top mutants, all
     - 26 of 30
     - 23 of 30
   * - top mutants, control
     - 19 of 20
     - 17 of 20
   * - workload line spacing (largest, mean)
     - 513, 512
     - 513, 512
   * - flops behind a gate of either level, synthesized netlists
     - 18,315 of 18,531 (98.8%)
     - 18,497 of 18,579 (99.6%)

The line spacing of 513 in both columns belongs to the older RTL, before the
tile's hold of a line's last pixel.

Surviving mutants
-----------------

The top's survivors, from the mutants report:

.. code-block:: none

   survivor 1 (all): rtl/tile/rsmp_tile_segment.sv:52: u_tile0.u_column.u_segment.load_slope[9] stuck at 0
   survivor 17 (all): rtl/top/rsmp_feeder_lines.sv:37: bit 1 of 'slots[lane] - 2'(take)' stuck at 1
   survivor 18 (all): rtl/top/rsmp_feed.sv:315: u_feed.u_feeder3.item_valid stuck at 0 ... in the logic of u_feed.feeder_activity
   survivor 20 (all): rtl/top/rsmp_ofs_intake.sv:124: u_offsets.u_intake.word_valid inverted in 'accept | word_valid'
   survivor 23 (all): rtl/common/rsmp_clock_root.sv:27: bit 0 ... stuck at 1 in 'count <= COUNT_WIDTH'(HANG_OVER);', in the logic of u_offsets_root.count
   survivor 24 (all): rtl/top/rsmp_top.sv:125: u_offsets.u_interp.prm_valid[3] stuck at 1 in 'prm_offer[tile] | prm_valid[tile]'
   survivor 28 (all): rtl/top/rsmp_offsets.sv:118: u_offsets.interp_activity stuck at 1
   survivor 92 (control): rtl/top/rsmp_interp.sv:514: u_feed.u_lines.line_ready stuck at 1 in '~line_ready'
   survivor 99 (control): rtl/top/rsmp_feeder.sv:433: ... inverted in 'assign activity = write_go | read_go | ...'
   survivor 105 (control): rtl/top/rsmp_feeder.sv:247: 'assign control_active = read_go | write_go | item_valid' stuck at 1

Three survivors were there before the change (the slope bit of tile 0, the
feeders' item slots and the interpolator's ``line_ready`` hold). The others
are in the new gating logic. Four only keep a root gate open longer (the
offset intake's ``word_valid`` inverted, the offsets hang-over reloaded with
5 instead of 4, tile 3's held parameter word and the interpolator's terms
stuck at 1), and one removes a stage output whose D input is already a term.
The control draw adds the activity of feeder 1 and the leaf enable of
feeder 0. None of them changes what a port shows, but the equivalence proof
does not settle them on the top within its time, so they stay survivors and
the check fails. The top catches 23 of 30 against 26 before the change, and
the bar is 85%.

Not run
-------

The gated-flop figures come from ``scripts/gated_flops.py``, changed so that
every flop of a tile whose ``clk`` pin is driven by a gate counts as gated.
The tile's netlist was synthesized from its own RTL. The top's came from a
direct Yosys run of ``flow/top/synth.tcl`` on the tile views of an existing
build, because ``make top-synth`` also rebuilt the tile's layout for its
views and was stopped. So the synthesis count was not made by make, and
``make check-gating`` was not run.

No layout was built with the root gates. No sign-off check beyond lock,
design, bench, coverage and mutants was run, and ``make check-idle-power``
was never run on netlists with the root gates, so the idle figure of 5.3%
stays an estimate and the design's measured idle power is still 26.2% at the
slow corner (run T6). The findings G4, G5 and G6 are rules for the timing
constraints, the scan step and the clock tree step, which were not changed,
so no run covers them.

``test=stops`` on the case ``tile_stalls`` with seed 6 ends with 2 of 32
credits outstanding also when the clock never stops, because its final check
comes before a feed pause has ended. The extra bench therefore uses
``tile_offsets``.
