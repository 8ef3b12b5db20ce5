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

The top's scan shift, flat timing and idle power on final netlists wait for
the top's routed database and have not been run.
