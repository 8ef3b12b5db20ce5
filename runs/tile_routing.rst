Tile detailed routing
=====================

The first routed tile (``HTAPS = 6``, placed at a target density of 0.70)
took over 1.5 hours of detailed routing on 5 threads. Global routing was
clean, with Metal2 the busiest layer:

.. code-block:: none

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           62490         46461           74.35%             0 /  0 /  0
   Metal3          193941         78898           40.68%             0 /  0 /  0
   Metal4          152222         55952           36.76%             0 /  0 /  0

but the first pass of the detailed router left 13,502 violations, most of
them Metal2 spacing and shorts at cell pins (3,916 spacing and 2,251 shorts
on Metal2 at ``HTAPS = 4``). The placement picture shows why: at a target
density of 0.70 against a utilization of 58%, the placer packed the cells
into clusters and left the south corners empty, so pin access was crowded
where the cells were.

Two placements of the ``HTAPS = 4`` tile were routed for one pass of the
detailed router, from the same grid, without a clock tree:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS / TNS at placement (ns)
     - Violations after the first pass
   * - density 0.70 (with the clock tree)
     - +0.07 / 0
     - 13,502
   * - density 0.62
     - -0.68 / -9.69
     - 7,164
   * - density 0.72 with one site of padding on each side
     - -0.79 / -25.65
     - 6,604

Spreading halved the violations. It cost setup slack on the line setup path
of the parameter store, where electrical repair had left a chain of eight
``sg13g2_buf_1`` on the slot select (``u_params.setup_slot`` to
``dx_slope``). A ``repair_timing -setup`` after legalization rebuilt it and
gave +0.12 ns with no negative slack, at the same area. The flow now places
the tile at a density of 0.62 and repairs setup after legalization. The
padded placement was not pursued, because it gained little over plain
spreading and lost more slack.
