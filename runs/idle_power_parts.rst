Idle power by part of the clock network
=======================================

``make check-idle-power`` split the clock network into the trunk, lead
buffers, unloaded buffers, clock gates and the cells below the gates. With
root gates in the top, a root gate would have been counted as one more clock
gate and its whole branch as cells below the gates, so a run could not show
what the roots stop or what they cost. The check now reports the parts that
the compass-rsmp specification defines in its section Power. A root gate is
found by its instance name and its enable register by structure, and the
branch trunk below each root gate is a part of its own. The check fails on a
clock cell that fits no part, and when the parts other than the root enables
miss the clock group of OpenSTA by more than 0.002 mW. The classification
used to print a note for such a cell and go on.

Before this change the check also stopped with a Python traceback before any
simulation, because ``gated_flops.read`` had come to return the instances of
hardened blocks as a third value. The check's gated-flop share now counts
every flop of a tile whose ``clk`` pin is driven by a gate as gated, as
``make check-gating`` does.

Run T10 by part
---------------

The check was run with its own arguments on the final netlists and
parasitics of run T10 (tile of S5), the files that ``make check-idle-power``
names. ``$T10`` is that run's build folder. The run took about 25 minutes on
three threads.

.. code-block:: none

   scripts/idle_power.py --threads 3 --build build/checks/power_t10 \
     --top $T10/top/6_final.v --tile $T10/tile/6_final.v \
     --spef slow $T10/top/6_final_slow.spef $T10/tile/6_final_slow.spef \
     --spef typical $T10/top/6_final.spef $T10/tile/6_final_typ.spef

   PASS gated_flops: 18524 of 18740 flops (98.8%) behind clock gates, 4 tile copies, at least 95%
   slow idle: clock parts add up to 19.376 mW, the clock group is 19.376 mW
   slow workload: clock parts add up to 40.159 mW, the clock group is 40.160 mW
   typical idle: clock parts add up to 23.998 mW, the clock group is 23.998 mW
   typical workload: clock parts add up to 49.796 mW, the clock group is 49.797 mW
   FAIL idle_power slow: idle 20.369 mW is 26.6% of full load 76.658 mW (limit 15% at the slow corner)
   INFO idle_power typical: idle 25.106 mW is 27.0% of full load 93.077 mW (limit 15% at the slow corner)

The totals are those of the earlier T10 run in the record Own checks on the
final netlists. T10 has no root gates, so the root gate and root enable
rows are empty and no branch is listed. The four tiles agree at idle and
within 0.007 mW at full load, so only tile 0 is given.

.. list-table:: Clock network by part, run T10 (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Slow, idle
     - Slow, full load
     - Typical, idle
     - Typical, full load
   * - top, root gates and root enables
     - 0
     - 0
     - 0
     - 0
     - 0
   * - top, trunk
     - 411
     - 6.255
     - 6.255
     - 7.620
     - 7.620
   * - top, SRAM leads
     - 17
     - 0.172
     - 0.172
     - 0.206
     - 0.206
   * - top, tile leads
     - 5
     - 0.187
     - 0.187
     - 0.220
     - 0.220
   * - top, no load
     - 9
     - 0.149
     - 0.149
     - 0.181
     - 0.181
   * - top, leaf gates
     - 217
     - 0.287
     - 0.747
     - 0.379
     - 0.935
   * - top, below leaf gates
     - 1,261
     - 0.009
     - 9.159
     - 0.002
     - 11.271
   * - tile 0, trunk
     - 180
     - 2.651
     - 2.651
     - 3.298
     - 3.298
   * - tile 0, no load
     - 214
     - 0.105
     - 0.116
     - 0.130
     - 0.143
   * - tile 0, leaf gates
     - 238
     - 0.316
     - 0.385
     - 0.418
     - 0.505
   * - tile 0, below leaf gates
     - 1,134
     - 0.008
     - 2.719
     - 0.001
     - 3.392
   * - clock group
     -
     - 19.376
     - 40.160
     - 23.998
     - 49.797

At idle the four tile trunks (10.60 mW) and the top's trunk (6.26 mW) draw
87% of the clock network. These are the cells that the root gates are to
stop or shorten.

Synthesized netlists with root gates
------------------------------------

``make top-synth THREADS=4`` synthesized the top with its twelve root gates
(four tiles, four feeders, the feed, the offsets, the interpolator and the
lanes) against the tile views already in the build folder. Its log holds
only the top's Yosys step, and the tile's stamps and files kept their
contents and dates, so the tile was neither synthesized nor laid out again.
``make check-idle-power-synth THREADS=4`` then ran in about 15 minutes:

.. code-block:: none

   PASS gated_flops: 18710 of 18792 flops (99.6%) behind clock gates, 4 tile copies, at least 95%
   slow idle: clock parts add up to 0.039 mW, the clock group is 0.039 mW
   slow workload: clock parts add up to 3.713 mW, the clock group is 3.713 mW
   PASS idle_power slow: idle 0.621 mW is 1.6% of full load 38.203 mW (limit 15% at the slow corner)
   INFO idle_power typical: idle 0.688 mW is 1.4% of full load 48.169 mW (limit 15% at the slow corner)

.. list-table:: Clock network by part, synthesized netlists with root gates, slow corner (mW)
   :header-rows: 1

   * - Part
     - Cells
     - Idle
     - Full load
   * - top, root gates
     - 12
     - 0.016
     - 0.693
   * - top, root enables (register group)
     - 12
     - 0.077
     - 0.060
   * - top, leaf gates
     - 217
     - 0.022
     - 0.943
   * - tile 0, leaf gates
     - 238
     - 0.000
     - 0.519
   * - every other part
     - 0
     - 0
     - 0

All twelve root gates and their enable registers were found, each root has
its branch in the report. The tiles' leaf gates draw less than 0.001 mW at
idle, because the tile roots are closed. The synthesized netlists have no
clock tree, scan cells or parasitics, so the trunk, the branches and the
leads are empty and the 1.6% is not the design's idle power. It cannot be
compared with the 26.6% of T10, and it does not show that the design meets
the specification's limit.

``make check-gating THREADS=4`` on the same netlists gave:

.. code-block:: none

   PASS gated_flops: 18710 of 18792 flops (99.6%) behind clock gates, at least 95%

Failure on an unknown clock cell
--------------------------------

In a copy of the synthesized top, the clock gate of feeder 0's arrival
registers was replaced by an AND cell on the same nets. The check stopped
before the simulation with exit status 1:

.. code-block:: none

   FAIL gated_flops: the clock reaches pin A of u_feed.u_feeder0.u_arrival_gate.u_cell (sg13g2_and2_1), which fits no part of the clock network
   FAIL idle_power: the clock reaches pin A of u_feed.u_feeder0.u_arrival_gate.u_cell (sg13g2_and2_1), which fits no part of the clock network

Not run
-------

No layout contains the root gates, so the idle share with root gates on
final netlists and parasitics has not been measured, and the figure in the
document Root clock gating stays an estimate. The rules that a root gate is
clocked from the trunk and that a register drives its ``GATE`` pin were not
seen to fail, and the sum of the parts was not seen to miss the clock group.
The hang-over counters of the roots stay in the register group and in no
part. The fast corner was not computed.
