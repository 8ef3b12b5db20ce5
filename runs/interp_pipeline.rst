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

Near-critical endpoints of release 1.0
--------------------------------------

Sign-off S16 (run T12, commit 9543c66) left 19 endpoints of the top with
less than 0.5 ns of setup slack at the slow corner in the func mode. All of
them are register inputs on ``clk``. The worst output port has +1.821 ns
(``scan_out[9]``) and the worst recovery check +0.700 ns, and no ``cfg_clk``
path comes near. S16's ``setup.rpt`` prints only the five worst paths of each
group, so the endpoints were taken from S16's own per-endpoint slacks and
every path below was timed again with OpenSTA on S16's netlist and
slow-corner extraction. That run gives the same slack as S16 on all 19
endpoints, WNS -0.1005 ns and TNS -0.1419 ns, and the same reference
registers for the port delays (``swath_lines[11]`` and ``cfg_rdata[1]``).

The endpoints fall into seven groups by the unit that holds the capturing
register and by the start point of its worst path. The start points in
parentheses reach some endpoints of the group with less than 0.5 ns as well.

.. list-table::
   :header-rows: 1

   * - Unit
     - Start point(s)
     - Endpoints
     - Worst slack (ns)
     - Cells
     - Cell delay (ns)
     - Wire delay (ns)
     - Skew (ns)
     - Class
   * - ``u_offsets.u_interp``
     - ``result_valid`` (``deliver_index[3:0]``, ``deliver_tile[1:0]``)
     - ``edge_slope[18]``, ``[16]``, ``[17]``, ``[15]``
     - -0.101
     - 45
     - 7.933
     - 0.091
     - -0.172
     - logic depth
   * - ``u_offsets_root``
     - port ``ofs_valid`` (``u_offsets.u_interp.line_index[5]``, ``[6]``)
     - ``term[0]``
     - +0.080
     - 5
     - 2.395
     - 0.087
     - -0.730
     - wire (skew)
   * - ``g_feeder_root[0].u_root``
     - ``u_feed.u_feeder0.next_valid`` (``replaced_line[2:1]``, ``write_line[3]``,
       ``u_feed.u_intake.read_pointer[1:0]``, ``write_pointer[1:0]``)
     - ``seen``
     - +0.119
     - 26
     - 6.627
     - 0.120
     - -1.222
     - wire (skew)
   * - ``u_offsets.u_interp``
     - ``edge_weight[0]`` (``edge_weight[5]``, ``edge_slope[4:3]``)
     - ``floor_product[23]``, ``[22]``
     - +0.195
     - 36
     - 7.616
     - 0.064
     - -0.224
     - logic depth
   * - ``u_offsets.u_interp`` (parameter words)
     - ``prm_valid[0]`` (``prm_valid[2]``)
     - ``prm_data[131]``, ``[105]``, ``[82]``, ``[84]``, ``[73]``, ``[101]``,
       ``[140]``, ``[142]``, ``[141]``
     - +0.252
     - 20
     - 8.807
     - 0.151
     - +1.118
     - hold cells and wire
   * - ``u_interp_root``
     - ``u_offsets.u_interp.line_index[5]``
     - ``term[0]``
     - +0.368
     - 27
     - 6.558
     - 0.084
     - -1.079
     - wire (skew)
   * - ``u_offsets.u_intake``
     - ``u_offsets.u_interp.line_index[5]``
     - ``ofs_ready``
     - +0.474
     - 32
     - 7.076
     - 0.069
     - -0.461
     - wire (skew)

Each figure is from the worst path of the group. Cells and cell delay
count every cell of the data path, the launching flop included. Wire delay
is the sum of the net delays. Skew is the capture clock latency less the
launch clock latency plus the common-path pessimism removal, as the report
gives them with the 5% derates, so a negative skew costs setup. The
``prm_data`` registers are the words of the parameter bus in the
interpolator (tile 2 and tile 3), and ``ofs_ready`` is the offset intake's
port register. The netlist names both after the top's nets.

