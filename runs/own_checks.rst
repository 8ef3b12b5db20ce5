Own checks
==========

Two of the project's own checks run in CI on every landing. Each was run once
on a bad input and failed there.

Four-state check after reset (``make check-xprop``). Icarus simulates the
RTL of ``rsmp_top`` from an all-unknown start, holds both resets for 32
``clk`` cycles, releases them and watches every ready and valid output and
``scan_out`` for 400 cycles.

.. code-block:: none

   PASS xcheck: no control output unknown in 400 cycles after reset

With the reset value of ``ref_ready`` in the reference intake changed to an
unknown in a scratch copy of the RTL:

.. code-block:: none

   unknown control output at 286968: ready/valid x000000000000, scan_out 00000000000
   FAIL xcheck: 2 cycles with an unknown control output after reset

Share of gated flops (``make check-gating``). The script follows each flop's
clock pin back through buffers and inverters to a clock gate or to a port,
on the synthesized netlists of four tiles and the top at ``HTAPS = 4``
(commit b17368d).

.. code-block:: none

   PASS gated_flops: 18315 of 18527 flops (98.9%) behind clock gates, at least 95%

With the clock pins of the tile's coefficient table moved to ``clk`` in a
copy of the netlist:

.. code-block:: none

   FAIL gated_flops: 2170 of 3821 flops (56.8%) behind clock gates, at least 95%

The unit tests in ``tests/test_checks.py`` keep the second case.

Three more checks wait for the routed databases and were run on earlier
stages to prove them.

.. code-block:: none

   PASS scan_shift rsmp_tile: 2 chains of 1632, 1633 flops shifted intact
   PASS idle_power: idle 3.532 mW is 7.6% of full load 46.410 mW (limit 15%)
   flat_timing: slow_func  setup WNS    1.062 TNS     0.000, hold WNS  -0.772 TNS  -322.471 ns

The scan shift ran on the tile's stitched netlist at ``HTAPS = 6`` (35 s);
with one flop's scan enable tied to 0 it reported 134 mismatches on chain 0
and failed. The power figure comes from a synthesized netlist of the current
RTL at the typical corner, without parasitics or clock tree, with the SRAM
macros left out (0.003 mW idle, 43.8 mW at full load), and every one of the
388,744 pins annotated. It is an estimate until the final netlist exists. The
flat timing ran on the placed netlists without parasitics and failed, as it
should before the clock tree, on hold at the SRAM inputs (library hold
0.98 ns on the offset store's data).

On the tile's final netlist (run S3, ``make check-scan-tile``) both chains
shift intact:

.. code-block:: none

   chain 0: 1907 flops, 264 bits compared after 1907 shifts, 0 mismatches
   chain 1: 1914 flops, 257 bits compared after 1914 shifts, 0 mismatches
   PASS scan_shift rsmp_tile: 2 chains of 1907, 1914 flops shifted intact

On the top's final netlist (run T6, commit e0335aa, ``make check-scan-top``,
``make check-flat-timing``):

.. code-block:: none

   chain 0: 1595 flops, 576 bits compared after 1595 shifts, 0 mismatches
   chain 2: 54 flops, 2117 bits compared after 54 shifts, 0 mismatches
   chain 3: 1907 flops, 264 bits compared after 1907 shifts, 0 mismatches
   PASS scan_shift rsmp_top: 11 chains of 1595, 1594, 54, 1907, 1914, 1907, 1914, 1907, 1914, 1907, 1914 flops shifted intact

The scan shift first did not compile: the fanout split had named each new
buffer and its net alike (``split_N``), which Verilog does not allow; the
final stage now names such nets apart (273 of them). The idle power of the
final netlists is given below.

