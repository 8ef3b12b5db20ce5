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
