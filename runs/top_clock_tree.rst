Port-register branches of the top's clock tree
==============================================

Run T6 clocked the offset intake's registers up to 0.93 ns after the mean
clock arrival at the slow corner (sign-off S4, 83 of 185 port registers over
the 0.5 ns allowance), and the same lateness gave the hold misses from
``ofs_data`` at the typical and fast corners. The tree builder balances gated
branches coarsely. In T6 two adjacent stages of the feed were clocked 1.0 ns
apart, which left the slow-corner hold miss between the item-credit stages,
and the interpolator's launch register sat 1.05 ns after its capture
register, which was most of its setup miss:

.. code-block:: none

   port_skew/func/slow_1p08V_125C/clk  0.93272 ns (at most 0.5), u_offsets.u_intake.word_data[42]$_DFF_PN0_/CLK at 5.098, mean 4.165; 83 of 185 port registers over
   u_feed.u_stage2.u_control_gate.u_cell/GCLK   3.3308   (launch, hold -0.1448)
   u_feed.u_stage1.u_control_gate.u_cell/GCLK   4.3340   (capture)

Fix
---

After the tree is built, ``flow/top/cts.tcl`` finds the registers at the
reference, offset and pixel ports through buffers and inverters (128 on the
core clock) and takes each gate or ungated flop that clocks one of them
more than 0.15 ns from the mean off the tree. It hangs them, with neighbours
that need a like arrival, on a new buffer beside the ungated net whose
arrival, with 0.5 ps/um for the wire and 0.1 ns for each delay stage, comes
nearest to the target. The mean of the first pass stays the reference, and
each later pass corrects a moved branch by its own error.

Attempts
--------

Three attempts that moved every gate of the top, not only those of the port
registers, did not converge, judged on the clock tree stage of the same
placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gates over 0.15 ns after three passes
     - Outcome
   * - every gate, new buffer halfway to the gates, a common correction
     - 98 of about 200
     - gated branches within 0.56 ns; the moved gates shifted the arrivals of the branches left behind
   * - every gate and ungated flop, own correction per branch
     - 129
     - port registers 0.63 ns from the mean, worse than T6's tree
   * - port-register branches only, own correction per branch
     - 0 (from 8)
     - port-register branches within 0.139 ns of the mean; adopted

Tie cells
---------

Global placement left each SRAM's tie cells one to a pin. One tie now serves
up to eight pins of one value on one SRAM within 20 um, because the cell's
fanout limit is 8 (``flow/top/place_global.tcl``):

.. code-block:: none

   ties placed beside their loads: 2076
   ties shared between neighbouring macro pins: 1681 removed

Hold into the tiles
-------------------

The project's flat timing found hold -0.054 ns at the slow corner from
``prm_data[107]`` into tile 2 on T6, which the tile's timing view hides because
it holds the tile's 2.0 ns of clock insertion without the 5% derate. The top's
flow now repairs hold into the tiles with 0.15 ns of hold uncertainty at their
clock pins instead of 0.05 ns. Sign-off's constraints are unchanged.

Clock round after the ECO
-------------------------

Sign-off of T7 (S6) still found 16 of 185 port registers more than 0.5 ns
from the mean and four register clock pins over the slew limit:

.. code-block:: none

   fail port_skew/func/slow_1p08V_125C/clk: 0.66569 ns (at most 0.5), u_pixel_out.u_lane0.tile_ready$_DFF_PN0_/CLK at 3.131, mean 3.797; 16 of 185 port registers over
   fail slew/func/typ_1p20V_25C: 209.36 ps (at most 150), u_feed.stage0_data[11]$_DFF_PN0_/CLK; 4 of 3452 pins over

The tree stage finds port registers through buffers and inverters only, so
the lanes' ``tile_ready`` registers, behind logic from ``pix_ready``, kept
the builder's arrivals. A leaf buffer of the feed's ``beat_clk`` sat 300 um
from its four flops (0.238 pF of wire). A clock round on the last timing
round's database and extraction (``flow/top/eco_clock.tcl``) now traces the
port registers through any logic, gives an early one delay stages and a late
one a buffer on an earlier clock net within 300 um, buffers every register
clock net over 0.2 ns of slew at the slow corner beside its registers, and
is followed by a sizing and hold round of the ordinary ECO:

.. code-block:: none

   eco: u_pixel_out.u_lane3.tile_ready$_DFF_PN0_ clocked +0.825 ns from the mean of 3.787 ns
   eco: 5 port registers moved toward the mean
   eco: clock net clknet_3_7__leaf_u_feed.u_stage0.beat_clk, 0.254 ns of slew, buffered beside its 4 sinks
   5_4_eco_6: slow setup slack 0.025 tns 0.000, hold slack 0.022 tns 0.000 ns
   5_4_eco_6: fast setup slack 2.380 tns 0.000, hold slack 0.008 tns 0.000 ns