Flat timing across both levels (``make check-flat-timing``,
``scripts/flat_timing.sh`` and ``scripts/flat_timing.tcl``). OpenSTA links
the top's netlist and the tile's netlist flat, reads the top's SPEF and one
copy of the tile's SPEF under each tile instance (``read_spef -path
u_tileN``), and times func and shift in four sessions, one corner loaded in
each: slow with the ``_slow`` (max RC) SPEFs, fast with the ``_fast`` (min
RC) ones. The project's SDC is read after the parasitics, with
``::clock_tree_built`` set, and the clocks are propagated, which is the order
of sign-off. A scene passes on setup and hold at the slow corner and on hold
at the fast one. A session that times out, crashes, misses a file or prints
no verdict line fails.

Every driver must be annotated, except one whose output reaches no load. The
901 such drivers are the tiles' dummy clock loads (828, four copies of 207),
unread inputs (42, listed in ``signoff/rsmp_top.toml``), the offset store's
unused outputs (16) and 15 clock and wire buffers that the ECO left without
loads. They have no net in the SPEF, and no path runs through them.

Cause of the earlier figures. The mean clock arrival of ``at_mean_arrival``
is taken over every register that the session sees. Sign-off reads the tiles
and the SRAMs as macros and leaves them out, while the flat run counted the
tiles' 15,000 registers too. Their mean at the slow corner is 4.580 ns
against 4.161 ns for the top's own registers. The earlier script also read
the SDC before the parasitics and with both corners loaded. The clock pins of
the tiles and the SRAMs are now disabled while the SDC is read and enabled
again before timing, so the port delays count from a register of the same
lane as sign-off's, within 3 ps of its arrival.

Reference registers (slow corner, func and shift alike):

========  =========================================================  =========  ======================================================  =========
Clock     Flat run                                                   Arrival    Sign-off S4                                             Arrival
========  =========================================================  =========  ======================================================  =========
clk       ``u_pixel_out.u_lane3.body_level[3]``                      4.161 ns   ``u_pixel_out.u_lane3.write_index[2]``                  4.163 ns
cfg_clk   ``cfg_rdata[4]``                                           4.071 ns   ``cfg_rdata[4]``                                        4.071 ns
========  =========================================================  =========  ======================================================  =========

Results on the final netlists of run T6 (``scripts/flat_timing.sh`` with the
files of ``build/top`` and ``build/tile`` of run T6, 56 s on four sessions of
one thread):

.. code-block:: none

   flat_timing: parasitics: 901 unannotated and 0 partially unannotated drivers, 901 of them without a load
   FAIL flat_timing func_slow: setup WNS -0.368 TNS -1.435 ns, hold WNS -0.145 TNS -0.437 ns
   FAIL flat_timing func_fast: setup WNS 2.791 TNS 0.000 ns, hold WNS -0.163 TNS -0.638 ns
   FAIL flat_timing shift_slow: setup WNS 12.126 TNS 0.000 ns, hold WNS -0.145 TNS -0.376 ns
   FAIL flat_timing shift_fast: setup WNS 19.384 TNS 0.000 ns, hold WNS -0.163 TNS -0.638 ns

============  ==========================  ==========================  =============  =============
Scene         Setup WNS, flat / sign-off  Hold WNS, flat / sign-off   Verdict        Before
============  ==========================  ==========================  =============  =============
func slow     -0.368 / -0.368 ns          -0.145 / -0.145 ns          FAIL           -2.877 / -3.869 ns
func fast     +2.791 / +2.789 ns          -0.163 / -0.161 ns          FAIL
shift slow    +12.126 / +12.124 ns        -0.145 / -0.145 ns          FAIL
shift fast    +19.384 / +19.382 ns        -0.163 / -0.161 ns          FAIL
============  ==========================  ==========================  =============  =============

The check fails on the design's listed misses, the same ones as sign-off.

Named paths, func mode, slack in ns (flat run with ``report_checks`` added
through ``FLAT_REPORTS``, sign-off from its ``sta.tsv`` of run S4):

