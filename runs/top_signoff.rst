Whole sign-off of the top
=========================

Run S4: ``signoff run signoff/rsmp_top.toml --record`` on the layout of run
T6 at commit e0335aa, with the tile's own sign-off report (S3) for its
views. The verdict lines, copied from the run's output:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  placement    3 of 3 items passed, 19 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 35 s
   PASS  crossings    5 of 5 items passed, 47 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  parasitics   3 of 3 items passed, 52 s
   PASS  electrical   19 of 19 items passed, 52 s
   PASS  bench        15 of 15 items passed, 55 s
   PASS  corners      12 of 12 items passed, 55 s
   OPEN  slack        32 of 39 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  coverage     9 of 9 items passed, 96 s
   PASS  macros       15 of 15 items passed, 101 s
   OPEN  clocks       14 of 16 items passed, 104 s
   PASS  constrained  19 of 19 items passed, 104 s
   PASS  exceptions   3 of 3 items passed, 104 s
   PASS  sdc          21 of 21 items passed, 105 s
   PASS  gatesim      22 of 22 items passed, 175 s
   PASS  power        4 of 4 items passed, 197 s
   PASS  routing      6 of 6 items passed, 208 s
   PASS  rtl          6 of 6 items passed, 325 s
   PASS  ir           2 of 2 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 410 s
   PASS  lvs          12 of 12 items passed, 460 s
   PASS  drc          3 of 3 items passed, 927 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rsmp_top (not signed off): 27 passed; open: slack, clocks, goals; not applicable: frozen, rebuilt, faults, record

The items left open, each listed in ``signoff/pending`` (abridged from the run's output):

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.3679 ns, u_offsets.u_interp.data_parity$_DFF_PN0_/Q to u_offsets.u_interp.dy_floor[3]$_DFF_PN0_/D; 6 of 7955 endpoints miss, by 1.435 ns in all
   fail hold/func/slow_1p08V_125C: -0.1448 ns, u_feed.stage2_item_credit[1]$_DFF_PN0_/Q to u_feed.stage1_item_credit[2]$_DFF_PN0_/D; 5 of 7945 endpoints miss
   fail hold/func/typ_1p20V_25C: -0.11937 ns, ofs_data[56] to u_offsets.u_intake.word_data[44]$_DFF_PN0_/D; 7 of 7945 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.16114 ns, ofs_data[56] to u_offsets.u_intake.word_data[44]$_DFF_PN0_/D; 7 of 7945 endpoints miss
   fail hold/shift/slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C: the same paths
   fail port_skew/func/slow_1p08V_125C/clk: 0.93272 ns (at most 0.5), u_offsets.u_intake.word_data[42]$_DFF_PN0_/CLK at 5.098, mean 4.165; 83 of 185 port registers over
   fail port_skew/func/typ_1p20V_25C/clk: 0.64642 ns (at most 0.5); 6 of 185 port registers over
   fail bench_line_cycles: 513 (at most 512)

Figures of the run (also in ``runs/signoff.csv``): IR drop 0.089% on VDD
and 0.082% on VSS against 2%, with ideal supplies at the TopMetal2 pins;
the kit's DRC deck (862 rules) clean, density not checked; LVS clean with
the tile and the SRAMs as black boxes; cell area 442,953 um2; wire length
1.94e6 um; power 134.08 mW in the workload (each tile counted at the
14.22 mW of its own run). A first whole run on the same layout, before the
structure allowances and the tiles' reset entry were written, failed
structure (22 constant outputs and 42 unread inputs, all named by the
interface document) and crossings (``rst_n`` into the tiles, which
synchronize it themselves).
