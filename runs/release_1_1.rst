Release 1.1
===========

Release 1.1 is commit 65a0131. Run T14 built it with ``make -k signoff
SIGNOFF_RECORD=--record`` from a clean checkout of that commit, with
``build/`` linked to an empty folder and 8 threads, in 2 h 44 min (9,865 s). The run
took both levels from the sources to GDS, through the top's ECO rounds,
both sign-off runs (S21 for the tile, S22 for the top), every own check of
the project and ``make handoff``, and recorded the sign-off figures in
``runs/signoff.csv``. ``signoff run --release`` then ran on each level of
the same build (S23 for the tile, S25 for the top), and S24 is the top's
sign-off of the same build with the pending list that names T14's misses.

Release 1.1 changes three things against release 1.0 (commit 9543c66, run
T12). The interpolator's strip-edge work takes four register stages on one
clock gate, which removes the top's setup miss on the edge slope at its
cause (record Interpolator pipeline, section Strip-edge stages). The top's
clock nets are routed on Metal4 and Metal5 from the tree stage on and
estimated with those layers, so that the tree stage and global routing
agree on every register's arrival (record Top clock tree, section Clock
wire estimate (release 1.1)). The build repeats: the mirroring pass, whose
result followed memory addresses, is gone, the routed databases drop the
access points that the router numbers in thread order, and the SPEF and
GDS files carry no date.

A first release run of the commit before, T13 (819e6c7), failed the tile's
sign-off (S20) on one clock pin, 157.75 ps against 150 ps at the typical
corner. Without the mirroring pass the tile's tree had come out with a net
of six flops from y = 70 to 940 um behind a buf_8. The tile's ECO stage now
upsizes the driver of any clock net over 0.20 ns at the slow corner, which
took that pin to 116 ps on T13's routed tile, and T14 was started afresh
from the changed commit. T13 was stopped in the top's routing.

Before and after
----------------

Slack is at the slow corner for setup and at the fast corner for hold
unless named otherwise. Figures of T12 are from S15 and S16, those of T14
from S21 and S22 and the own checks of the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - T12 (release 1.0)
     - T14 (release 1.1)
   * - tile setup
     - +0.184 ns
     - +0.204 ns
   * - tile hold
     - +0.033 ns
     - +0.034 ns
   * - tile clock slew, typical
     - 143 ps
     - 120 ps
   * - top setup
     - -0.101 ns (2 endpoints, edge slope)
     - +0.057 ns (``u_feed_root.term[1]``)
   * - top hold, register paths, slow / typical / fast
     - +0.029 / +0.027 / +0.019 ns
     - +0.051 / +0.038 / +0.007 ns
   * - top hold, output ports, fast
     - met
     - -0.0035 ns (4 of 76 endpoints, ``pix_data``)
   * - port-register spread on ``clk``, slow / typical / fast
     - 0.477 / 0.269 / 0.173 ns (185 registers)
     - 0.439 / 0.274 / 0.172 ns (184 registers)
   * - port registers beyond 0.4 ns at global route
     - 54 of 185
     - 0 of 184 (-0.189 to +0.143 ns)
   * - tiles' registers from the mean at global route
     - -0.224 to -0.274 ns
     - -0.071 to -0.246 ns
   * - tiles' registers from the mean, flow's last extraction
     - -0.228 to -0.444 ns
     - +0.055 to -0.228 ns
   * - ``clk`` insertion, slow / typical / fast
     - 4.767 / 2.973 / 1.982 ns
     - 4.695 / 2.932 / 1.961 ns
   * - idle power, slow corner
     - 3.7% (2.911 of 78.208 mW)
     - 3.6% (2.803 of 77.765 mW)
   * - top antenna nets
     - 0
     - 1 (``net1120`` at the offset store SRAM, ratio 273 against 200)
   * - top cell area
     - 452,912 um2
     - 456,681 um2
   * - top placed cells
     - 21,608
     - 21,683
   * - tile cell area
     - 512,940 um2
     - 512,726 um2
   * - workload power, typical
     - 135.3 mW
     - 134.8 mW
   * - wall time of ``make signoff``
     - 2 h 40 min (9,619 s)
     - 2 h 44 min (9,865 s)