==============================================================  ======  =======  ========  ==========
Path                                                            Corner  Flat     Sign-off  Difference
==============================================================  ======  =======  ========  ==========
``data_parity`` to ``u_interp.dy_floor[3]`` (worst setup)       slow    -0.368   -0.368    0.000
``stage2_item_credit[1]`` to ``stage1_item_credit[2]`` (hold)   slow    -0.145   -0.145    0.000
``stage2_item_credit[1]`` to ``stage1_item_credit[2]`` (hold)   fast    -0.089   -0.089    0.000
``ofs_data[56]`` to ``u_intake.word_data[44]`` (hold)           slow    -0.016   -0.014    -0.002
``ofs_data[56]`` to ``u_intake.word_data[44]`` (worst hold)     fast    -0.163   -0.161    -0.002
``cfg_awvalid`` to ``cfg_arready`` (hold)                       slow    +0.242   +0.242    0.000
``u_tile3`` to ``scan_out[9]`` (setup, leaves a tile)           slow    +1.109   +1.153    -0.044
``u_tile3`` to ``scan_out[9]`` (hold)                           slow    +3.175   +3.136    +0.039
``u_tile3`` to ``scan_out[9]`` (setup)                          fast    +3.370   +3.381    -0.011
``prm_data[107]`` to ``u_tile2`` (setup, enters a tile)         slow    +7.696   +7.863    -0.167
``prm_data[107]`` to ``u_tile2`` (hold)                         slow    -0.054   +0.049    -0.103
``prm_data[107]`` to ``u_tile2`` (hold)                         fast    +0.019   +0.060    -0.041
==============================================================  ======  =======  ========  ==========

Sign-off ends a path that enters a tile at the tile's pin
(``u_tile2/prm_data[35]``) and takes the check from the tile's timing view,
whereas the flat run ends it at the tile's register ``u_params.word[35]``.
The view holds the tile's clock insertion (about 2.0 ns from ``u_tile2/clk``
to that register at the slow corner) as a fixed number. The flat run derates
that insertion by 5% early and late like every other cell and net, which
moves the capture edge about 0.1 ns later for hold and earlier for setup.
Note that the flat run therefore finds a hold miss of -0.054 ns on the
parameter bus into tile 2 that the view-based run does not see. The tile's
own sign-off (run S3) cannot show it either, because there the input delay
of 0.0 ns counts from the tile's own mean arrival. The miss is not yet in
``signoff/pending`` as a sign-off key and stands under the key of this check.

Bad inputs. With the fast tile SPEF named as a file that does not exist, the
two fast scenes failed at once and the run ended with ``FAIL flat_timing``:

.. code-block:: none

   FAIL flat_timing func_fast: missing /work/main/build/tile/6_final_typical.spef
   FAIL flat_timing shift_fast: missing /work/main/build/tile/6_final_typical.spef

With the net ``clknet_leaf_3_clk`` cut out of a copy of the top's slow SPEF
(func, slow):

.. code-block:: none

   flat_timing: parasitics: 902 unannotated and 0 partially unannotated drivers, 901 of them without a load
   flat_timing: unannotated driver clkbuf_leaf_3_clk/X
   FAIL flat_timing func_slow: 1 loaded drivers without full parasitics

Not checked. The typical corner is not timed flat, and setup at the fast
corner is printed but not judged. The top's slow SPEF scales only the
capacitance by 1.12, while the tile's scales resistance and capacitance, and
sign-off extracts afresh with its own rules; the agreement above shows that
this moves no compared path by more than a few picoseconds. A path from
``u_tile0/pix_valid`` into the top's pixel lane was timed flat (+5.166 ns
setup, slow) but has no sign-off figure to compare, because sign-off lists
only the worst path to each endpoint. ``make check-flat-timing-placed`` was
not rerun.

Stream check of the top (``flow/top/stream.py``, part of ``make
top-gds``). It fails on a cell of the stream that has no layout, a cell that
is not placed, or a cut layer without shapes. On T6 it first failed on
twelve edge, corner and tap cells of the SRAM bit arrays, which the kit's own
SRAM GDS holds empty; such cells are now noted and only a cell that its
view draws counts. On T6 (commit 461d989):