A path is classed by its cells against the budget B, the period less the
flop's setup time and the 260 ps uncertainty. It is long by logic depth
when the cells alone reach within 0.5 ns of B. Otherwise wire and skew make
up the whole of its reach into the 0.5 ns band, and it is long by wire.
For the ``ofs_valid`` path the 4.7 ns input delay is taken off B first.

.. list-table::
   :header-rows: 1

   * - Worst endpoint
     - B (ns)
     - Cells of B
     - Longest net
     - Length (um)
     - Capacitance (fF)
     - Its delay (ns)
   * - ``edge_slope[18]``
     - 8.095
     - 98%
     - ``_07779_`` (``result_valid`` buffer)
     - 428
     - 122
     - 0.026
   * - ``u_offsets_root.term[0]``
     - 3.296
     - 73%
     - ``_07973_``
     - 560
     - 125
     - 0.053
   * - ``g_feeder_root[0].u_root.seen``
     - 8.088
     - 82%
     - ``net2956``
     - 831
     - 99
     - 0.028
   * - ``floor_product[23]``
     - 8.098
     - 94%
     - ``_08580_``
     - 270
     - 67
     - 0.011
   * - ``prm_data[131]``
     - 8.092
     - 109%
     - ``net248``
     - 729
     - 203
     - 0.067
   * - ``u_interp_root.term[0]``
     - 8.088
     - 81%
     - ``_07968_``
     - 350
     - 86
     - 0.033
   * - ``ofs_ready``
     - 8.080
     - 88%
     - ``_07737_``
     - 220
     - 73
     - 0.016

The edge slope is the only group that is short of time in its logic. Its
45 cells take 7.93 ns of an 8.10 ns budget, and 0.17 ns of skew and 0.09 ns
of wire make it fail. ``floor_product`` is the same kind of path. Its cells
leave 0.48 ns of the budget, 18 ps inside the 0.5 ns band, so it is classed
by logic depth although wire and skew make up 0.29 ns of its 0.31 ns reach
into the band.

The term registers of ``u_interp_root`` and of feeder 0's root gate are
clocked 1.2 and 1.3 ns before the registers that launch into them. Their
logic leaves about 1.5 ns of the budget, and the skew takes most of it.
The ``ofs_valid`` path into ``u_offsets_root`` counts from the reference
register at the mean arrival, and a port path gets no common-path credit,
so its term register sees the full derate of both clock paths (-0.730 ns).
``ofs_ready`` loses 0.46 ns to skew in the same way as the term registers.

The parameter words are a different case. Their cells exceed the budget by
0.7 ns, and the path holds only because the word registers are clocked
0.82 ns after ``prm_valid[0]`` (1.12 ns with the pessimism removal). Of the
8.81 ns, 1.45 ns are two hold delay cells on the stem of ``prm_valid[0]``,
which every setup path from that flop pays. Five repeaters of long nets
take 1.58 ns and 13 logic cells 5.77 ns. The longest nets of the group's
paths run 0.60 to 1.69 mm (``net235`` on ``prm_data[101]``, 405 fF,
0.405 ns). By the rule above the group would count as logic depth, but its
logic alone leaves more than 2 ns.

Note that the cell delays include the load of each driven net, so a long
net shows mostly as the delay of its driver (``fanout255`` takes 0.455 ns
into ``net248``), not as net delay.

The session that timed them read S16's netlist, its slow-corner
extraction and the four slow-corner Liberty files that S16 read, with the
top's functional constraints, and stopped the clock at the 38 clock pins of
the tiles and SRAMs while the constraints were read, so that the mean clock
arrival left them out as sign-off does. It matched S16 on all 19 endpoint
slacks. Its scripts were run outside the repository and are not kept. Only
the func mode at the slow corner was timed, and the classes rest on the
worst path of each group.

Strip-edge stages
-----------------

The strip-edge work now takes four stages behind the delivery, as the
specification's section on the interpolator and offset store gives them.
The edge stage registers the left centre, selected from the tile's bus
register, and the slope stage subtracts it from ``dx_sum``, which still
holds the right centre in the cycle after its delivery. The two partial
products of slope and weight (weight bits 2 to 0 and 5 to 3) and their sum
take a stage each. The arithmetic is the same, modulo 2^24 as before, so the
edge floor of every line is unchanged. The headers wait for the longer
drain, and a line takes 95 cycles instead of 93. The valids of the new
stages are terms of the interpolator's root gate.

