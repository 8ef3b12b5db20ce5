compass-rsmp integration
========================

``rsmp_top`` is a hard macro of 3,420 x 1,798 um on IHP SG13G2. It contains
four ``rsmp_tile`` macros, nine SRAM macros (eight
``RM_IHPSG13_2P_512x32_c2_bm_bist`` and one ``RM_IHPSG13_1P_64x64_c2_bm_bist``)
and the top-level logic. It runs on the core clock ``clk`` at 115 MHz and the
register interface clock ``cfg_clk`` at 57.5 MHz. The signal pins are on the
west and south edges, and the supply enters on TopMetal1 and TopMetal2. The
function, ports and registers are defined in the compass-rsmp specification
and the compass-rsmp interface description.

The delivered layout is that of release 1.8 (commit daf4e4d), built by run
T30 and checked by its sign-off runs S65 (tile) and S66 (top), as listed in
the Runs table. Every figure below was read on that layout, by those
sign-off runs, by the project's own checks of the same build or, where the
text says so, with OpenSTA, and each table names the run. Earlier releases
are described in the release notes.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - outline
     - 3,420 x 1,798 um, origin at the south-west corner
     - T30
   * - signal routing
     - Metal1 to Metal5
     - T30
   * - supply grid
     - Metal5, TopMetal1 and TopMetal2, pins on TopMetal1 and TopMetal2
     - T30
   * - abstract
     - blocks each layer that the macro uses over the extent of its shapes,
       pins open, and ends 10.08 um short of the east edge and 2.775 um
       short of the north edge
     - T30
   * - signal pins
     - 234 on the west edge, 47 on the south edge
     - T30

Coordinates are pin centres in the final layout of run T30. The floorplan
script places every pin by query, so they move only when the floorplan
moves.

Antenna protection
~~~~~~~~~~~~~~~~~~

Every input of the macro, of the tile and of the SRAMs is guarded by an
antenna diode (``sg13g2_antennanp``). The flow fixes a diode in the free sites
nearest each input pin of ``rsmp_top`` and of the tile, with the buffer
behind a data input fixed beside the two, so that a wire joined to the pin
meets the diode near the pin. The clock inputs' diodes join their nets after
the clock tree, any other gate behind an input gets a diode beside it, and
each connected SRAM input pin gets a diode in the row level with it.

Sign-off's antenna check sees neither a chip wire joined to a pin nor the
gates and wires inside the tiles and the SRAMs. ``make antennas`` therefore
checks that a diode of the same net lies near each gate behind an input and
each connected SRAM input pin, and runs the kit's antenna deck on the whole
GDS with a diode or driver counted only from the metal that joins it (limit
200, a ratio up to 220 may stand). On the final layout of run T30:

.. list-table::
   :header-rows: 1

   * - Level
     - Diodes
     - Gates over the limit
     - Run
   * - tile
     - 129 gates behind the inputs, each with a diode within 30 um
     - none
     - T30
   * - top
     - 143 gates behind the inputs, each with a diode within 30 um, and
       every connected SRAM input pin with a diode within 40 um
     - 2 at 202.3 on Metal4, standing, none failing
     - T30

The two standing gates are in ``u_lanes_root.term[0]``, behind its ``D``
or ``SCD`` pin (not traced further). Release 1.7's layout had five gates
over the limit, up to 904.

West edge
~~~~~~~~~

