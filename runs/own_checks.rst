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

The flat timing on the final netlists is given in the README's status with
its limits (see below).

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
