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

Line ends near ``dx`` = 8 at slopes within 1/32
-----------------------------------------------

The accumulator also falls behind its columns at slopes within 1/32, in a
line that starts near ``dx`` = 8 and falls and rises again, so there too
the accumulator, not the hold, can set the line end. Its first pixel waits for column
``16 + floor(dx) + HTAPS/2`` of its window, and from there each step up of
``floor(dx)`` costs a cycle while each step down saves a column but no
cycle. The specification (Pixel order and throughput) derives the delay after
the hold as ``floor(dx0) + U + HTAPS/2 - 14`` cycles, at most ``HTAPS/2``, and
the lanes' separation as at most ``2 + HTAPS/2`` cycles. Its earlier text gave
3 cycles and the input's spacing of line ends, and counted a strip line's
cycles without the wait for the first window.

Scratch runs on the RTL of commit 0856db8 used the top bench built with
Verilator as sign-off builds it, with a local case of two 160-line swaths at
full rate, ``pix_ready`` high, ``dy`` = 0, the reset coefficient table, and a
print of each lane's line ends; neither the case nor the print is in the
tree. Swath 0 has ``dx`` = 0 in patches 0 to 18 of patch rows 0 and 2, then
512, 1024, 1536, 2047, 1535, 1023, 511, 511, 1023, 1535, 2047 (1/256 pixel),
and 0 in row 1. Swath 1 has, in every row, 2047 in patches 0 to 7, then 1535,
1023, 511, 100, 612, 1124, 1636, and 2047 in patches 15 to 29, so that strip 1
falls from 7.996 to 0.391 pixels and rises to 7.168 (``floor(dx0) + U`` =
14). HTAPS = 8 was a local edit of the package, reverted. Both swaths had
every pixel right (0 failures).

.. list-table::
   :header-rows: 1

   * - Swath
     - HTAPS
     - Lanes 1 to 3 after lane 0, cycles
     - Line ends of all lanes, from line 2
   * - 0
     - 4
     - +1/+2/+4 in lines 0 to 39 and 153 to 159, +1/+2/+3 in 40 to 152
     - 511 once, 513 once, else 512
   * - 0
     - 8
     - +1/+2/+6 in lines 0 to 39 and 153 to 159, +1/+2/+4 in 40 to 47 and
       145 to 152, +1/+2/+3 in 48 to 144
     - 510, 511, 513 and 514 once each, else 512
   * - 1
     - 4
     - +3/+2/+3 in every line
     - 512
   * - 1
     - 8
     - +5/+2/+3 in every line
     - 512

Lane 3 in swath 0 is 1 cycle late at four taps and 3 at eight
(``floor(dx0) + U`` = 13), and lane 1 in swath 1 2 and 4 (14), as derived.
No run here reached the derived spacing of a lane's line ends,
``512 ± HTAPS/2``: the widest seen is 511 to 513 at four taps and 510 to 514
at eight.