The west pins are Metal3 shapes of 0.8 x 0.2 um at the die edge, 2.52 um
apart, with 12.6 um between groups. Each bus runs from its highest bit in the
north to bit 0 in the south.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins, north to south
     - y (um)
     - Pins
   * - reference stream
     - ``ref_valid``, ``ref_sof``, ``ref_ready``, ``ref_data[31:0]``
     - 985.74 to 900.06
     - 35
   * - offset stream
     - ``ofs_valid``, ``ofs_sof``, ``ofs_ready``, ``ofs_data[63:0]``
     - 887.46 to 721.14
     - 67
   * - register interface
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_awvalid``, ``cfg_awready``,
       ``cfg_awaddr[11:0]``, ``cfg_wvalid``, ``cfg_wready``,
       ``cfg_wstrb[3:0]``, ``cfg_wdata[31:0]``, ``cfg_bvalid``,
       ``cfg_bready``, ``cfg_bresp[1:0]``, ``cfg_arvalid``, ``cfg_arready``,
       ``cfg_araddr[11:0]``, ``cfg_rvalid``, ``cfg_rready``,
       ``cfg_rresp[1:0]``, ``cfg_rdata[31:0]``
     - 708.54 to 438.90
     - 108
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - 426.30 to 368.34
     - 24

South edge
~~~~~~~~~~

The south pins are Metal2 shapes of 0.2 x 0.8 um at the die edge, 4.8 um
apart. Each pixel lane is centred under its own tile (tile ``i`` at
x = 200.16 + 802.08 ``i`` um), with its bits falling from west to east.
``clk``, ``rst_n`` and ``pix_ready`` enter in the 29.76 um channel between
tiles 1 and 2, because the macro has no layer on which to route north over a
tile (Design review, R9).

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins, west to east
     - x (um)
     - Pins
   * - pixel lane 0
     - ``pix_valid[0]``, ``pix_data[9:0]``
     - 562.56 to 610.08
     - 11
   * - pixel lane 1
     - ``pix_valid[1]``, ``pix_data[19:10]``
     - 1,364.64 to 1,412.16
     - 11
   * - clock, reset and ready
     - ``rst_n``, ``clk``, ``pix_ready``
     - 1,784.64, 1,789.44, 1,794.24
     - 3
   * - pixel lane 2
     - ``pix_valid[2]``, ``pix_data[29:20]``
     - 2,166.72 to 2,214.72
     - 11
   * - pixel lane 3
     - ``pix_valid[3]``, ``pix_data[39:30]``
     - 2,968.32 to 3,016.80
     - 11

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period, func
     - Period, shift
     - Waveform
   * - ``clk``
     - south, Metal2, x = 1,789.44 um
     - 8.6956 ns (115 MHz)
     - 40 ns (25 MHz)
     - rises at 0, 50% duty
   * - ``cfg_clk``
     - west, Metal3, y = 708.54 um
     - 17.3912 ns (57.5 MHz)
     - 40 ns (25 MHz)
     - rises at 0 with ``clk``, high for one ``clk`` period

``cfg_clk`` is made outside the macro by dividing ``clk`` by two, and its
rising edges must coincide with rising edges of ``clk`` at the pins. The two
are timed as one synchronous pair, and the paths between them are ordinary
single-cycle paths. The constraints give no source latency and no separate
uncertainty between the two pins, so any skew between their edges at the
pins must fit within the clock uncertainty of 260 ps for setup and 50 ps for
hold. In test mode the chip must bypass the divider, so that ``cfg_clk``
shifts at 25 MHz in phase with ``clk`` (compass-rsmp specification, Clocks,
resets and modes).

The constraints drive both clock pins, like every other input, from
``sg13g2_buf_4``. The insertion delays below were measured with the edges
that this driver gives at the pins. The loads and slews were read with
OpenSTA from the final netlist and extraction of run T30:

.. list-table::
   :header-rows: 1

   * - Pin
     - Load, slow
     - Slew, slow
     - Slew, typical
     - Slew, fast
     - Run
   * - ``clk``
     - 19.4 fF
     - 55 ps
     - 36 ps
     - 24 ps
     - T30
   * - ``cfg_clk``
     - 11.4 fF
     - 44 ps
     - 27 ps
     - 18 ps
     - T30

Root clock gates
~~~~~~~~~~~~~~~~

Inside the macro the ``clk`` tree is cut into twelve branches, each behind
a root clock gate (compass-rsmp specification, Clock gating): one for each
tile, one for each feeder with its SRAM pair, and one each for the
reference feed, the offsets, the interpolator and the pixel lanes. The port
registers of both input streams and the register interface stay on the
ungated trunk, behind their own leaf gates. As the chip sees them:

- The gates change no protocol, latency or throughput at any port. A gate
  opens on activity that the macro sees at its ports and between its
  branches, one cycle before the branch samples it, and closes a fixed
  number of cycles after the last activity (12 for a tile, 4 for the
  others).
- A reset opens every gate without a clock and holds it open until some
  cycles after ``core_rst_n`` is released, so ``clk`` must run through the
  reset release, as it must for the reset synchronizers.
- In shift (``scan_en`` high) every gate is open, so scan shifts as on a
  design without root gates. After shift the gates' term registers and
  counters hold shifted data until the next reset.
- When no transfer has taken place at any port for 512 cycles, every root
  gate is closed, and ``clk`` then drives only the trunk to the gates, the
  gates' term registers, the port registers of the two input streams and
  the register interface. The chip need not stop ``clk`` between swaths
  to reach the idle power of the section Power. Both clocks may stop
  together between swaths, with no register transfer in progress and the
  rising edges of ``cfg_clk`` kept on those of ``clk``, and the macro
  continues where it stopped.

Insertion delay
~~~~~~~~~~~~~~~

Each clock has its own tree inside the macro. The ``clk`` tree runs from
its pin along a trunk to the twelve root gates, which stand at the top of
the channel between tiles 1 and 2, and each gate drives the tree of its own
branch. The tiles' clock pins are fed from their gates by lines of
repeaters, ahead of the top's registers by the tile's own insertion delay,
and the SRAMs are clocked ahead of their registers. The mean arrival at the
top's registers is the insertion delay that the chip sees at each clock
pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - 5.186
     - 3.246
     - 2.179
   * - ``cfg_clk``
     - 5.398
     - 3.302
     - 2.147

The figures come from sign-off S66 on the routed and extracted layout of
run T30, as its port-skew check reports them, over the top's own
registers with the tiles and SRAMs read as macros.

Sign-off allows each port register a clock arrival within 0.5 ns of its
clock's mean (0.522 ns on ``cfg_clk``). In run S66 every port register is
within it:

.. list-table::
   :header-rows: 1

   * - Clock
     - Limit
     - Farthest from the mean, slow
     - Typical
     - Fast
   * - ``clk`` (186 port registers)
     - 0.5 ns
     - 0.264 ns
     - 0.203 ns
     - 0.227 ns
   * - ``cfg_clk`` (53 port registers)
     - 0.522 ns
     - 0.017 ns
     - 0.013 ns
     - 0.013 ns

The farthest ``clk`` port register is the ``tile_ready`` register of pixel
lane 3 at the slow corner, 0.264 ns early, and the reference intake's
``port_valid`` at the typical and fast corners, 0.203 and 0.227 ns late.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Each is active low, asserted asynchronously and released through a
two-stage synchronizer in its own domain, and each is carried into the other
domain through a synchronizer there. The minimum length covers both
synchronizers and the register request crossing. The behaviour of each reset
alone is given in the compass-rsmp interface description (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Effect on the other domain
   * - ``rst_n``
     - 8 ``cfg_clk`` cycles (16 ``clk`` cycles) with both clocks running
     - every register of the ``clk`` domain, the control and status
       registers and the tiles included
     - The bus interface ends a transfer in progress with SLVERR, except one
       whose response is presented at one of the first three ``cfg_clk``
       edges that see ``rst_n`` low, which has taken effect and ends as it
       would without the reset. A transfer can still be taken at the first
       three edges that see ``rst_n`` low and ends with SLVERR, and from the
       fourth the AXI ready outputs are low.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``clk`` cycles) with both clocks running
     - the AXI4-Lite state machine and its response registers
     - Traffic continues, and the control registers keep their values.

The specification requires no release order. The resets can be applied
together or each alone at any time, because either one clears the register
request crossing, and no register write is then created, lost or repeated. At
power-up both must be asserted, since each clears only its own domain. After a
release:

- ``ref_ready`` and ``ofs_ready`` stay low until the synchronizer of
  ``rst_n`` has released, and both streams must then start a new swath with
  their ``sof``.
- A write offered from the first ``cfg_clk`` edge that sees the release is
  taken at the fifth edge after that one when ``rst_n`` is released, and at
  the sixth when ``cfg_rst_n`` is released, alone or with ``rst_n``.

The release is timed like a synchronous input. ``rst_n`` has an input delay
of 3.478 ns (40% of the ``clk`` period) and ``cfg_rst_n`` one of 8.7 ns,
counted from the mean arrival of their clocks. Each port is bounded to one
period of its own clock, input delay included, counted from the same mean.
The delivered constraints hold the slow corner's mean in these bounds, which
are 13.882 ns for ``rst_n`` and 22.789 ns for ``cfg_rst_n`` in those of run
T30.
Assertion has no hold check. In shift the synchronizers are bypassed and the
tester holds both resets inactive.

Port budgets
------------

Every data port is registered inside the macro. Each input and output delay
counts from the mean arrival of its clock at the top's port registers, not
from the clock pin. The chip's path from its own register to an input pin, or
from an output pin to its register, may take the budget, provided the chip
clocks that register at the macro's mean arrival (Insertion delay). Every
minimum delay is 0 ns. An input must therefore stay stable until the clock
edge reaches the port registers, and an output may change as soon as it
reaches them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Output load
   * - reference stream
     - ``ref_data``, ``ref_sof``, ``ref_valid``, ``ref_ready``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
     - 10 fF
   * - offset stream
     - ``ofs_data``, ``ofs_sof``, ``ofs_valid``, ``ofs_ready``
     - ``clk``
     - 4.7 ns
     - 4.7 ns
     - 50 fF
   * - register interface
     - ``cfg_`` ports other than ``cfg_clk`` and ``cfg_rst_n``
     - ``cfg_clk``
     - 8.7 ns
     - 8.7 ns
     - 20 fF
   * - pixel stream
     - ``pix_ready``, ``pix_data``, ``pix_valid``
     - ``clk``
     - 3.9 ns
     - 3.9 ns
     - 10 fF
   * - test controls and chains 0, 1 and 3 to 10
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.478 ns (40%)
     - 3.478 ns (40%)
     - 10 fF
   * - chain 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``cfg_clk``
     - 6.957 ns (40%)
     - 6.957 ns (40%)
     - 10 fF
   * - every port in shift
     - all
     - both, 40 ns
     - 16 ns (40%)
     - 16 ns (40%)
     - 10 fF

Every input is driven from ``sg13g2_buf_4``. Setup is checked with 260 ps
and hold with 50 ps of uncertainty and 5% OCV. In the delivered constraints
each delay is stated against the register clock pin nearest the mean arrival
(``-reference_pin``), so the clocks must be propagated when they are read.
In the constraints of run T30 the reference pins are
``g_feeder_root[3].u_root.count[2]`` for ``clk`` and
``cfg_rdata[10]`` for ``cfg_clk``, and sign-off's constraint check passed 21
of 21 items in run S66.

Pixel stream
~~~~~~~~~~~~

A lane transfers a pixel in a cycle in which its ``pix_valid`` bit and
``pix_ready`` are both high. ``pix_ready`` is shared by the four lanes and may
change in any cycle. Lane ``i`` carries the output lines in order, each as
pixels 0 to 479 of strip ``i``. The four lanes end each line within 4 cycles
of each other (``2 + HTAPS/2``), and in steady state each lane's line ends are
510 to 514 cycles apart, while ``pix_ready`` has been high since the start of
the swath and every slope is within 1/32 pixel per pixel. Otherwise a lane can
fall behind the others by up to ``2 L - 601`` cycles, where ``L`` is the
latest lane's cycles per line (423 cycles at 512), and stays behind to the end
of the swath (compass-rsmp specification, Pixel order and throughput). A line
of 1,920 pixels leaves every 512 cycles at any slope within 1/32 pixel per
pixel.