Repair inside the clock round itself stopped with EST-0104 on the estimate of
the new nets, and a second global route in the same session left a pin
without a guide (DRT-0222), so the repair is the next round's.

A fourth sizing round (T8) took setup from -0.017 to +0.006 ns in the flow.
Its sign-off run (S7) met setup and hold and failed the same clock items; it
ran without the tile's sign-off report at hand, so its drc, lvs, power, ir
and levels checks stopped and are not used.

The first version of the clock round (T9) moved a late register alone onto
another clock net. Two lanes' ``tile_ready`` registers then landed on another
gate's clock, and sign-off's equivalence check caught it, so run S8 was
stopped there:

.. code-block:: none

   fail registers: 2 of 3452 registers' next states differ from the synthesised netlist: u_pixel_out.u_lane2.tile_ready, u_pixel_out.u_lane3.tile_ready

The round now moves a late register together with its clock gate onto an
ungated net (T10). It takes the ungated net within 300 um that comes nearest
to the target, however far that is, and it moved the gate of lane 3's
``tile_ready`` from +0.825 ns to -0.758 ns:

.. code-block:: none

   fail port_skew/func/slow_1p08V_125C/clk: 0.75744 ns (at most 0.5), u_pixel_out.u_lane3.tile_ready$_DFF_PN0_/CLK at 3.037, mean 3.795; 15 of 185 port registers over

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T6, S4
     - T7, S6
     - T10, S9
   * - setup, slow (ns)
     - -0.368
     - -0.017
     - +0.060
   * - hold, slow / typical / fast (ns)
     - -0.145 / -0.119 / -0.161
     - met / met / +0.008
     - +0.073 / +0.040 / +0.008
   * - port registers over 0.5 ns, slow
     - 83 of 185 (0.933 ns)
     - 16 of 185 (0.666 ns)
     - 15 of 185 (0.757 ns)
   * - port registers over 0.5 ns, typical
     - 6 of 185 (0.646 ns)
     - 0
     - 0
   * - register clock pins over 150 ps (typical)
     - 0
     - 4 (209 ps)
     - 0
   * - hold cells
     - 981
     - 587
     - 594

Attempts on the port-register skew
----------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Result
   * - port-register branches (through buffers) hung at the mean at the tree stage
     - T7, S6
     - 0.666 ns, 16 of 185 over; the lanes' ``tile_ready``, behind logic, not seen
   * - clock round moving each late port register alone
     - T9, S8
     - equivalence failed on two registers, run stopped
   * - clock round moving the late register's gate onto an ungated net
     - T10, S9
     - 0.757 ns, 15 of 185 over, the moved gates' registers now early

The miss stays in ``signoff/pending``. A round that bounds its miss, and moves
a gate only where all its registers stay within the allowance, has not been
tried.

Not checked: the typical corner was judged only by sign-off, and the tree
stage's own figures rest on placement parasitics.

Tree below the root gates
-------------------------

With the root gates of the document Root clock gating in the RTL, the tree
is built in a new order. ``flow/top/place_global.tcl`` fixes the twelve
gates in two rows where the clock channel between tiles 1 and 2 meets the
band, before global placement. ``flow/top/cts.tcl`` lays a trunk of
``sg13g2_buf_16`` from the ``clk`` pin up that channel to the gates, and the
tree builder then builds trees only below it (``-clk_nets``): one for the
trunk's own sinks, one below each root gate and one below every leaf gate.
The trees are balanced against each other by ``sg13g2_buf_4`` stages just
below each root gate, the tiles are fed by lines of repeaters from their
own root gates, and every head of a port register is hung within its own
branch. Run T11 is this flow on the signed-off tile of S5.

The first four tree runs of this order each showed one fault, which the
next fixed:

.. list-table::
   :header-rows: 1

   * - Tree run
     - Seen
     - Cause and fix
   * - stock builder over the whole ``clk`` net
     - mean register arrival 5.05 ns, tiles 0 and 3 clocked 3.4 ns after
       their target
     - the builder delayed the root gates to the trunk's latency; the trunk
       is now laid by hand and only the nets below it get trees
   * - own trunk, first balance
     - hold -2.21 ns at global route
     - the tree builder moved the trunk's register buffer 800 um into the
       channel between tiles 0 and 1, and its balance stages went with it;
       they now stay at the cluster
   * - balance stages at the cluster
     - overflow 45 at global route, clock nets detoured by up to 5 mm,
       hold -1.78 ns
     - tree buffers that found no room in the band were legalized into the
       upper ends of the 30 um channels, where Metal4 and Metal5 have no
       horizontal tracks; those ends now hold no cells, and a soft blockage
       beside the gates leaves room for the tree's buffers
   * - T11
     - overflow 0, hold -0.55 ns at global route (T10: -0.24 ns)
     - kept

Tree stage of T11 (``build/top/5_2_cts.log``):