.. code-block:: none

   stream: note: cell RM_IHPSG13_2P_BITKIT_16x2_EDGE_TB is empty in its own view
   stream: build/top/6_final.gds written with 0 errors

With the offset store's GDS left out of the views, on the same DEF:

.. code-block:: none

   stream: cell RM_IHPSG13_1P_64x64_c2_bm_bist has no layout
   stream: /tmp/bad_stream.gds written with 1 errors

Idle and full-load power
------------------------

``make check-idle-power`` gives the standard-cell power of the idle run
against the sustained workload on the final netlists of both levels, and the
share of flops behind clock gates. Verilator runs the top testbench on the
final netlists of the top and the tile, with the standard cells modelled from
the functions of their Liberty view and the SRAMs by the kit's models. Two
windows give the activity: ``test=idle`` after start-up and configuration
(4,000 cycles with both clocks running and no valid input) and the steady
lines of the first swath of ``test=workload``. Each window is traced to SAIF
and read by OpenSTA once for each corner:

=======  ======================================  =========================  ===============================================
Corner   Standard cells                          SRAMs                      Parasitics
=======  ======================================  =========================  ===============================================
slow     ``sg13g2_stdcell_slow_1p08V_125C.lib``  ``slow_1p08V_125C`` views  ``6_final_slow.spef`` of both levels
typical  ``sg13g2_stdcell_typ_1p20V_25C.lib``    ``typ_1p20V_25C`` views    top ``6_final.spef``, tile ``6_final_typ.spef``
=======  ======================================  =========================  ===============================================

The verdict is taken at the slow corner, where the idle standard-cell power
must be at most 15% of the full-load figure. Each of the four tiles is read
as the tile's final netlist with its own copy of the tile SPEF, because the
tile's Liberty views hold timing only. The kit has slow, typical and fast
views of both SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
``RM_IHPSG13_1P_64x64_c2_bm_bist``), so the SRAM figures of each corner come
from that corner's view and are not estimates. The script marks them as
estimates where a corner falls back to the typical view. They are given
apart and are not part of the limit.

The clock network is split into parts from the netlists. A cell reached from
a clock port through buffers is above the gates, and a cell driven from a
gate's ``GCLK`` is below them. Above the gates, a buffer that clocks only SRAM
clock pins is an SRAM lead, one that clocks only a tile's ``clk`` is a tile
lead, one that clocks no pin at all has no load, and the rest is the trunk.
At both corners the parts add up to OpenSTA's clock group within 0.001 mW.

The run on the final files of run T6 (commit e0335aa), from the build folder
``$T6`` of that checkout, took 16 minutes on three threads:

.. code-block:: none

   make check-idle-power TOP=$T6/top TILE=$T6/tile

   PASS gated_flops: 18315 of 18527 flops (98.9%) behind clock gates, 4 tile copies, at least 95%
   idle: window 2461 to 37245 ns, 972190 nets traced
   workload: window 118296 to 398786 ns, 972190 nets traced
   slow idle: activity of 470008 pins annotated, 0 without (100.0%)
   slow idle: clock parts add up to 19.215 mW, the clock group is 19.215 mW
   FAIL idle_power slow: idle 20.191 mW is 26.2% of full load 77.049 mW (limit 15% at the slow corner)
   INFO idle_power typical: idle 24.937 mW is 26.6% of full load 93.648 mW (limit 15% at the slow corner)

Slow corner (mW):

======================  ==========  =========  ==========  ========  ========
Group                   Run         Internal   Switching   Leakage   Total
======================  ==========  =========  ==========  ========  ========
clock network           idle        12.420     6.746       0.050     19.215
registers               idle        0.841      0.000       0.060     0.902
combinational           idle        0.002      0.014       0.057     0.074
standard cells          idle        13.263     6.760       0.167     20.191
SRAM macros             idle        0.000      0.000       0.016     0.016
clock network           full load   25.990     14.420      0.048     40.458
registers               full load   23.101     1.702       0.061     24.863
combinational           full load   3.957      7.712       0.060     11.728
standard cells          full load   53.048     23.833      0.168     77.049
SRAM macros             full load   35.654     0.000       0.016     35.669
======================  ==========  =========  ==========  ========  ========

