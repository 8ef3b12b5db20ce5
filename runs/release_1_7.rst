Release 1.7
===========

Release 1.7 mends the pixel lanes' permission to the tiles and lays the whole
design out again. With ``pix_ready`` low in one cycle of every 32 and every
offset 0, a lane of release 1.5 ended a line every 672 cycles against 512.
The permission fell as soon as two of the lane's 12 entries were held, and
the pixels issued after it rose took the 9 cycles of the loop to arrive while
the pin register ran empty, so each low cycle cost a lane about ten cycles.
The permission now counts the permissions still in flight (the permission
register and its last seven values) with the entries held and the pixel
arriving, and stays high while all of them and the new one fit in the 12
entries (specification, Pixel ready loop).

Runs
----

The RTL change is commit fe1b680. T22 built the tile from the sources in the
working checkout at 644723b (the tile's inputs are unchanged), and the
top from a fresh checkout of fe1b680, in one ``build/`` folder at 8 threads.
The release commit 6858251 adds the testbench, the lane proof and the
documents, and changes no input of a layout stage, so its ``make -k signoff
SIGNOFF_RECORD=--record`` in a fresh checkout on T22's folder rebuilt no
stage and ran both sign-off runs (S52 tile, S53 top), the agreement, the own
checks, the hand-off views and the island lists, in 54 min 32 s. T23 built
the whole design again from an empty folder, and the release bars were run
on it (section Repeat build and release bars).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (T20, S47)
     - Release 1.7 (T22, S53)
   * - top setup, slow
     - +0.068 ns
     - +0.041 ns
   * - top hold, slow / typical / fast
     - +0.020 / +0.018 / +0.020 ns
     - +0.036 / +0.042 / +0.025 ns
   * - flat hold, fast
     - +0.020 ns
     - +0.023 ns
   * - top placed cells
     - 22,861
     - 23,249
   * - idle power, slow
     - 3.9% (3.149 of 80.548 mW)
     - 4.0% (3.249 of 81.104 mW)
   * - top IR drop
     - 0.079%
     - 0.090%
   * - line with ``pix_ready`` low one cycle in 32
     - 672 cycles
     - 512 cycles

The flow's lines on the routed top before its ECO rounds and after them::

  5_3_route: slow setup slack -0.448 tns -3.035, hold slack -0.127 tns -0.176 ns
  6_final: slow setup slack 0.041 tns 0.000, hold slack 0.036 tns 0.000 ns
  6_final: fast setup slack 2.585 tns 0.000, hold slack 0.025 tns 0.000 ns

The paths at -0.448 ns ran from the interpolator's ``floor_left[0]`` to the
``end_floor`` and ``start_floor`` registers of each tile's parameters, and
the ECO rounds repaired them by resizing. The verdicts::

  SIGNOFF PASS rsmp_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN rsmp_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The mutant runs drew 30 mutants from the mended RTL, and the seven that
survive are those of release 1.5 (1, 2, 18, 19, 21, 24 and 28), 23 of 30 against 26. One drawn
mutant lies in a lane (12, ``pix_valid`` inverted) and is caught.

Checks
------

``test=backpressure`` failed on the lane of release 1.5 (672 cycles at zero
offsets, 544 to 601 at slopes of 1/32) and passes on the mended lane (512).
``make check-lane-proof`` passes by k-induction in about a second and failed
on a copy whose permission allowed 12 entries without a take (a BMC
counterexample at cycle 15). ``make check-root-gates`` fails in all 12 runs
on a copy of the lane without the history term in its busy output.

Not done: a line-rate run at HTAPS = 8 (the derived figures of the
specification at eight taps come from scratch runs).

Repeat build and release bars
-----------------------------

T23 built both levels from a fresh clone of commit 8ad00e2 into an empty
``build/`` with ``make -k signoff SIGNOFF_RECORD=--record THREADS=8`` in
2 h 50 min: the tile's stages took 19 min, the top's 103 min (routing 38 min
and the ECO rounds 51 min of them), and the rest went to both sign-off runs, the agreement, the
own checks, the hand-off views and the island lists. Commit 8ad00e2 changes
no RTL, constraint or flow stage of the layout from T22; it changes the list
of worst endpoints that the final stage writes (below).

Every file of T23's tile and top folders equals T22's, byte for byte, except
the stamps, which hash the flow scripts and so changed with
``flow/common/endpoints.tcl``, and the top's ``6_final_endpoints.tsv``, which
that script writes. The 48 hand-off files are equal too. The final views:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits), T22 and T23
   * - ``top/6_final.odb``
     - ``41e71f0928ca0d25``
   * - ``top/6_final.gds``
     - ``0b6dec033ce38015``
   * - ``tile/6_final.odb``
     - ``e7366a73b8fe47de``
   * - ``tile/6_final.gds``
     - ``0c2e818aa79a74ba``

The sign-off runs of T23 (S54 tile, S55 top) gave the verdicts and figures of
S52 and S53, and ``--record`` wrote a ``runs/signoff.csv`` equal to the
committed one::

  SIGNOFF PASS rsmp_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
  SIGNOFF OPEN rsmp_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

T22's list of worst endpoints kept the first ten outputs that its searches
met, so at slow setup it missed every ``clk`` output and ``make agreement``
showed +7.642 ns against sign-off's +2.056 ns. On T23 the agreement reads::

  slow   output_setup    +2.0564   +2.0564    -0.0000
  fast   output_hold     +0.1591   +0.1590    +0.0001

``signoff run --release`` ran on T23's folder from a checkout of commit
0856db8, which adds a top bench case and the flow gate's ``scan_out`` rule
and changes no layout input, each level with its own ``--out``:

.. code-block:: none

   S56: SIGNOFF PASS rsmp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   S57: SIGNOFF FAIL rsmp_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The release bars fail every pending item, so the top fails on the mutant
tool item alone (23 of 30, the same seven survivors, 990 s into the run);
the lock, the record comparison against ``runs/signoff.csv`` and the levels
check pass. The tile's run took 9 min, the top's 17 min.
