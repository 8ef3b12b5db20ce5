Line spacing in the workload
============================

The top bench's workload (a 65-line swath and a 1-line swath, slope 1/32,
spread 1) measures the spacing of line ends, a line ending when its last
pixel has left on all four lanes. The locked goal ``bench_line_cycles`` is
the largest spacing, at most 512 cycles. At commit f56c53b
(``signoff run signoff/rsmp_top.toml --only lock,design,bench``) the run
gave:

.. code-block:: none

   line ends 511 to 513 cycles apart over 63 steady-state lines
   ref_ready low in 0 of 66560 cycles with ref_valid high
   FIGURE line_cycles 513
   FIGURE line_cycles_mean 512

The input stream was never held back, so the mean rate was kept. A tile was
paced by its columns, and a line ended as soon as the last column that its
last pixel reads had passed the vertical filter. That column moves by one
with ``dx`` at the strip's east edge from one line to the next, so one
spacing became 513 cycles and the next 511.

The accumulator now holds the last pixel of every line until the column
input has counted the line's column 511. The hold clears the permission
register that samples ``pix_ready``, so the issue and pop terms of the
position loop are unchanged and the issue-to-pin latency is the same. Line
ends then follow column 511 of each line, which the feeders send every 512
cycles. At commit f02e643, where the tile RTL was last changed, the same
command gave:

.. code-block:: none

   line ends 512 to 512 cycles apart over 63 steady-state lines
   ref_ready low in 0 of 66560 cycles with ref_valid high
   FIGURE line_cycles 512
   FIGURE line_cycles_mean 512

.. list-table::
   :header-rows: 1

   * - Figure
     - f56c53b
     - f02e643
   * - top workload, line spacing
     - 511 to 513 cycles
     - 512 cycles
   * - top workload, ``ref_ready`` low with ``ref_valid`` high
     - 0 cycles
     - 0 cycles
   * - tile ``test=latency``, issue to ``pix_valid``
     - 7 cycles
     - 7 cycles
   * - tile ``test=workload``, worst column bus time within 1/32
     - 512 cycles
     - 512 cycles
   * - tile ``test=workload``, first column to last pixel
     - 7,171 cycles
     - 7,176 cycles

The tile figures at f02e643 are from ``signoff run
signoff/rsmp_tile.toml --only lock,design,bench,coverage,mutants``, and those
at f56c53b from the same bench built with Verilator as that command builds
it. The tile workload's last line ends 5 cycles later, because its last pixel
now waits for column 511. The top workload's spacing limit was lowered from
514 to 512 cycles.

The tile bench checks that every line's last pixel leaves ``pix_data`` at
least 9 cycles after its column 511 was on ``col_data``, and in its rate runs
that the pixel is not held longer than that or 2 cycles after pixel 478.
With the hold taken out of the permission register by a local edit, which
was then reverted, 10 of the 12 tile runs failed that check, for example in
``test=workload``:

.. code-block:: none

   error at cycle 1492: last pixel of line 1 left before its column 511 had been taken
   BENCH FAIL: 14 errors

The two runs with patterns of ``pix_ready`` passed, because in them no last
pixel was ready before its column 511.

At f02e643 both levels pass ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` (tile and top). The tile's benches
catch 26 of 30 mutants and 18 of 20 in control logic, and the top's 26 of 30
and 18 of 20. Neither draw falls in the hold, but the tile's draw at
9aa97bc held one (``active && last_next`` stuck at 1), and the bench caught
it. Five hand-made mutants of the hold were run on the tile bench, and four
failed it. The fifth dropped the ``active`` term, which passed every run
because the pixel counter reads 0 or 480 outside a line. The term was
redundant and was removed at f02e643.

Not checked: the tile has not been synthesized, placed or routed with the
hold, so the tile's sign-off run S3, the top's layout T6 and its sign-off run
S4 predate it. The timing of the new permission path, equivalence and
gate-level simulation were not run. At slopes beyond 1/32 the accumulator
can fall behind its columns, and the line end is then set by the
accumulator, not by the hold.