Typical corner (mW):

======================  ==========  =========  ==========  ========  ========
Group                   Run         Internal   Switching   Leakage   Total
======================  ==========  =========  ==========  ========  ========
clock network           idle        15.728     8.113       0.009     23.850
registers               idle        1.041      0.000       0.013     1.054
combinational           idle        0.003      0.017       0.014     0.033
standard cells          idle        16.771     8.130       0.036     24.937
SRAM macros             idle        0.000      0.000       0.003     0.003
clock network           full load   32.793     17.442      0.009     50.245
registers               full load   26.988     1.996       0.013     28.997
combinational           full load   4.991      9.401       0.014     14.406
standard cells          full load   64.772     28.840      0.036     93.648
SRAM macros             full load   43.801     0.000       0.003     43.803
======================  ==========  =========  ==========  ========  ========

The clock network by part (mW, run T6). The four tiles agree within
0.006 mW, so one is given:

==========================  =====  =========  ==============  ============  =================
Part                        Cells  Slow idle  Slow full load  Typical idle  Typical full load
==========================  =====  =========  ==============  ============  =================
top trunk                   389    6.089      6.089           7.427         7.427
top SRAM leads              9      0.081      0.081           0.100         0.100
top tile leads              4      0.133      0.133           0.159         0.159
top, no load                48     0.599      0.599           0.735         0.735
top clock gates             212    0.280      0.725           0.371         0.908
top, below the gates        1,196  0.009      8.926           0.002         10.991
trunk, each tile            178    2.569      2.569           3.204         3.204
no load, each tile          207    0.113      0.124           0.141         0.154
clock gates, each tile      238    0.316      0.384           0.418         0.505
below the gates, each tile  1,146  0.008      2.896           0.002         3.616
whole clock network                19.215     40.458          23.850        50.245
==========================  =====  =========  ==============  ============  =================

Above the gates by cell name, at the slow corner in idle (mW, run T6):

=====  ==============================================  =====  =====
Level  Cells                                           Count  Idle
=====  ==============================================  =====  =====
tile   delay buffers of the tree builder (delaybuf_*)  59     1.024
tile   tree buffers (clkbuf_*)                         55     0.846
tile   leaf buffers that drive the gates               64     0.700
top    delay buffers (delaybuf_*)                      129    2.313
top    wire repeaters (wire*, max_length*)             149    2.396
top    tree and leaf buffers                           88     1.215
top    lane gate buffers and cfg_clk delay cells       23     0.165
=====  ==============================================  =====  =====

The tile rows are for one tile. Idle standard-cell power at the slow corner
is 20.19 mW, 26.2% of the 77.05 mW at full load, against 15%. The clock
network is 19.22 mW of it (95.2%), and nearly all of that runs above the
gates: the trunks of the four tiles draw 10.28 mW and the top's trunk
6.09 mW. The gates themselves add 1.54 mW, and cells that clock nothing
1.05 mW. The SRAM leads (0.08 mW) and the tile leads (0.13 mW) are small,
and below the gates only 0.04 mW is left. The registers draw 0.90 mW.

The largest single group is the tree builder's delay buffers, 1.02 mW in each
tile and 2.31 mW at the top, 6.41 mW in all. Next come each tile's tree and
leaf buffers, since the 238 gates of a tile are clustered as leaves of one
balanced tree, and at the top the repeaters on long clock wires (2.40 mW).
At the top 48 buffers clock no pin at all (``delaybuf_30_clk`` drives
``delaynet_30_clk``, which has no load in the DEF). In each tile 207 dummy
loads (``clkload*``) sit on the tree.

