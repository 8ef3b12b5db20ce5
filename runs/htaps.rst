Cell count and HTAPS
====================

The tile was synthesized with the project's own script (``flow/synth.tcl``)
at each accepted horizontal filter length, on scratch copies of the
package. Cells are counted without buffers and ties, as the sign-off size
check counts them.

.. list-table::
   :header-rows: 1

   * - HTAPS
     - Cells
     - Cells with buffers
     - Flops
     - Area (um2)
   * - 4
     - 23,039
     - 24,792
     - 3,821
     - 385,633
   * - 6
     - 23,704
     - 25,485
     - 3,265
     - 370,461
   * - 8
     - 29,206
     - 37,413
     - 4,629
     - 538,612

Four taps come nearest the planned 17,000 cells, by 665 cells over six, so
``HTAPS`` was set to 4. Four taps add the 64-entry horizontal table (640
flops) and remove two multipliers, so the tile has fewer cells but 4% more
area. A quick synthesis with a plain ``abc -D 8000`` gave 16,226 cells at 4
and 16,233 at 6, which would have favoured six by 7 cells. The project's
script maps for delay and is the count that the flow and sign-off see.

All settings lie 35% or more above the planned count, so the specification
now carries the synthesized figure, and the floorplan is derived from the
synthesized area.
