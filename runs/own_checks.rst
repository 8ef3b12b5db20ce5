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
``make check-idle-power``, ``make check-flat-timing``):

.. code-block:: none

   chain 0: 1595 flops, 576 bits compared after 1595 shifts, 0 mismatches
   chain 2: 54 flops, 2117 bits compared after 54 shifts, 0 mismatches
   chain 3: 1907 flops, 264 bits compared after 1907 shifts, 0 mismatches
   PASS scan_shift rsmp_top: 11 chains of 1595, 1594, 54, 1907, 1914, 1907, 1914, 1907, 1914, 1907, 1914 flops shifted intact
   idle: standard cells 24.883 mW, SRAM macros 0.003 mW (excluded)
   workload: standard cells 93.600 mW, SRAM macros 43.800 mW (excluded)
   FAIL idle_power: idle 24.883 mW is 26.6% of full load 93.600 mW (limit 15%)

The scan shift first did not compile: the fanout split had named each new
buffer and its net alike (``split_N``), which Verilog does not allow; the
final stage now names such nets apart (273 of them). The idle power misses
its limit on the final netlists: the clock network draws 23.8 mW of the
24.9 mW at idle (95.6%), because the trees above the clock gates, the delay
buffers that give the SRAMs and tiles their clock leads and the tiles' own
trunks run whether or not data moves. The synthesized estimate (7.6%) had no
clock tree. This is a listed miss of the top; the trees were not built with
idle power in view.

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