The bus registers were reached from ``result_valid`` through the drain
decode behind ``load_headers`` (trial T13a's global route put its worst
paths there, -0.61 ns before repair, and S16 had the same registers at
+0.252 ns). A header is loaded only once every stage has drained, so the
registers now take their select from ``result_valid`` itself, and the
decode drives only their clock gates.

In trial T13b every edge stage had a clock gate of its own, and the
register copies between them (``edge_right`` from ``dx_sum``, and the left
centre, tile and weight from stage to stage) crossed from one gate's branch
to the next. Global routing then read hold misses of up to 0.54 ns on them,
and the repair put 142 hold buffers into the interpolator's area (28 in
T12). The incremental route after them overflowed there and detoured the
nets of the floor and the core reset (-7.6 ns at the end of the routing
stage's repair, with a reset branch at 0.83 pF behind a buf_1). The four
stages now share one clock gate and shift together while any of them holds
an edge, and ``edge_right`` is gone. Trial T13c, with that change, put 14
hold buffers in at global route, had no overflow, and read:

.. code-block:: none

   5_3_global_route: slow setup slack 0.047 tns 0.000, hold slack -0.033 tns -0.044 ns
   5_3_global_route_repaired: slow setup slack 0.205 tns 0.000, hold slack 0.001 tns 0.000 ns

The routing stage now also repairs slew and capacitance once more after
the hold buffers, with its own incremental route, so that a net detoured
by them is buffered before detailed routing.

Each figure below is the worst path into the group at placement, with ideal
clocks and placement parasitics at the slow corner, 5% OCV and 260 ps of
uncertainty, from ``scripts/interp_paths.tcl`` on T12's ``4_place.odb``
and on that of trial T13c (the RTL and flow of release 1.1, the top alone on
T12's tile views, 4 threads).

.. list-table::
   :header-rows: 1

   * - Group
     - T12 (ns)
     - T13c (ns)
   * - ``edge_left``
     - +3.467
     - +3.756
   * - ``edge_slope``
     - +0.597
     - +1.630
   * - ``scale_low``, ``scale_high``
     - none
     - +1.850
   * - ``floor_product``
     - +0.717
     - +1.849
   * - ``start_floor``, ``end_floor``
     - +2.358
     - +2.538
   * - bus registers (``prm_data``)
     - +0.157
     - +1.244
   * - setup into every interpolator register and bus register
     - +0.157 (``prm_valid[3]`` to ``prm_data[131]``)
     - +0.751 (``prm_valid[3]`` to ``line_index[11]``)
   * - recovery of the same registers
     - +0.332
     - +0.447

The recovery checks of the core reset are the closest endpoints of the
interpolator at placement. They are not setup paths of its logic and meet
with more margin once the reset tree is repaired at the clock tree and
routing stages.

Synthesis keeps ``map -B 0.9`` without a delay target. After the split no
interpolator setup path comes within 0.5 ns of the budget at placement, and
the other groups of the near-critical list are long by clock skew or by
wire and repeaters, which a depth target for ABC would not shorten. The
tile's synthesis report asks for no change either, since the tile meets
setup.

Checks on the changed RTL: ``signoff run --only
lock,design,bench,coverage,mutants`` on the top (bench 16 of 16, coverage
as before, mutants 23 of 30 with the same survivors as at commit 01eb198,
whose reasons stand in the root gating record), ``make check-root-gates``
(all 12 runs), ``make check-xprop`` and the model tests pass. The
interpolator's new terms are redundant at its hang-over of 4: copies of the
RTL without them, and without ``result_valid`` and ``prm_offer`` as well,
passed ``make check-root-gates``, because the sequencer enable holds the
gate open up to the header load. A copy with the interpolator's hang-over
cut to 3 failed it (``u_interp_root missed edge 4 of its hang-over of 4``),
and so did a copy without the new ``read_request`` term (``u_interp_root
missed the edge that a term announced``) and one whose interpolator clock
was stopped at every read grant (``u_interp_root stopped the edge of a read
grant``, the check added for finding E5 of the design review).
