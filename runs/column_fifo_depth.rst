Column FIFO depth
=================

The tile bench measured 516 cycles of column-bus time for a strip line at a
slope of -1/32 with a column FIFO of 16 entries. At a negative slope
the tile pops fewer columns than arrive, so the FIFO fills, the feeder runs
out of credits, and the line cannot be recovered within its 512 cycles. An
idealized tile with the shortest credit loop still needed 513.

The FIFO was raised to 32 entries (the specification's Tile section derives
the figure: 20 columns gained over a line plus about 10 in the credit loop).
The bench's limit was then applied to every line within a slope of 1/32,
negative ones and those after a steeper line included.

.. list-table::
   :header-rows: 1

   * - Column entries
     - Worst line within 1/32
   * - 16
     - 517 cycles (``FIGURE line_cycles 517``, fails)
   * - 32
     - 512 cycles (``FIGURE line_cycles 512``)

From a fresh start, the -1/32 lines left at least 11 credits unused. After a
steeper line the feeder sits at 0 credits, but the tile's one-per-cycle
credit return still keeps the line at 512, so the margin there is thin. The
FIFO pointers wrap, so the depth must be a power of two.