``pix_ready`` acts unregistered on each lane's pin register and skid FIFO,
12 entries in all, in the macro's south strip, so a pixel on the pins is
held until it is taken. The permission sent back to the tile is registered
in the top and again in the tile, and brings its pixel to the lane 8 cycles
after it. It stays high only while the pixels held after the current cycle,
the pixel arriving, the permissions still in flight and the new one fit in
the 12 entries. A lane therefore presents a pixel in every cycle in which it
holds one, a low cycle of ``pix_ready`` costs it that cycle alone, and no
pattern of ``pix_ready`` loses or repeats a pixel (compass-rsmp
specification, Pixel ready loop).

Latency
-------

The comparator delays the sensor image by the resampler's latency, counted
from the issue of a pixel by a tile's position accumulator to the output pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Source
   * - issue to the tile's ``pix_data`` register
     - 7
     - compass-rsmp specification (Tile), tile testbench ``test=latency`` in
       run S65
   * - tile output to the macro's pin register
     - 1
     - compass-rsmp specification (Tile)
   * - issue to the output pin
     - 8
     - compass-rsmp interface description (Pixel stream)
   * - limit
     - 11
     - compass-rsmp specification (Tile)

The count holds for a lane that ``pix_ready`` does not hold back. A lane that
is held back delivers the same pixels in the same order later.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``cfg_clk``
   * - func
     - 0
     - 0
     - 8.6956 ns
     - 17.3912 ns
   * - shift
     - 1
     - 1
     - 40 ns
     - 40 ns, in phase with ``clk``

In shift every clock gate is open through its test enable and the reset
synchronizers are bypassed. ``test_mode`` and ``scan_en`` are static in each
mode. Only these two modes are
constrained, so a capture cycle (``test_mode = 1``, ``scan_en = 0``) has no
constraints of its own.

