Top placement
=============

The top was first placed on a stand-in tile view, then on the tile's real
views (772.32 x 897.54 um at ``HTAPS = 6``).

On the stand-in, setup missed by 0.22 ns, and every failing path ran from an
SRAM read output to a feeder capture register. The SRAM's clock-to-output is
6.6 ns at the slow corner, so the capture register has to sit at the pin,
and the placer had left some of them over 100 um away.

On the real views, timing-driven global placement diverged. The log showed
HPWL rising to 4e7 um and 23,573 repair buffers, and detailed placement
stopped with ``DPL-0036`` and 1,712 cells not legalized. Plain global
placement also diverged below about 20% overflow, at a point that moved with
the thread count. The cause was not found. Stopping at 30% overflow placed
the design, with a mean legalization move of 14.1 um, but setup missed by
2.31 ns, on an interpolator path of 35 logic levels (``dy_floor``).

Two changes followed. The cell that reads each SRAM output and its capture
register are now found by netlist query and fixed in the row level with the
pin, just outside the 14 um pin-edge keep-out (560 cells). Detailed placement
is followed by ``repair_timing -setup`` and a second legalization, with the
case analysis on ``scan_en`` lifted during electrical repair so that its
net is buffered (it had reached 216 loads and a 12.7 ns slew).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Note
   * - stand-in tile
     - -0.220 / -1.40
     - -0.400
     - SRAM capture paths fail
   * - real views, timing-driven
     - not reached
     - not reached
     - ``DPL-0036``
   * - plain, stopped at 30% overflow
     - -2.309 / -30.5
     - -0.437
     - interpolator path
   * - capture cells fixed, setup repair
     - +0.003 / 0.000
     - -0.424
     - capture distance 46.1 um at most

Hold is left to the clock-tree stage, where the SRAMs are clocked early and
delay cells are added. 27 electrical violators remained (fanout 10 against 8
on about 20 nets, two slews of 2.66 ns against 2.51 ns). The placer's
divergence is still unexplained.

Clock tree and global routing
-----------------------------

On the routed tile's views, the top's clock tree reached a mean register
arrival of 3.59 ns for ``clk`` at the slow corner, the tiles' registers at
3.73 to 3.94 ns (clock pins at 2.04 to 2.26 ns plus 1.69 ns of insertion
delay from their views), the SRAMs 0.47 to 0.89 ns ahead of their registers,
and ``cfg_clk`` at 3.57 ns behind 13 delay cells. Setup after the tree was
-1.11 ns, with hold +0.135 ns slow and +0.047 ns fast.

Global routing then left an overflow:

.. code-block:: none

   Metal3          483299        159647           33.03%             3 /  1 / 1563
   Metal5          583985         86947           14.89%             4 /  1 / 1031
   Total          1769584        477943           27.01%             9 /  7 / 2810

Most of it lies across feeder 0's west SRAM (x 250 to 466 um, y 1,250 to
1,700 um). Cells of the west column, the interpolator among them, were
placed just east of that SRAM, so their nets cross it, and over the SRAM the
1,274 via stacks from the TopMetal1 straps to its Metal4 stripes leave few
Metal5 tracks. The route was let run with the congestion allowed, and its
result was not reached when this record was written. The fix belongs in the
floorplan: a placement region that keeps the west column's logic west of
the first SRAM pair, or fewer strap vias over the SRAMs.
