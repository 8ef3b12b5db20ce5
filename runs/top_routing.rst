Top routing
===========

The top was first carried past its clock tree on the final tile views. Each
cause below was read from the global router's guides, the congestion report
or a timing path, and each fix was judged at global route on the same
clock-tree database unless the table says otherwise.

Metal5 over the SRAMs. Global routing left an overflow of 2,810, nearly all
of it in routing cells of zero capacity over the feeder SRAMs. The turned
SRAMs' Metal4 supply stripes are 4.42 um wide at a pitch of 8.84 um, and a
full via array from Metal4 to TopMetal1 put a Metal5 pad over half the height
of every SRAM wherever a strap crossed a stripe, so nets that cross the SRAMs
east to west found no Metal5 track in whole rows. One row of cuts at each
crossing left an overflow of 134.

Rebuffer chains. After the clock tree, setup missed by 1.11 ns on the
interpolator's ``dy_sum``, through 42 single-load ``rebuffer`` cells that
setup repair had strung in a line. The chains are now removed after the
first setup repair and repair runs again, with hold repaired last: +0.069 ns
after the tree. Removing buffers after global routing crashed the session
(signal 11), so the routing stage does not do it.

Reset bound. ``rst_n`` missed its bound by 0.69 ns at tile 3. The port's
input delay counts from the mean clock arrival at the registers, which
``-ignore_clock_latency`` leaves in the arrival, so the bound of one period
left 1.26 ns to cross the die. The bound now adds the mean arrival
(+1.85 ns on the same database).

Pixel lanes. The tree builder balanced the lanes' gated branches 0.5 to
0.9 ns after the mean arrival, although their registers sit on the pixel
ports. Each lane's clock gates are now hung, eight to a buffer, on the
ungated net that brings them nearest the mean: 0.15 to 0.42 ns late on the
8-row floorplan, 0.26 to 0.63 ns on the 14-row one.

Cut-off cells. A net of 90 um between a cell west of the offset store and
one east of it was routed round the north end of the store, 1.5 mm. The
sliver west of the store and the rows north of the SRAMs are now placement
blockages.

South strip. Lane nets under tile 3 went up the channel between tiles 2 and
3, east over the tile on Metal5 and down the die's east edge, 2.9 mm for a
span of 470 um, because the 8-row strip had too few east-west tracks for a
lane's skid FIFO. The strip now has 14 rows, taken from the north margin.

Antenna cells. A diode beside each gate that a tile output drives (169 of
them) made the legalizer move strip cells by up to 226 um. Each tile output
now gets one buffer beside its pin instead. Five rounds of antenna repair
before detailed routing spent over 50 minutes in the router's single-threaded
maze stage on the 8-row floorplan. On T3 two rounds were tried, and the
second alone ran over 50 minutes, so antennas are now repaired only on the
detailed routes.

.. list-table::
   :header-rows: 1

   * - Change
     - Database
     - Overflow
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - none (first pass)
     - clock tree, 8-row strip
     - 2,810
     - -5.62 at global route
     - -0.63 at global route
   * - single-row SRAM cuts
     - same
     - 134
     - not read
     - not read
   * - chains removed, reset bound
     - clock tree, 8-row strip
     - not read
     - +0.069 after the tree
     - +0.033 fast after the tree
   * - all of the above, 14-row strip (T3)
     - clock tree, global route
     - 1,073
     - +0.087 after the tree, -2.53 at global route after repair
     - +0.036 slow and +0.042 fast after the tree, -3.96 at global route

On T3 the band between the tiles and the SRAMs is the limit. Clock nets,
which route on Metal4 and Metal5, were guided 4 to 6 mm for spans of 200 to
400 um round it (``clknet_1_1_0_clk``, 6.5 mm), and the estimate then gives
hold misses of up to 3.96 ns. With the clock nets on Metal2 to Metal5 the
same database read -8.39 ns of hold and an overflow of 1,024, so the layer
limit is not the cause. Hold repair against that estimate ran 15 minutes
without finishing, and is left to the repair on extracted parasitics.

Earlier state (T3): T3 never reached detailed routing. The rerun without antenna
repair before it stopped at the check after legalization, because setup
repair had upsized 12 capture cells that are fixed at the SRAM pins onto
their neighbours (``DPL-0033``). The routing and ECO stages now release the
fixed cells before their repairs, as the scan stage does; that change has
not been run, so no extracted figure, DRC count or sign-off result of the top
exists yet. A wider band, which the floorplan does not give, is the next
change to judge at global route.

Tie cells
---------

T4 (da6270b) reached detailed routing: the fixed capture cells, released
before repair, legalized cleanly, and the router came down from 24,089 to
888 violations in three passes before the run was stopped by hand. Its
global-route overflow (1,073) was read cell by cell: 664 of it lay in
routing cells of zero capacity at the SRAMs' pin edges and the tiles' north
edges, and the slew report at global route named SRAM BIST inputs with
slews of up to 10 ns. Those inputs are tied off, each by its own tie cell,
and global placement, which stops at 30% overflow, had left 2,004 of the
2,076 tie cells more than 200 um from their single loads (median 465 um;
one feeder SRAM's ties stood in the channel between tiles 0 and 1). The
placement stage now puts each tie cell beside its load (level with an SRAM
pin beyond the pin-edge keep-out, on a load cell, or on a port) before the
legalizer runs. On the same floorplan (T5, 8d3bd4d):

.. list-table::
   :header-rows: 1

   * - Figure
     - T4 (ties where placement left them)
     - T5 (ties beside their loads)
   * - placed HPWL
     - 2.32e6 um
     - 1.38e6 um
   * - global-route overflow
     - 1,073
     - 0
   * - global-route wirelength
     - 4.03e6 um
     - 2.38e6 um
   * - global-route run time
     - 3 min 54 s
     - 20 s
   * - setup after repair at global route (slow)
     - -2.58 ns
     - -0.09 ns
   * - hold at global route (slow)
     - -3.96 ns
     - -0.17 ns

The clock detours of T3 went with the ties: the band was full of tie nets
that ran from the SRAM pin edges to cells in the channels. T5 routed to
0 violations in nine passes, and antenna repair on the detailed routes
took two rounds (194 diodes, then 2).

Global placement run on to 10% overflow on T5's floorplan converged (no
divergence, 401 iterations) and gave setup -0.007 ns and hold -0.657 ns at
global route after repair, against -0.092 and -0.165 ns at 30%; it is not
used.