Full scan covers every flop. Each chain stays on one clock and one edge, so
no chain needs a lockup latch. The flop counts are those of the final
netlists of run T30 (``make check-scan-top``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Pins
     - Clock
     - Contents
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - top, west of the median ``x``
     - 1,810
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - top, east of the median ``x``
     - 1,808
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``cfg_clk``
     - top, register interface
     - 66
   * - 3 + 2 ``i``
     - ``scan_in[3 + 2i]``, ``scan_out[3 + 2i]``
     - ``clk``
     - tile ``i``, its chain 0
     - 1,908
   * - 4 + 2 ``i``
     - ``scan_in[4 + 2i]``, ``scan_out[4 + 2i]``
     - ``clk``
     - tile ``i``, its chain 1
     - 1,914

The eleven chains hold 18,972 flops, every functional flop of both levels.
The 250 spare flops are on no chain. The longest chain takes 1,914 shift
cycles, 76.56 us at 25 MHz. All eleven shift intact on the final netlists of
run T30. The BIST inputs of the nine SRAMs are tied off inside the
macro, so the SRAMs have no test access from the pins.

Power
-----

The macro has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply is tied
to ``VDD`` inside the macro. The supply pins are the TopMetal1 and TopMetal2
ring and straps, and the chip's grid connects to the TopMetal2 shapes.

.. list-table::
   :header-rows: 1

   * - Shapes
     - ``VDD``
     - ``VSS``
   * - TopMetal2 straps, 4 um wide, east to west from x = 10.08 to 3,409.92 um
     - lower edge at y = 69.34 + 60 ``k`` um, ``k`` = 0 to 27
     - lower edge at y = 99.34 + 60 ``k`` um, ``k`` = 0 to 27
   * - TopMetal2 ring sides, 8 um wide
     - y = 20 to 28 um and 1,770 to 1,778 um (outer)
     - y = 33 to 41 um and 1,757 to 1,765 um (inner)
   * - TopMetal1 straps, 4 um wide, south to north
     - x = 68.08 + 60 ``k`` um
     - x = 98.08 + 60 ``k`` um
   * - pin shapes on TopMetal2 and TopMetal1
     - 32 and 62
     - 30 and 60

The ``VDD`` count on TopMetal2 includes two short pieces at y = 1,749.34 um
beside the ring. The ring sides are wider than 5 um, so a chip TopMetal2 line
that runs beside them for more than 50 um must keep 5 um from them, and so
must a chip line wider than 5 um beside any TopMetal2 shape of the macro (the
kit's TM2.bR).

The static IR-drop budget of the macro is 3% per rail, split as 1% inside the
tile and 2% in the top grid, since the drops of the two levels add. Sign-off
holds the supplies ideal at each level's pins, the tile's Metal4 straps and
the top's TopMetal2 shapes, so the drop from the chip's supply to the
TopMetal2 shapes is outside the macro's 3% and belongs to the chip's budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - ``VDD``
     - ``VSS``
     - Run
   * - tile
     - 1%
     - 0.036% (0.43 mV)
     - 0.032% (0.38 mV)
     - S65
   * - top
     - 2%
     - 0.104% (1.25 mV)
     - 0.095% (1.14 mV)
     - S66
   * - macro
     - 3%
     - 0.140%
     - 0.127%
     - S65 and S66 added

The power drawn on the final netlists of run T30, in the sustained workload
(full load) and with the clocks running and no valid input (idle), is given
below in mW (``make check-idle-power``). The simulation has no delays, so
glitch power is missing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells, full load
     - SRAMs, full load
     - Standard cells, idle
     - SRAMs, idle
   * - slow
     - 80.86
     - 35.65
     - 3.34
     - 0.016
   * - typical
     - 98.11
     - 43.79
     - 3.85
     - 0.003

Spare cells
-----------

Both levels carry islands of spare cells, so that a fix can be made in the
metal layers alone while the base layers stay as released. Every island
holds the same 23 cells, named ``spare_NN_KIND`` after the island's number
and the cell's kind. Their outputs are unconnected, every logic input is
tied, and every spare cell is marked dont_touch in the database.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Connections
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - CLK on the island's gated clock ``spare_NN_clock``; D, SCD, SCE and
       RESET_B tied low, so the flop is held in reset; on no scan chain
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - CLK on a net of the clock tree, on the branch of the logic beside
       the island; GATE and SCE tied low
   * - ``nand0``, ``nand1``
     - ``sg13g2_nand2_2``
     - inputs tied high
   * - ``nor0``, ``nor1``
     - ``sg13g2_nor2_2``
     - inputs tied low
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_2``
     - input tied low
   * - ``mux``
     - ``sg13g2_mux2_2``
     - inputs tied low
   * - ``xor``
     - ``sg13g2_xor2_1``
     - inputs tied low
   * - ``aoi``
     - ``sg13g2_a21oi_2``
     - inputs tied low
   * - ``buffer0``, ``buffer1``
     - ``sg13g2_buf_4``
     - input tied low
   * - ``delay0``, ``delay1``
     - ``sg13g2_dlygate4sd3_1``
     - input tied low
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - unconnected
   * - ``tielow0`` to ``tielow3``
     - ``sg13g2_tielo``
     - nets ``spare_NN_low0`` to ``spare_NN_low3``, at most 8 pins each
   * - ``tiehigh0``
     - ``sg13g2_tiehi``
     - net ``spare_NN_high0``, the four nand inputs

A fix that adds a register rewires a spare flop's D and RESET_B and drives
the gate's GATE from a tie-high cell or an enable. The gate is a sink of its
branch's tree like any other clock gate, so the flop is clocked with the
logic beside it and stops with that branch's root gate. At the top, a gate
whose flops arrive more than 0.15 ns from the eight functional flops nearest
to them on the same branch is hung on the tree net of its branch that brings
them nearest, through a buffer named ``clock_feed_spare_NN``, which is not a
spare cell. A spare flop that is
put on a scan chain takes its SCE from ``scan_en``. OpenSTA treats a spare
flop behind its closed gate as unclocked, and the project's hand-off timing
check passes the pins of the spare cells alone.

The tile's islands lie on a staggered grid of rows of four and five over
the core. The top's lie where its logic is: the west column and the channel
beside the offset store, the band at each channel's mouth, two in each
feeder's channel and two east of the last SRAM, one in the strip east of
tile 3, two in each channel between tiles and two for each lane in the south
strip. The channels between SRAM pairs hold no logic and get none. Every
standard cell must lie within 150 um (tile) or 250 um (top) of the centre of
an island (``make check-spare-reach-tile check-spare-reach-top``).

In run T30 the farthest cell of the tile lies 138.7 um from an island (an
``sg13g2_a21o_1`` gate at the south edge), and the farthest of the top
232.7 um (the buffer ``wire3507`` in the strip east of tile 3). The row north
of the SRAMs is blocked and holds no cell.

The tables below give every island at its place in the final databases of
run T30. They are copies of ``build/tile/spare_islands.csv`` and
``build/top/spare_islands.csv`` of that run, written by
``scripts/spare_islands.tcl`` (``make spares``), which the hand-off also
carries. The clock net is the net that the island's gate hangs on, and the
branch the clock port or root gate above it.

.. csv-table:: Tile islands (run T30)
   :file: spare_islands_tile.csv
   :header-rows: 1

.. csv-table:: Top islands (run T30)
   :file: spare_islands_top.csv
   :header-rows: 1

.. image:: images/rsmp_top_spares.png

A spare flop's clock arrival with its gate enabled is given below at the
slow and fast corners, against the mean of the eight functional flops
nearest to it on the same branch, on the final extraction of run T30
(copies of ``build/top/spare_arrivals_slow.csv`` and
``spare_arrivals_fast.csv``, written by ``scripts/spare_arrivals.tcl`` in
``make spares``, which enables each gate by case analysis). In run T30, 66 of
the 74 flops are within 0.2 ns at the slow corner and all 74 at the fast.
The flops of island 21, on feeder 3's branch, arrive 0.318 ns after their
neighbours at the slow corner (0.140 ns at the fast), and the other six
beyond 0.2 ns, in islands 19, 25, 28 and 33, lie 0.202 to 0.287 ns from
theirs. The flops of islands 22 to 26 and 28 lie 478 to 891 um from the
nearest functional flops of their branch.
A fix that uses a spare flop must time its paths with the arrival that the
tables give.

.. csv-table:: Top spare flop arrivals, slow corner (run T30)
   :file: spare_arrivals_top_slow.csv
   :header-rows: 1

.. csv-table:: Top spare flop arrivals, fast corner (run T30)
   :file: spare_arrivals_top_fast.csv
   :header-rows: 1

The picture is ``build/top/rsmp_top_spares.png`` of run T30, drawn by
``flow/eco/picture.py`` (``make spares``): macros in grey, the top's cells
in blue and the spare cells in red. ``doc/images/rsmp_tile_spares.png`` is
the tile's.

Views and corners
-----------------

``make handoff`` writes the views of both levels under ``build/handoff/``
from each level's final database and parasitics, and ``make signoff`` runs
it after the own checks, followed by ``make spares`` and ``make antennas``. The tile's views are delivered so that the top can be timed with its
tiles as macros.

.. list-table::
   :header-rows: 1

   * - View
     - Files under ``build/handoff/``
     - Target
   * - layout
     - ``rsmp_tile/rsmp_tile.gds``, ``rsmp_top/rsmp_top.gds``
     - ``handoff-tile``, ``handoff-top``
   * - abstract
     - ``rsmp_tile/rsmp_tile.lef``, ``rsmp_top/rsmp_top.lef``
     - ``handoff-tile``, ``handoff-top``
   * - timing model at the slow, typical and fast corners
     - ``rsmp_tile/rsmp_tile_{slow,typ,fast}.lib``,
       ``rsmp_top/rsmp_top_{slow,typ,fast}.lib``
     - ``handoff-tile``, ``handoff-top``
   * - netlist
     - ``rsmp_tile/rsmp_tile.v``, ``rsmp_top/rsmp_top.v``
     - ``handoff-tile``, ``handoff-top``
   * - netlist with fillers and supplies
     - ``rsmp_tile/rsmp_tile_physical.v``, ``rsmp_top/rsmp_top_physical.v``
     - ``handoff-tile``, ``handoff-top``
   * - parasitics at max and min RC
     - ``rsmp_tile/rsmp_tile_{max,min}.spef``,
       ``rsmp_top/rsmp_top_{max,min}.spef``
     - ``handoff-tile``, ``handoff-top``
   * - constraints of the func and shift modes
     - ``rsmp_tile/rsmp_tile_{func,shift}.sdc``,
       ``rsmp_top/rsmp_top_{func,shift}.sdc``
     - ``handoff-tile``, ``handoff-top``
   * - spare islands
     - ``rsmp_tile/rsmp_tile_spare_islands.csv``,
       ``rsmp_top/rsmp_top_spare_islands.csv``
     - ``spares``
   * - checks of the views
     - ``logs/``
     - ``handoff-check``

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Parasitics
   * - ``slow_1p08V_125C``
     - ``_slow``
     - max RC
   * - ``typ_1p20V_25C``
     - ``_typ``
     - typical extraction
   * - ``fast_1p32V_m40C``
     - ``_fast``
     - min RC

The Liberty views are written one corner per session, with only that
corner's libraries and parasitics loaded, because with several corners loaded
every view gets the slow clock-to-output. They are written without a driving
cell on the inputs, and the test controls are left free, so the scan arcs
remain. The kit's extraction rules are nominal only, so the max and min RC
parasitics are scaled copies of the nominal extraction.

The GDS contains the tiles' layout and the kit's SRAM layouts. The flow
places filler cells and adds no metal fill, and sign-off does not check the
density rules (S66). The logical netlist keeps the tie cells and antenna
diodes, whose pins the SPEF names, and leaves out the fillers.

Event counts
------------

The read-only register ``EVENT_COUNT`` at byte offset 0x018 counts, for each
``STATUS`` bit, the ``clk`` cycles in which the bit's cause was raised, from
0 to 255, and a count is cleared with its bit by the write of 1 to
``STATUS`` (interface description, Event counts). Firmware reads the counts
and then clears ``STATUS`` between swaths, when no event can arrive, because
an event between the read and the clear is cleared uncounted.
``cfg_rdata[23:12]`` carry the counts and are driven by port registers of
``cfg_clk``, and ``cfg_rdata[31:24]`` are always 0.

The counts and the upper half of the read path hold 48 flops of the top: 36
on ``clk``, which the flow places on chain 0 or 1 by their position, and 12
on ``cfg_clk`` in chain 2.

Not signed off
--------------

Release 1.8 (commit daf4e4d, run T30) signs off the tile: SIGNOFF PASS in
its sign-off run S65. The top's layout in the same run passes every check of
its sign-off but the mutants: setup +0.024 ns at the slow corner, hold
+0.042, +0.029 and +0.019 ns at the slow, typical and fast corners, the
port-register spread (0.264 ns at slow), slew, capacitance, antennas, DRC,
LVS, IR drop, equivalence and gate-level simulation. With the item below in
``signoff/pending`` its sign-off gives SIGNOFF OPEN (S66). Under ``signoff
run --release`` on T30 the tile passes (S64) and the top fails on that item
alone (S67).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - top mutants
     - 23 of 30 caught against 26; five survivors only move a root gate's
       edges, which no port shows, and the project's root gate check
       catches them; two lie in logic that no legal input reaches (a tool
       item in ``signoff/pending``)
     - RTL, sign-off mutant check (S66)

Sign-off does not check density, and the IR figures stop at the TopMetal2
shapes.