An ungated cell draws the same power in both runs, so removing x mW of it
lowers idle and full load alike. The share reaches 15% when x is at least
(20.19 - 0.15 x 77.05) / 0.85 = 10.2 mW, more than half of the 19.2 mW above
the gates. Removing only the delay buffers and the unloaded cells (7.46 mW)
would leave 18.3%. The redesign of the clock gating must therefore move the
gates toward the root of each tile's tree and of the top's tree, so that the
buffering and balancing sit below them.

The typical figure is that of the earlier record (26.6%). That record gave
24.883 of 93.600 mW because it added the report's three-digit group totals;
the script now reads five digits. The share of gated flops on the final
netlists equals that of the synthesized netlists (98.9%): the 212 ungated
flops are 48 at the top and 41 in each tile.

Each part of the check was seen to fail on a bad input. With the coefficient
table's gates renamed to buffers in a copy of the tile netlist and a missing
slow SPEF of the tile, the check stopped before simulating, with exit
status 1:

.. code-block:: none

   FAIL gated_flops: 11875 of 18527 flops (64.1%) behind clock gates, 4 tile copies, at least 95%
   FAIL idle_power: missing /tmp/pw/missing_slow.spef

With a time-out of 20 s it ended Verilator's process group and failed:

.. code-block:: none

   FAIL idle_power: time-out after 20 s in verilator

Not checked: the simulation has no delays, so glitch power is missing and the
combinational switching at full load is a lower bound, which makes the idle
share slightly pessimistic. The SRAMs' power tables are scalar per access
and per clock state. The fast corner was not computed, since no target
applies there.

Run T10
-------

The own checks were run again on the final netlists and parasitics of run T10
(tile of S5) with ``make check-flat-timing``, ``make check-scan-top`` and
``make check-idle-power``:

.. code-block:: none

   PASS flat_timing func_slow: setup WNS 0.060 TNS 0.000 ns, hold WNS 0.073 TNS 0.000 ns
   PASS flat_timing func_fast: setup WNS 2.580 TNS 0.000 ns, hold WNS 0.008 TNS 0.000 ns
   PASS flat_timing shift_slow: setup WNS 11.879 TNS 0.000 ns, hold WNS 0.073 TNS 0.000 ns
   PASS flat_timing shift_fast: setup WNS 19.305 TNS 0.000 ns, hold WNS 0.008 TNS 0.000 ns
   PASS scan_shift rsmp_top: 11 chains of 1700, 1698, 54, 1910, 1912, 1910, 1912, 1910, 1912, 1910, 1912 flops shifted intact
   PASS gated_flops: 18524 of 18740 flops (98.8%) behind clock gates, 4 tile copies, at least 95%
   FAIL idle_power slow: idle 20.369 mW is 26.6% of full load 76.658 mW (limit 15% at the slow corner)
   INFO idle_power typical: idle 25.106 mW is 27.0% of full load 93.077 mW (limit 15% at the slow corner)

.. list-table:: Slow corner, run T10 (mW)
   :header-rows: 1

   * - Group
     - Idle
     - Full load
   * - clock network
     - 19.376
     - 40.160
   * - registers
     - 0.919
     - 25.015
   * - combinational
     - 0.074
     - 11.483
   * - standard cells
     - 20.369
     - 76.658
   * - SRAM macros (slow views)
     - 0.016
     - 35.658

Of the 19.376 mW of clock network in idle, the top's trunk draws 6.255 mW and
each tile's trunk 2.651 mW, the SRAM and tile lead buffers 0.359 mW, and the
clock gates 1.55 mW in all. The flat hold figure at the slow corner rose from
-0.054 ns into tile 2 (T6) to +0.073 ns with the extra hold uncertainty at
the tiles' clock pins in the top's flow.

Checks in make signoff
----------------------

``make signoff`` builds both levels, runs their sign-off and then
``checks`` (``scripts/checks.mk``), and ends with the hand-off views. A check
that reads a layout names the final database of its level. The one exception
is the tile's utilization, whose target applies at the start of placement and
is judged on ``3_pdn.odb`` of the same build. No database is a prerequisite
of a check, because the flow's stamps would then rebuild it, so a missing
database fails its check. ``make -k signoff`` runs every check after a
failure too, and the exit status is the verdict. The steps of ``signoff``
run one after another even under ``-j``, so that no check reads a database
left by an earlier build.

