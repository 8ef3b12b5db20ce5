First whole sign-off of the tile
================================

The tile at ``HTAPS = 4`` was carried from the spread placement (P8)
through scan stitching, the clock tree, global and detailed routing,
antenna repair, fill, extraction and GDS, and the whole ``signoff run`` was
made on it (run S1).

.. code-block:: none

   FAIL  slack        38 of 39 items passed, 143 s
           fail setup/func/slow_1p08V_125C: -0.24015 ns (at least 0), u_params.setup_state[2]$_DFF_PN0_/Q to dx_slope[37]$_DFFE_PN0P_/D; 8 of 7880 endpoints miss, by 1.016 ns in all
   PASS  lvs          8 of 8 items passed, 168 s
   PASS  drc          3 of 3 items passed, 466 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rsmp_tile (not signed off): 26 passed; failed: slack, record

Every other check passed, among them gatesim (24 runs), equivalence, rtl,
crossings, routing (0 violations), antenna, grid, IR drop (0.036%, against
the tile's 1%), electrical and clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow / typical / fast (func)
     - -0.240 / +3.313 / +4.370 ns
   * - hold slack, slow / typical / fast
     - +0.125 / +0.067 / +0.008 ns
   * - clock latency, skew, slew (typical)
     - 2.13 ns, 0.30 ns, 118 ps
   * - placed cells, cell area, utilization
     - 28,744, 511,516 um2, 70.1%
   * - wire length
     - 1,376,315 um
   * - power in the tile bench's workload
     - 14.2 mW
   * - mutants
     - 90% of 30, 90% of 20 in control

The failing paths are the line setup of the parameter store (the slot
select of ``u_params`` through the centre multiplexers and the slope
subtractor into ``dx_slope``), the same path that placement first showed.
The flow's own timing after extraction had read +2.14 ns there, on the
nominal extraction, while sign-off reads max RC at the slow corner. The ECO
stage, which should repair it on the routed database, stopped in its
incremental detailed route:

.. code-block:: none

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(97.92, 950.04) end=(98.4, 949.62), layer Metal2 on net coef_rdata[9]

so the run went on from the routed database without it. The record check
needs a row in ``runs/signoff.csv``, which only a recording run writes.

Two flow faults were found and fixed on the way. The clock tree's split
buffers took the names of the nets that they drive, and Yosys rejected the
final netlist (``Cannot add cell ... because a signal with the same name was
already created``), so the final stage now renames such instances. The final
stage's power report needed a corner with two corners loaded (STA-0103).

Second run
----------

Two causes were found on the first run's reports. Long nets on weak gates
stayed under the 2.5 ns slew limit in the global-route estimate, so nothing
buffered them, and after extraction one ``o21ai_1`` cost the ``dx_slope``
path 0.96 ns while a ``nor4_1`` clock-gate enable reached 2.8 ns. Global
routing now runs ``repair_design -slew_margin 70``, and setup after routing
went from -0.164 ns to +0.017 ns at max RC. The ECO stopped with DRT-1010
because extracting in the same session rewrites the wires and drops the
router's patches; extraction now runs in the route stage after the database
is written, and the ECO reads those parasitics and repairs setup by sizing
and pin swaps (8 cells resized, 181 reroute markers cleared). The clock tree
is built without a non-default rule, after the first placement's routing
stuck at 6 violations on double-spaced clock nets, and the split buffers of
the tree now have names of their own.

.. code-block:: none

   PASS slack, electrical, drc, lvs, routing, antenna, gatesim, crossings, ir
   setup +0.132 ns slow, hold +0.063 ns fast, clock skew 0.32 ns, IR drop 0.037%

.. list-table::
   :header-rows: 1

   * - Figure
     - S1
     - S2
   * - setup slack, slow (ns)
     - -0.240
     - +0.132
   * - hold slack, fast (ns)
     - +0.008
     - +0.063
   * - cell area (um2)
     - 511,516
     - 511,757
   * - placed cells
     - 28,744
     - 28,757
   * - power in the tile bench's workload (mW)
     - 14.2
     - 14.2

The comments of four back-end scripts were edited after this run, which
changes their content stamps, so the next build redoes the tile from scan;
that rebuild was not run.

With the pending row removed, a recording run of the same database gave:

.. code-block:: none

   SIGNOFF PASS rsmp_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