.. code-block:: none

   cts: balance pass 2, trunk at 3.969 ns, 0 stages to 4.004 ns
   cts: 186 port registers on the core clock
   cts: port register branches within 0.169 ns of the first mean of 3.796 ns, the mean now 3.784 ns
   cts: u_tile0 clocked at 2.669 ns, its registers at 4.346 ns with the 1.677 ns insertion delay
   cts: u_tile1 clocked at 2.223 ns, its registers at 3.901 ns with the 1.677 ns insertion delay
   cts: mean register arrival at slow, clk 3.912 ns, cfg_clk 3.982 ns
   5_2_cts: slow setup slack -0.327 tns -0.830, hold slack 0.051 tns 0.000 ns
   5_2_cts: fast setup slack 2.198 tns 0.000, hold slack 0.010 tns 0.000 ns
   5_3_global_route_repaired: slow setup slack -1.588 tns -6.125, hold slack -0.755 tns -5.417 ns

Tiles 0 and 3 lie 1.2 mm from the gates, and their lines of repeaters reach
their pins 0.56 ns after the target even with no delay stage, so their
registers are clocked about 0.44 ns after the mean. The balance takes the
latest branch as its target and not the latest tile, which would have put
every branch 0.44 ns later.

Setup at global route misses on the feed root's terms: the OR of every
beat and item valid and credit of the four lane stages, which lie 2.4 mm
apart, reaches ``feed_enable`` and its counter through nets of up to
0.3 pF driven by single cells (``sg13g2_or4_2``, ``sg13g2_nor4_1``). The
repair at the tree stage, which now works to 0.8 ns of slew, had left them
at -0.33 ns on the placement estimate.

The idle power of the clock network, estimated on the tree stage's netlist
without parasitics (``scripts/idle_power.py`` on ``5_2_cts.odb`` written as
Verilog), is 1.17 mW of the 1.61 mW of idle standard-cell power at the slow
corner, against 19.38 mW of clock network at idle in T10 with parasitics:

.. code-block:: none

     top       root gates             12     0.016     0.056
     top       root enables           12     0.049     0.049
     top       trunk                 131     1.084     1.084
     top       branch lanes           57     0.000     0.609
     top       SRAM leads             44     0.000     0.435
     top       tile leads             14     0.000     0.228
     top       leaf gates            217     0.022     0.554
     u_tile0   trunk                 180     0.001     2.114
   PASS idle_power slow: idle 1.611 mW is 2.5% of full load 63.533 mW (limit 15% at the slow corner)

Routing and the first ECO round of T11 (``build/top/5_3_route.log``,
``build/top/5_4_eco_1.log``):

.. code-block:: none

   5_3_route: slow setup slack -0.762 tns -3.679, hold slack -0.399 tns -8.676 ns
   5_3_route: fast setup slack 2.222 tns 0.000, hold slack -0.197 tns -4.738 ns
   5_3_route: instances 21246
   final |       0 |      10 |        6 |      0 |     9 |    +0.0% |    0.038 |     -490.7 |        0.0 |      0 | u_offsets.u_interp.edge_slope\[18\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO DRT-0199]   Number of violations = 48.
   [INFO DRT-0195] Start 13th stubborn tiles iteration.

The routed database had no violation and no overflow. The first ECO round's
setup repair met its estimate (+0.038 ns) with 6 buffers and 10 resized
cells, and its hold repair added 24 buffers, but its detailed routing of the
1,580 nets that it touched stalled at 48 violations: each of its guide-tile
iterations ran single-threaded for about 11 minutes. The round was stopped
after about an hour, in its 13th iteration, so the layout has no final
database, no extraction after the ECO and no sign-off. Where the 48
violations lie was not reported, because the router writes its report only
at the end.