With ``STAGE=final``, ``scripts/check_floorplan.tcl`` fails where a chain is
still tied low, and reports the tile's utilization without judging it.

====================================  ==================================  ====================================  ============  =====================
Check                                 Target                              Reads                                 make signoff  CI
====================================  ==================================  ====================================  ============  =====================
four-state outputs after reset        ``check-xprop``                     RTL of ``rsmp_top``                   yes           yes
root gate edges against their terms   ``check-root-gates``                RTL of ``rsmp_top``, 12 bench runs    yes           yes
scan shift of the tile                ``check-scan-tile``                 tile ``6_final.v``                    yes           no
scan shift of all 11 chains           ``check-scan-top``                  ``6_final.v`` of both levels          yes           no
flat timing across both levels        ``check-flat-timing``               ``6_final.v``, slow and fast SPEF     yes           no
idle power, share of gated flops      ``check-idle-power``                ``6_final.v``, slow and typical SPEF  yes           no
floorplan and scan targets, tile      ``check-floorplan-tile``            tile ``6_final.odb``                  yes           on ``3_pdn.odb``
tile utilization                      ``check-floorplan-tile-placement``  tile ``3_pdn.odb``                    yes           ``ci-floorplan-tile``
floorplan and scan targets, top       ``check-floorplan-top``             top ``6_final.odb``                   yes           on ``4_place.odb``
TopMetal2 wide-line spacing           ``check-tm2-spacing``               top ``6_final.odb``                   yes           on ``3_pdn.odb``
stream of each level                  ``tile-gds``, ``top-gds``           ``6_final.def``                       yes           no
hand-off views                        ``handoff-check``                   views under ``build/handoff``         yes           no
share of gated flops after synthesis  ``check-gating``                    ``1_synth.v`` of both levels          no            yes
reference model and script tests      ``ci-model``                        ``model/``, ``scripts/``              no            yes
flow gate through global placement    ``ci-tile``                         tile ``4_1_global_place.odb``         no            yes
====================================  ==================================  ====================================  ============  =====================

The tile has no TopMetal2, so the spacing check reads only the top. The
floorplan check on the tile's final database holds its grid to Metal1 and
Metal4 and its signal pins to Metal4.

``check-gating`` stays in CI only. ``check-idle-power`` judges the share of
gated flops with the same script (``scripts/gated_flops.py``) on the final
netlists, so the synthesized netlists add nothing to the verdict. The
prerequisites of ``check-gating`` are the synthesized netlists, whose stamps
would rebuild synthesis in a build of another commit. ``ci-model`` also stays
in CI. It tests the reference model and the netlist readers of the gated-flop
and clock-network scripts on small cases, reads nothing that the build makes,
and decides no target. ``check-scan-tile-stitched``,
``check-flat-timing-placed`` and ``check-idle-power-synth`` are earlier views
of the checks above and are not run.

Release build
~~~~~~~~~~~~~

Every check of ``checks`` was run on the build folder of release run T12,
with the scripts of commit b77d544 and the changes that add them to
``checks``, on links to that build's files and with an output folder of its
own. ``check-xprop`` and ``check-root-gates`` read the RTL of that commit,
not of the release. The times are wall clock, with up to four checks running
at once (one thread each, three for ``check-idle-power``).

==================================  =================================  =======
Target                              Verdict                            Time
==================================  =================================  =======
``check-xprop``                     PASS                               1 s
``check-root-gates``                PASS (12 runs)                     91 s
``check-scan-tile``                 PASS                               43 s
``check-scan-top``                  PASS                               347 s
``check-flat-timing``               FAIL (func slow, setup -0.101 ns)  182 s
``check-idle-power``                PASS                               1,313 s
``check-floorplan-tile``            PASS                               1 s
``check-floorplan-tile-placement``  PASS                               1 s
``check-floorplan-top``             PASS                               3 s
``check-tm2-spacing``               PASS                               34 s
==================================  =================================  =======