Parasitics of the ECO
---------------------

T5's ECO stopped in setup repair with RSZ-0074: a database read from disk
holds no global routes, and buffering builds on them. With a global route
first, repair_design and repair_timing ran, but the 16 nets that
repair_design made had no parasitics (EST-0027), were judged by wire-load
models with no wire, and kept buf_1 drivers: repair reported +0.03 ns and
extraction found -1.22 ns. The ECO now routes globally, estimates from
those routes, and then reads the extracted parasitics, which replace the
estimate on every net that they name; a repaired net keeps the estimate.
On T5's routing the first round then took setup from -1.00 to -0.09 ns and
hold from -0.27 to +0.03 ns (slow corner; fast +0.02 ns), and a second
round, sizing only, to -0.04 ns.

Each round is a session of its own on the round before's extraction,
because extraction rewrites the session's wires. A round that finds timing
met ends the loop; there are three rounds at most. The names of the nets
behind the tile output buffers held brackets (``prm_ready[1]_tile_buffer``),
which write_spef left unmapped and read_spef then could not match
(STA-1652 on each of them); they are now written without brackets.

Layer capacitance
-----------------

On T5's routing the global-route estimate gave setup -0.09 ns after repair
and extraction -1.00 ns. The worst paths ran through long nets of the band
whose extracted capacitance was two to three times the estimate (for
example 0.21 pF against 0.07 pF). A least-squares fit of each net's
extracted capacitance to its length on each layer (``make
top-fit-layer-rc``, 16,037 nets of 20 um or more, rms relative error 0.22)
gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (pF/um)
     - Fitted to T5 (pF/um)
   * - Metal2
     - 1.69e-4
     - 1.47e-4
   * - Metal3
     - 1.83e-4
     - 1.84e-4
   * - Metal4
     - 1.66e-4
     - 1.24e-4
   * - Metal5
     - 0.86e-4
     - 1.97e-4

Metal5 runs over the Metal4 of the tiles and SRAMs here, so it sees more than
twice the platform's figure. The top's estimates use the fitted figures,
scaled by 1.12 at the slow corner and 0.88 at the fast one, as the extracted
parasitics are.

T6: the full pass with the fitted figures
------------------------------------------

T6 (858d922; the stream check and the netlist names were fixed up to
e0335aa without touching the layout) was built by ``make top-gds`` from the
floorplan. With the fitted figures the estimate reads closer to extraction,
and the routing stage's own setup repair could not meet it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
   * - after the tree
     - +0.033 / 0
     - +0.036 / +0.042
   * - global route, repaired
     - -0.721 / -3.36
     - -0.951 / -0.516
   * - routed and extracted
     - -0.463 / -1.96
     - -0.977 / -0.475
   * - ECO, first round
     - -0.368 / -1.44
     - -0.145 / -0.140

Detailed routing ended at 0 violations, and three antenna passes after it
added diodes until the check was clean. The ECO's first round inserted about
400 hold buffers and 17 setup buffers, and rerouted 2,667 nets; its router
needed 35 passes to reach 0 violations. The second round sized six cells
without gain on setup and reached +0.021 ns of hold with seven more
buffers, but after its antenna repair the router stopped on congested
guides (DRT-0352), so the first round's database is the result.

The setup misses lie in the interpolator's ``dy_floor`` and ``dx_sum``
arithmetic, a 7.5 ns chain of XNOR and NAND cells in the west column that
met timing after the tree (+0.03 ns) on the placement estimate. The hold
misses are paths from ``ofs_data`` into the offset intake, whose registers
are clocked up to 0.93 ns after the mean arrival (the same registers fail
the port-register skew), and paths between the feed's item-credit stages,
whose clock paths have not yet been read. On the routed database before the
ECO, the worst hold path (-0.98 ns, into a skid register's scan input) had a
capture clock gate (sg13g2_slgcp_1) driving 0.18 pF with a 1.14 ns slew.
The whole sign-off run S4 on this layout passes DRC, LVS, IR drop,
equivalence, gate-level simulation, crossings, electrical and power, and
lists these misses in ``signoff/pending``.

After T6 the ECO wraps antenna repair in ``global_route -start_incremental
-allow_congestion`` and ``-end_incremental -allow_congestion``. Run by hand
as round 2 on T6's first-round database (commit 5ef5015 with that change),
the round finished: 276 nets rerouted, 0 violations, antennas clean, and on
its own extraction setup -0.373 ns (-1.517 ns in all) and hold +0.050 ns slow
and +0.001 ns fast. No layout of that change has been signed off.