A second run of that round with a report after each routing iteration (a copy
of ``flow/top/eco.tcl`` with ``-drc_report_iter_step 1``, output outside the
build's stages) placed its violations. After the fifth iteration, 236
violations remained, all of them in the band between x = 1,181 and 1,420 um
and y = 1,044 and 1,114 um, west of the root gates. Counted in 50 um squares
of the band at y = 1,050 to 1,100 um (cell area by the cells' origins), the
routed database of T11 holds 1,520 to 2,671 um2 in the six squares from x =
1,200 to 1,500 um, and that of T10, whose ECO routed, 1,130 to 2,725 um2 in
the same squares. At placement, before the tree, the same squares hold 762 to
1,702 um2 in T11 and 677 to 1,544 um2 in T10. The crowding is therefore added
at the tree and repair stages, and the band was nearly as full there in T10,
so the cause of the stall is not settled. At placement the squares of the
soft blockage beside the gates (x = 1,700 to 1,850 um) hold 0 to 430 um2 in
T11, against 15 to 711 um2 in T10.

ECO rounds routed afresh
~~~~~~~~~~~~~~~~~~~~~~~~

The stall was traced further on the routed database of T11 (``5_3_route``),
with the ECO scripts of commits ddc3cf3 to 965a0e7, in a build of its own.

- Extraction names. The fanout split and the tile-output buffers name each
  buffer and its net alike, so ``read_spef`` took the inner nodes of 250
  nets for pins of an instance (STA-1652, over 1,000 warnings) and dropped
  them from the repair's timing. ``flow/top/spef_names.tcl`` now renames
  such nets and reads the extraction through a copy whose name map carries
  the new names; on ``5_3_route`` no STA-1652 is left, and the slack reads
  as before (setup -0.762 ns, hold -0.399 ns slow, -0.197 ns fast).
- Legalization. With every unchanged cell locked around the round's own
  ``detailed_placement``, the first round still changed or moved 785 cells
  and routed 1,395 nets again, because the hold repair legalizes its
  buffers itself and moves their neighbours. Its incremental detailed
  routing began at 6,149 violations (Metal2 and Metal3 shorts, 1,776 and
  2,210) and stood at 2,233 after the next iteration, the same course as
  the stalled run (6,766 and 2,229), and it was stopped.
- Routing afresh. The first round then removed the wires of all 20,054
  routed nets and routed the design again from fresh global routes. Its
  detailed routing went from 18,429 violations to 0 in 31 minutes (the
  routing stage's took 29), and the antenna rounds after it (100 diodes,
  then 5) routed clean.

.. code-block:: none

   eco: 785 cells new, resized or moved
   eco: 1395 nets routed again
   eco: the wires of all 20054 routed nets removed, and the design routed again
   [INFO DRT-0199]   Number of violations = 18429.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:40:03, elapsed time = 00:31:17, memory = 2564.59 (MB), peak = 2857.20 (MB)
   5_4_eco_1: slow setup slack -0.357 tns -1.216, hold slack -0.057 tns -0.061 ns
   5_4_eco_1: fast setup slack 2.006 tns 0.000, hold slack -0.031 tns -0.121 ns

The worst setup path after it ends at the offset root's enable register
(``offsets_enable``), from ``ofs_valid`` through the offset intake's terms:
its last net, driven by ``wire207`` (``sg13g2_buf_8``), carries 0.61 pF
and reaches the register with 1.03 ns of slew, which alone costs 0.52 ns
of wire delay and 0.57 ns of setup time. The second round, which then
could only size cells and swap pins, estimated -0.21 ns on that path. Its
251 nets, routed into the existing wires, went from 1,612 violations to 46
in six iterations and then slowed to several minutes an iteration; it was
stopped in its eighth. Every round of T10 had reached 0 by its sixth
iteration.

From commit 965a0e7 every round may buffer (and sizes only where buffering
stops on a global route that misses a pin, RSZ-0074), the first round
routes afresh, and a later round, or the clock round, routes into the
existing wires for at most eight iterations and then afresh.

The rounds after the first, with the scripts of commit 22ae36a to 634fa79
(``build/top/5_4_eco_N.log``):

.. code-block:: none

   round 2: 2 buffers, 4 resized, 16 hold buffers; 155 cells, 281 nets routed into the existing wires,
            1,840 violations to 0 without falling back to routing afresh
   5_4_eco_2: slow setup slack -0.229 tns -0.229, hold slack 0.068 tns 0.000 ns
   5_4_eco_2: fast setup slack 2.045 tns 0.000, hold slack -0.008 tns -0.008 ns
   round 3: 6 resized; 10 nets routed again
   5_4_eco_3: slow setup slack 0.019 tns 0.000, hold slack 0.068 tns 0.000 ns
   5_4_eco_3: fast setup slack 2.455 tns 0.000, hold slack -0.007 tns -0.007 ns
   round 4: no change
   5_4_eco_4: slow setup slack 0.009 tns 0.000, hold slack 0.068 tns 0.000 ns

In the second and third rounds the repair's estimate of the offset enable's
path read -1.2 and -0.85 ns after its moves, because the global route of
the net behind ``rebuffer4253`` misses that buffer's output pin (EST-0026,
RSZ-0075); the extraction after the third round's six resized cells gave
+0.019 ns. The clock round's first run moved 60 port registers, all of the
pixel lanes (0.41 to 0.63 ns early against a mean of 4.201 ns at the slow
corner), and routed 1,174 nets into the existing wires in five iterations,
but its extraction could not be read back (STA-1670): the delay stages
were named after ``pix_data\[34\]`` with the backslashes left in. Names of
new cells and nets now keep letters, digits and underscores only, and the
round was run again.

An experiment on the first round's database, outside the flow
(``global_route`` and ``detailed_route`` afresh with the layer adjustments
that the kit's notes give for detailed-routing time, 0.65 on Metal2, 0.5
on Metal3 and 0.15 above, in place of the flow's 0.3, 0.2 and 0.1), left
331 overflows at global route against none, and its detailed routing
reached 0 violations in 10.6 minutes against 31.3, with 2,309,067 um of
wire against 2,096,493 um. Its timing was not extracted, and the flow was
not changed.

Sign-off of T11
~~~~~~~~~~~~~~~

The first whole sign-off of T11 (run S11, ``signoff run
signoff/rsmp_top.toml --record`` from commit 634fa79's checkout on the
build of T11, after the clock round that delayed 60 registers one by one)
failed four groups:

.. code-block:: none

   FAIL  electrical   13 of 19 items passed, 537 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_offsets.u_store.u_sram.u_macro/A_DIN[8] 0.8972 ns (at most 0.5952)
   FAIL  slack        38 of 39 items passed, 537 s
           fail setup/func/slow_1p08V_125C: -0.052609 ns (at least 0), pix_ready to u_pixel_out.u_lane1.body_level[3]$_DFF_PN0_/D; 1 of 8494 endpoints miss
   FAIL  clocks       13 of 16 items passed, 757 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.58128 ns (at most 0.5), u_pixel_out.u_lane1.body_level[0]$_DFF_PN0_/CLK at 3.608, mean 4.189; 86 of 187 port registers over
           fail slew/func/typ_1p20V_25C: 150.02 ps (at most 150), u_feed.stage0_data[8]$_DFF_PN0_/CLK; 1 of 3504 pins over
   FAIL  gatesim      23 of 24 items passed, 1073 s
           fail final/test=gating: fails from seed1, seed2, seed3, ones: BENCH FAIL at 582166.8 ns, cycle 66946: lane 1: pixel 121 with no swath expected

The four causes:

- Port skew. The flow's extraction and sign-off's agree on the mean
  (4.189 ns) but not on the pixel lanes, which sign-off puts about 0.18 ns
  earlier (lane 1's ``body_level[0]`` at -0.581 ns against the flow's
  -0.401 ns). The clock round had allowed 0.4 ns and assumed 0.1 ns a
  stage, and its stages landed at 0.13 to 0.15 ns, so registers that it
  delayed ended up to +0.36 ns past the mean while lane 1 and 2 were left.
  The round now delays early registers from 0.25 ns, by clock net, at
  0.14 ns a stage (28 nets with 2 to 5 stages, in place of 455 stages for
  single registers).
- SRAM pin slew. Every round's ``repair_design`` stopped at the same net
  (RSZ-0074), so no round repaired slew. The clock round now buffers an
  SRAM input with more than 0.45 ns of slew.
- Clock slew at the typical corner. The round's bar is now 0.18 ns at the
  slow corner, which takes in the pin at 150.02 ps.
- Gate-level simulation. The gating test raised ``scan_en`` for two edges
  with its output checks armed. With scan flops every register loads its
  chain neighbour, so ``pix_valid`` and the AXI4-Lite responses carried
  shifted data (the synthesized netlist, which has no scan flops yet,
  passed). Bisection with the same run on earlier databases found the
  failure from placement on, where ``scan_replace`` has run. The test now
  disarms its output checks during the shift and resets both domains after
  it, and the interface document says that outputs carry shifted data while
  ``scan_en`` is high.

The clock round was run again with those changes (commit bd5072a), with
the sizing round after it. Sign-off S12 on that layout passed gate-level
simulation (24 of 24, with the testbench of commit a2a389f), slack and the
clock slew, and left one port register over and two nets over the
electrical limits, both detoured by the clock round's rerouting at the west
end of the strip:

.. code-block:: none

   fail slew/func/slow_1p08V_125C: 4 pins over; worst _21103_/A1 4.167 ns (at most 2.507), _21101_/Y 4.155 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout597/X 372.8 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk: 0.55864 ns (at most 0.5), u_feed.u_feeder3.next_rule[6]$_DFF_PN0_/CLK at 4.753, mean 4.194; 1 of 187 port registers over
   SIGNOFF FAIL rsmp_top (not signed off): 27 passed; failed: clocks, electrical; open: mutants; not applicable: frozen, rebuilt, faults, record

The electrical round (``flow/top/eco_electrical.tcl``, commit 170e49b)
gave two of the drivers a ``sg13g2_buf_8`` and sized ``fanout597`` up,
and routed 6 nets again. Sign-off S13 on the result:

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 382 s
   PASS  slack        39 of 39 items passed, 383 s
   FAIL  clocks       15 of 16 items passed, 483 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.55877 ns (at most 0.5), u_feed.u_feeder3.next_rule[6]$_DFF_PN0_/CLK at 4.753, mean 4.194; 1 of 187 port registers over
   PASS  drc          3 of 3 items passed, 904 s
   PASS  gatesim      24 of 24 items passed, 839 s
   SIGNOFF FAIL rsmp_top (not signed off): 28 passed; failed: clocks; open: mutants; not applicable: frozen, rebuilt, faults, record

``next_rule[6]`` of feeder 3 was within the clock round's allowance when
the round judged it, and the flow's own extraction of the final database
puts it 0.796 ns late. Its clock runs through two buffers that the routing
stage's repair put on long clock nets (``wire2608``, ``wire2846``). No
round after the clock round judges the port registers, so the round's own
rerouting and the rounds after it can move a register past the allowance
unseen. The flat timing, scan shift, floorplan and TopMetal2 checks pass on
the final layout, and the idle share is 3.1% at the slow corner (record
Root clock gates in the RTL, section Layout and sign-off).

Causes read from T11's routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T11's routed database (``5_3_route`` with its slow and fast extraction), its
tree stage (``5_2_cts``) and the routing reports of the stalled round were
read again, with T10's databases beside them. No routing was run for this.
The repair part of the stalled round was repeated on ``5_3_route`` without
routing, and its counts match the round's log (6 setup buffers, 10 resized
cells, 1,580 nets routed again). Its hold repair inserted 127
``sg13g2_dlygate4sd3_1`` cells, although the log line above reports 24.

Violations of the stalled round. After the first iteration 827 of the 2,229
violations lay in the band, and after the fifth all 236 did, in two
clusters (x = 1,181 to 1,220 um and 1,380 to 1,420 um, y = 1,060 to
1,110 um) under the south edge of feeder 1's west SRAM. They are Metal2
(160) and Metal3 (50) shorts and spacing for the most part. Each violation
is counted once, under the first class that its nets fall in:

.. list-table::
   :header-rows: 1

   * - Nets of the violation
     - Iteration 1, band
     - Iteration 5
   * - clock trunk or branch trunk
     - 0
     - 0
   * - tile or SRAM lead, tree net below a gate
     - 31
     - 10
   * - hold cell of the round
     - 0
     - 0
   * - setup buffer or resized cell of the round
     - 78
     - 14
   * - earlier repair buffers (``wire``, ``fanout``, ``rebuffer``, ``hold``)
     - 317
     - 81
   * - other signals
     - 401
     - 131

The stall is therefore neither the trunks and tree buffers that leave the
cluster westward nor pin access among the hold cells: only one of the 127
hold cells lies in the band, and no violation names it. The nets most often
named are the interpolator's edge and slope logic (``dx_sum``,
``edge_left_next``) and the fanout buffers that drive it. There the round's
setup repair inserted 5 buffers and sized up 6 cells, and its legalization
moved 72 cells. The tree acts on the band through its wire. Against T10 the
band carries 68% more clock wire on Metal5 (the westward leads to tile 0,
feeder 0 and the offset store, and the trunk's register tree), and its
signals use 6% less Metal5 and 11 to 13% more Metal2 and Metal3. Whether
that alone caused the stall was not tested by routing.

Hold after routing. No hold path into a tile misses at either corner; the
closest, lane 0's ``tile_ready`` into tile 0, has +0.02 ns at the fast
corner. The misses are these:

.. list-table::
   :header-rows: 1

   * - Launch branch, capture branch
     - Slow corner
     - Fast corner
   * - pixel lanes, output ports
     - 37 paths, -0.36 ns
     - 39 paths, -0.14 ns
   * - feed root, within the branch
     - 5 paths, -0.40 ns
     - 5 paths, -0.20 ns
   * - tile 2's coefficient read-back, trunk
     - 8 paths, -0.21 ns
     - 9 paths, -0.14 ns
   * - root counters on the trunk
     - 4 paths, -0.20 ns
     - 7 paths, -0.15 ns

Each miss is a skew between a launch clocked early and a capture clocked
late: lane 3's registers 0.76 ns before the register that the output delays
count from, and within the feed root the capture of ``item_credit_west``
2.47 ns after ``line_ready``, behind two chains of ``wire`` buffers and a
detoured net. Skew is a share of the insertion delay, which is 2.4 times as
long at the slow corner, so the misses are larger there.

Clock wire. The routed clock nets hold 311,900 um against a Steiner
estimate of 305,059 um at the tree stage. Seven nets are routed more than
1.5 times their estimate (7,358 um in all), and six of them lie in the band
west of the gates, detoured north between the SRAMs by up to 1.6 mm. The
buffer-to-buffer nets keep to Metal4 and Metal5 (``set_routing_layers
-clock``), and with Metal4 blocked over the tiles and Metal5 full in the
band they go round. The nets that reach register clock pins are routed like
signals, which puts 118 mm of the clock wire on Metal2 and Metal3, as in
T10 (119 mm).

The first ECO round routes the design afresh since T11 (section ECO rounds
routed afresh above), which cleared the stall without a change to the band.

Term registers and tile feeds (T12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T12 takes in four changes, each at the cause read above or in the sign-off
of T11:

- The feed root's terms, and those of the tile, lanes, interpolator and
  offset roots, are registered by region, and each gate sees the OR of its
  term registers and its counter (specification, section Clock gating). The
  enable is the same in every cycle: ``make check-root-gates`` gives the
  same edge and stop counts in all 12 runs as before, and with the stage 3
  term of the feed root left out it fails (``u_feed_root missed edge 4 of
  its hang-over of 4``). The top's bench and coverage pass, and the
  mutant draws catch 23 of 30 again and 16 of 20 in the control draw
  against 17 (run record Root clock gates in the RTL).
- The tiles' lines of repeaters are laid before the branches are balanced,
  and the balance target covers the latest tile fed with no delay stage.
- The registers that drive the ``clk`` chains' ``scan_out`` pins count as
  port registers at the tree stage and in the clock round. Sign-off counts
  them, and feeder 3's ``next_rule[6]``, T11's only skew miss, is the last
  register of chain 1, which the flow had not counted, so no round judged
  it. On T11's databases, the clock round with this change moved its leaf
  gate and expected it within 0.061 ns of the mean.
- Hold is repaired to 0 at global route, and the arrivals of the port
  registers and the tiles' registers are printed there, so that a run is
  judged before its detailed routing. The electrical round prints them
  too. It does not move them, because no repair follows it: on T11's
  database a move there left hold at -0.568 ns on the round's estimate.

The runs, at the slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage, setup / hold (fast)
     - Global route repaired, setup / hold (fast)
     - Port registers at global route
     - Tiles' registers at global route
   * - T12a, tile of S5, 4 threads, route stage without the hold repair
     - -0.266 / +0.086 (+0.024)
     - +0.019 / -0.141 (-0.032)
     - -0.347 to 0.000 ns, none beyond 0.4 ns
     - -0.317 to -0.184 ns
   * - T12b, ``make signoff`` on 0458b7d, 8 threads
     - -0.069 / +0.039 (+0.046)
     - -2.352 / +0.007 (+0.005)
     - -0.411 to +0.268 ns, 27 beyond 0.4 ns
     - -0.122 to +0.201 ns
   * - tree and global route of 9543c66 on T12b's placement
     - +0.045 / +0.073 (+0.039)
     - -0.041 / +0.006 (+0.003)
     - -0.435 to +0.546 ns, 41 beyond 0.4 ns
     - -0.342 to -0.143 ns

T12b was stopped at detailed routing. Its tree's trunk stages had gone in
front of a buffer that the wire repair had placed between the cluster and
both the trunk's register buffer and the root gates' feeds, so every root
gate came 1.1 ns late with the trunk (``cts: balance pass 2,
g_feeder_root[0] at 5.717 ns, 0 stages to 4.641 ns``). The stages now go in
front of the register buffer's own input and beside it, a trunk past its
target loses stages again, and a branch left more than 0.3 ns past the
target stops the stage; with T12b's placement and the old choice of head,
that stop fired (``g_feeder_root[0] at 6.717 ns after the first pass,
beyond its target of 4.641 ns``). The global route of 9543c66 had no
overflow. Setup, hold and the tiles were within the bars set for detailed
routing, and the port registers were not: 41 lay more than 0.4 ns from the
mean, the latest at +0.546 ns, because the mean moved 0.14 ns later from
the tree stage's estimate to the global route's. The clock round corrects
them on extraction.

Release run T12 (commit 9543c66, ``make signoff`` from a clean checkout at
8 threads, 2 h 40 min) built the tile again (sign-off S15, SIGNOFF PASS) and
laid out the top on it. Its tree stage and global route are those of the
third row above, with the tile of T12 (tree stage setup +0.015 ns, hold
+0.073 ns slow and +0.039 ns fast; global route +0.032 ns and +0.002 ns
slow, +0.001 ns fast, no overflow, 54 port registers beyond 0.4 ns). The
routed database read -0.406 ns and -0.215 ns slow, -0.106 ns fast. The
rounds on extraction:

.. code-block:: none

   5_4_eco_1: slow setup slack -0.039 tns -0.039, hold slack -0.135 tns -0.463 ns
   5_4_eco_3: slow setup slack -0.218 tns -0.376, hold slack 0.030 tns 0.000 ns
   5_4_eco_4: slow setup slack -0.093 tns -0.126, hold slack 0.030 tns 0.000 ns
   eco: 98 port registers moved toward the mean
   5_4_eco_6: slow setup slack -0.101 tns -0.142, hold slack 0.029 tns 0.000 ns
   5_4_eco_7_before: 185 port registers from -0.262 to +0.347 ns of the mean of 4.767 ns at slow, 0 beyond 0.4 ns
   5_4_eco_7_before: u_tile1 registers at 4.322 ns at slow, -0.444 ns from the mean

Sign-off S16 of the final layout:

.. code-block:: none

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.10052 ns (at least 0), u_offsets.u_interp.result_valid$_DFF_PN0_/Q to u_offsets.u_interp.edge_slope[18]$_DFF_PN0_/D; 2 of 8530 endpoints miss, by 0.1419 ns in all
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/func/slow_1p08V_125C/clk: nothing fails under the pending row rsmp_top:clocks:port_skew/func/slow_1p08V_125C/clk: remove the row
   SIGNOFF FAIL rsmp_top (not signed off): 27 passed; failed: slack, clocks, record; open: mutants

The port-register skew is met at every corner (0.477 ns slow, 0.269 ns
typical and 0.173 ns fast, over the 185 registers that the flow counts too),
so its row left the pending list. Hold is +0.029 ns slow and +0.019 ns fast.
Setup misses by 0.101 ns on the interpolator's edge slope, a path that every
round's repair estimated met after its buffers (+0.026 ns after the fourth
round) and that each extraction put back near -0.1 ns. A fifth timing round
on the final database, outside the flow, estimated the same and routed to
-0.111 ns, so another round is not the fix. The same path met in T11 (+0.019
ns) and T12a (+0.016 ns). The miss now stands in the pending list with its
figure, and sign-off S17 (the same layout, with that list) gives SIGNOFF
OPEN.

With the commit after the release, the clock round places an early net's
stages in front of its registers only. In T12a, lane 0's ``tile_ready``
hung below lane 1's, and with stages in front of both it ended +0.714 ns
late on the flow's extraction; on T12a's fourth round the changed round
left every port register within -0.241 to +0.054 ns of the mean. Release
1.0 does not contain it.

Clock wire estimate (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage estimated the clock nets with the platform's clock wire
figures (2.49e-3 kOhm and 1.45e-4 pF per um) and let the global router use
Metal2 to Metal5 for them, while the routing stage gives clock nets Metal4
and Metal5 only. Those two layers have about a quarter of that resistance
and, with the capacitance fitted to the top's extraction, more capacitance.
The tree therefore balanced against a wire that global routing does not
build. Read on T12's tree database (``5_2_cts.odb``) with the flow's
placement estimate and three settings for the clock wire, against the
global route of the same database in T12:

.. list-table::
   :header-rows: 1

   * - Clock wire
     - Port registers from the mean (ns)
     - Beyond 0.4 ns
     - Tiles from the mean (ns)
     - Mean (ns)
   * - platform figures (the tree stage of T12)
     - -0.249 to +0.448
     - 1
     - -0.176 to -0.219
     - 4.503
   * - Metal4 and Metal5, averaged
     - -0.435 to +0.547
     - 47
     - -0.247 to -0.278
     - 4.488
   * - Metal4 only
     - -0.351 to +0.453
     - 1
     - -0.055 to -0.121
     - 4.273
   * - Metal5 only
     - -0.449 to +0.534
     - 60
     - -0.357 to -0.389
     - 4.690
   * - global route of T12
     - -0.445 to +0.536
     - 54
     - -0.224 to -0.274
     - 4.673

The average of the two layers repeats global routing's spread of the port
registers within 0.02 ns and each tile within 0.05 ns, and misses only its
mean, which moves every register alike. The top's layer setting now gives
the clock nets Metal4 and Metal5 from the tree stage on and sets the clock
wire of each corner to the average of those layers, with the fitted
capacitance. The tree then balances against the wire that is routed.

Trials of the changed flow and RTL (the top alone, on T12's tile views, at
4 threads, stopped after the routing stage's repair) gave at global route:

.. code-block:: none

   T13a 5_3_global_route: slow setup slack -0.609 tns -6.431, hold slack 0.030 tns 0.000 ns
   T13a 5_3_global_route: 185 port registers from -0.185 to +0.172 ns of the mean of 4.539 ns at slow, 0 beyond 0.4 ns
   T13a 5_3_global_route: tiles -0.231 to -0.070 ns from the mean
   T13c 5_3_global_route: slow setup slack 0.047 tns 0.000, hold slack -0.033 tns -0.044 ns
   T13c 5_3_global_route: 185 port registers from -0.282 to +1.050 ns of the mean of 4.476 ns at slow, 1 beyond 0.4 ns
   T13c 5_3_global_route: tiles -0.341 to -0.213 ns from the mean

against -1.064 ns (TNS -38.103), 54 port registers beyond 0.4 ns and the
tiles 0.22 to 0.27 ns early at the global route of T12. The tree stage's
own estimate of T13c gave the same picture (the outlier at +1.036 ns, the
tiles -0.332 to -0.231 ns), so the two now agree. The one register beyond
0.4 ns in T13c is ``u_feed.u_feeder3.capture_east[15]``, a capture
register fixed at its SRAM's pins. The tree stage did not bring it back,
and the clock round on extraction handles it. T13a's worst paths at
global route ran from ``result_valid`` into the tiles' bus registers
through the drain decode of ``load_headers`` (-0.61 ns before repair),
which led to the change of the bus register's select in the interpolator
pipeline record.