The flat timing fails on the top's listed setup miss, as it did in T12. The
lines that decide the new checks:

.. code-block:: none

   PASS xcheck: no control output or root enable unknown in 400 cycles after reset
   PASS root_gates
   PASS chains: 2 of 2 chains stitched
   INFO utilization: 70.3% of a 729842 um2 core after the tree and repairs
   PASS utilization: 58.2% of a 729842 um2 core, target 58% within 3 points
   PASS keep_outs: 0 cells in 25 keep-outs
   PASS chains: 11 of 11 chains stitched
   PASS tm2_spacing: 4350 shapes, closest parallel neighbour of a wide line 5.000 um

The other checks gave the verdicts and figures that T12 recorded:

.. code-block:: none

   PASS scan_shift rsmp_top: 11 chains of 1734, 1734, 54, 1910, 1912, 1910, 1912, 1910, 1912, 1910, 1912 flops shifted intact
   FAIL flat_timing func_slow: setup WNS -0.101 TNS -0.142 ns, hold WNS 0.029 TNS 0.000 ns
   PASS gated_flops: 18710 of 18810 flops (99.5%) behind clock gates, 4 tile copies, at least 95%
   PASS idle_power slow: idle 2.911 mW is 3.7% of full load 78.208 mW (limit 15% at the slow corner)

Bad inputs
~~~~~~~~~~

Each check that now reads a final database was run through its make target
on a bad copy of T12's files. One buffer of the top (``_12404_``) was moved
2 um east of the offset store, inside its halo, in a copy of the top's final
database:

.. code-block:: none

   FAIL keep_outs: 1 cells in 25 keep-outs, {_12404_ in u_offsets.u_store.u_sram.u_macro}

A 6 um TopMetal2 line of ``VDD``, 100 um long, was added 3 um north of the
ring in another copy:

.. code-block:: none

   FAIL tm2_spacing: 3.000 um over 100.0 um between VDD (40.0 1781.0 140.0 1787.0) and VDD (20.0 1770.0 3400.0 1778.0)
   FAIL tm2_spacing: 2 violations in 4351 shapes, closest parallel neighbour of a wide line 3.000 um

The ring's box is also a pin shape of ``VDD``, so the one line counts twice. With the tile's ``3_pdn.odb`` given as its final database,
whose chains are still tied:

.. code-block:: none

   FAIL chains: 0 of 2 chains stitched, 2 tied low

Without the databases, each of the four targets failed at once and named the
one it missed (the path of the build folder is shortened to ``build``):

.. code-block:: none

   FAIL database: missing build/top/6_final.odb
   FAIL database: missing build/tile/6_final.odb
   FAIL database: missing build/tile/3_pdn.odb
   FAIL tm2_spacing: missing build/top/6_final.odb

Every one of these runs ended with exit status 2 from make.

Release run T14
~~~~~~~~~~~~~~~

Release run T14 (commit 65a0131) ran ``make -k signoff`` with these checks
in it. Every check passed apart from flat timing at the fast corner, which
failed on the output hold of four ``pix_data`` pins, as sign-off S22 did:

.. code-block:: none

   FAIL flat_timing func_fast: setup WNS 2.569 TNS 0.000 ns, hold WNS -0.002 TNS -0.005 ns
   PASS idle_power slow: idle 2.803 mW is 3.6% of full load 77.765 mW (limit 15% at the slow corner)
   PASS gated_flops: 18796 of 18896 flops (99.5%) behind clock gates, 4 tile copies, at least 95%
   PASS scan_shift rsmp_top: 11 chains of 1777, 1777, 54, 1910, 1912, 1910, 1912, 1910, 1912, 1910, 1912 flops shifted intact
   PASS keep_outs: 0 cells in 25 keep-outs
   PASS tm2_spacing: 4350 shapes, closest parallel neighbour of a wide line 5.000 um
   PASS root_gates