The top's worst setup path is no longer in the interpolator: it runs from
the reference intake's ``read_pointer[1]`` to a term register of the feed
root. The port-register spread is within the limit of 0.5 ns but not
within the aim of 0.4 ns at sign-off. The farthest register is lane 2's
``tile_ready``, 0.439 ns early.

Misses
------

S22 failed two checks, and both stand in ``signoff/pending``.

.. code-block:: none

   FAIL  antenna      0 of 1 items passed, 50 s
           fail nets: 1 nets break an antenna rule: net1120 on Metal2 at u_offsets.u_store.u_sram.u_macro/A_DIN[24] (ratio 273.46, at most 200.00)
   FAIL  slack        37 of 39 items passed, 92 s
           fail output_hold/func/fast_1p32V_m40C: -0.003474 ns (at least 0), pix_data[17]$_DFF_PN0_/Q to pix_data[17]; 4 of 76 endpoints miss, by 0.01031 ns in all

The antenna net feeds a data input of the offset store's SRAM. The flow's
own check of the final database reports the same net (``6_final``: 1 net
violation). The three passes of ``repair_antennas`` in ECO rounds 5 and 7
each left it. A diode
placed beside the SRAM pin by a scripted ECO stage on the routed database
is the next step.

The output hold miss is 3.5 ps on four ``pix_data`` pins at the fast
corner. The flow read these paths met (+0.007 ns at the fast corner on its
own extraction, which it scales from one nominal extraction), while
sign-off extracts each corner itself. A hold margin on the output ports in
the ECO rounds is the next step.

Neither miss was repaired in the release, because a repair changes the
layout after the run, and release 1.1 is what one ``make signoff`` of its
commit gives.

Repeat
------

The tile was built twice from commit 65a0131 at 8 threads, each from an
empty folder: in T14 and in T14r (``make tile-gds``, 1,210 s). Every file
of every stage is the same in both, byte for byte (first 12 hex digits of
the MD5 sum):

.. code-block:: none

   1_synth.v            17d1978e7db4
   2_floorplan.odb      295064ad45cd
   3_pdn.odb            34658cc44837
   4_1_global_place.odb a9da0c87c30f
   4_place.odb          a5bea3a93684
   5_1_scan.odb         2436f86df4d9
   5_2_cts.odb          a8e14c2d1a28
   5_3_route.odb        e5e75856b74c
   5_4_eco.odb          71ab669184fc
   5_5_fill.odb         3fb9886679be
   6_final.odb          3fb9886679be
   6_final.def          ccf2bdc19b06
   6_final.v            603a0a45c25e
   6_final.spef         2dd2520409ce
   6_final_slow.spef    656a33d4eda8
   6_final_typ.spef     8f44037c3452
   6_final_fast.spef    ed7590b4f70e
   rsmp_tile.lef        e6730d4ec7c4
   6_final.gds          b9c15a40878b

The tile scripts of the commit before, without the clock-slew step, gave
the same files up to ``5_3_route.odb`` in T13 and in two builds from empty
folders at 8 threads. The top's tree stage and routing stage, run again at
8 threads from T14's ``5_1_scan.odb`` and ``5_2_cts.odb``, gave the same
``5_2_cts.odb`` (``e6d67cf791aa``), ``5_3_route.odb`` (``abac933c0574``)
and extraction. The top's ECO rounds and later stages were not run twice.

Not checked
-----------

The top's ECO rounds, fill, final stage and GDS were not built a second
time. Density is not checked by sign-off. The port-register aim of 0.4 ns
at sign-off was not met (0.439 ns), and no attempt was made on it after
T14.
