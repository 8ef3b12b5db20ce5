Interpolator pipeline
=====================

In the whole sign-off run S4 the routed top missed setup at the slow corner
by 0.368 ns on six endpoints of the interpolator (``dy_floor`` and
``dx_sum``). The worst path left ``data_parity`` on the branch of the
sequence clock gate and ended at ``dy_floor[3]`` on the branch of the data
clock gate. In one cycle it selected the patch from the store word, through
a buffer tree of the select, multiplied by the row weight and added the
product to the running sum. The lines below are from that run's setup
report.

.. code-block:: none

   5.0707 ^ u_offsets.u_interp.data_parity$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  12.7919 ^ u_offsets.u_interp.dy_floor[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
  12.7197 ^ u_offsets.u_interp.dy_floor[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  -0.3679   slack (VIOLATED)

The data path was 7.72 ns, and the capture clock arrived 1.05 ns before the
launch clock. The same path read 8.10 ns with ideal clocks on the placed
database, where repair had left it at -0.010 ns.

The vertical arithmetic now has four stages: the patch and weight are
registered (``dx_operand``, ``operand_weight``), the sample is multiplied by
weight bits 3 to 0 and by bits 6 to 4 (``dx_low``, ``dx_high``), the two
partial products are added (``dx_product``), and the centre's value is the
sum of its two products. The first product of a centre is held in its own
bank (``dx_first``), so that the row select drives the gate enables rather
than the carry chain. The edge product of a strip's first and last column
is registered (``floor_product``) before the add that gives the edge floor.
Every new register is behind its own clock gate, enabled by the valid of
the stage before it.

A centre now reaches its tile 6 cycles after its second read, 3 more than
before, and the interpolator spends 93 cycles of the 512 on a line. Both
figures are counted from the RTL in the specification's section on the
interpolator and offset store. The top testbench's runs ``test=spread`` and
``test=offsets``, with a counter bound to the interpolator outside the
repository, gave 93 cycles as the shortest time from a line's start to its
item (67 and 97 lines). The check that holds the second read until
the tile's bus register is empty stays sound up to 7 cycles.

Figures
-------

The unchanged RTL (commit f56c53b) was placed again with ``make top-synth``
and ``make top-place THREADS=4`` on the routed tile's views, and its twelve
worst interpolator paths matched those of the previous ``4_place.odb`` to
the picosecond. The changed RTL was built the same way at commit 457e9da. Each figure is the arrival of the worst path from an
interpolator register into the group, with ideal clocks and placement
parasitics at the slow corner, read by ``scripts/interp_paths.tcl``::

   ODB=build/top/4_place.odb SDC=constraints/rsmp_top.func.sdc TILE_VIEWS=build/tile \
     BUILD_DIR=build/top THREADS=4 FLOW_DIR=flow openroad -exit scripts/interp_paths.tcl

.. list-table::
   :header-rows: 1

   * - Group
     - Before (ns)
     - After (ns)
   * - ``dx_operand``, ``dy_operand``
     - none
     - 1.85
   * - ``dx_low``, ``dy_low``
     - none
     - 5.83
   * - ``dx_high``, ``dy_high``
     - none
     - 4.80
   * - ``dx_product``, ``dy_product``
     - none
     - 5.04
   * - ``dx_sum``
     - 8.10
     - 6.05
   * - ``dy_floor`` (``dy_sum[17:14]``)
     - 7.99
     - 5.72
   * - ``dmin``, ``dmax``
     - 3.66
     - 2.26
   * - ``edge_slope``
     - 6.52
     - 7.74
   * - ``floor_product``
     - none
     - 7.77
   * - ``start_floor``, ``end_floor``
     - 7.98
     - 5.78

.. list-table::
   :header-rows: 1

   * - Netlist
     - Interpolator flops
     - Top flops behind gates
     - Top cell area (um2)
   * - before
     - 184
     - 3,195 of 3,243 (98.5%)
     - 280,383
   * - after
     - 393
     - 3,404 of 3,452 (98.6%)
     - 290,075

The whole placed top went from -0.010 ns (TNS -0.010 ns) to +0.097 ns
(TNS 0) of setup slack, and its standard-cell area from 348,154 to
361,419 um2, read with OpenSTA on each ``4_place.odb`` in the same way.
Flops behind gates are from ``scripts/gated_flops.py`` on ``1_synth.v``.
With the four tiles the project's count is 18,524 of 18,736 (98.9%). Cell
area is the synthesis report's.

The paths into the sum fell from 8.10 to 6.05 ns, but no stage reached the
aim of well under 5.5 ns. The 18-bit sum is mapped as a ripple of about
30 cells, which suggests that ABC recovers area on every cone up to the
depth of the top's longest path. The project's ABC script does not read the
``-D`` target, and a synthesis of the changed top with ``CLOCK_PERIOD=5.5``
(``flow/top/synth.tcl`` run by hand into a scratch folder) gave the same
cell area, 290,075 um2.

The strip edge paths did not improve. The delivery into ``edge_slope``
(tile select, bus-register select and a 19-bit subtract) and the 19 by 6
multiply into ``floor_product`` are both about 7.7 ns, and the first of
them is 1.2 ns longer than before in the newly mapped netlist. They
launch and capture on the result, edge and floor gates, which S4 did not
list as failing.

Not checked
-----------

The changed top was not taken through the clock tree, routing, the ECO or
sign-off timing, so the effect on the 1.05 ns skew between the gate
branches and on hold is not known. Equivalence and gate-level simulation
were not run. The four-state simulation (``make check-xprop``) passes.

The top's testbench passes under ``signoff run signoff/rsmp_top.toml --only
lock,design,bench,coverage,mutants`` at commit 226af18, and the tile's,
whose RTL did not change, under ``--only lock,design,bench``. One new
mutant survives, the removed reset of ``floor_end``. That register is
loaded in the cycle before every assertion of ``floor_valid`` and is read
only under ``floor_valid``, so the mutant does not change the ports and no test
can catch it.
