Line spacing in the workload
============================

The top bench's workload (a 65-line swath and a 1-line swath, slope 1/32,
spread 1) measures the spacing of line ends, a line ending when its last
pixel has left on all four lanes.

.. code-block:: none

   line ends 511 to 513 cycles apart over 63 steady-state lines
   ref_ready low in 0 of 66560 cycles with ref_valid high
   FIGURE line_cycles 513
   FIGURE line_cycles_mean 512

The input stream was never held back, so the design keeps the rate of one
line in 512 cycles. Single spacings vary because a tile is paced by its
columns, and the last column that a line reads moves by one with ``dx`` at
the strip's east edge from one line to the next. The figure is the largest
spacing, as defined for the locked goal ``bench_line_cycles`` (at most 512),
which it misses by one cycle. The miss stands in ``signoff/pending``.
