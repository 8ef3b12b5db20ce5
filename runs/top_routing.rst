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

Not done: T3 never reached detailed routing. The rerun without antenna
repair before it stopped at the check after legalization, because setup
repair had upsized 12 capture cells that are fixed at the SRAM pins onto
their neighbours (``DPL-0033``). The routing and ECO stages now release the
fixed cells before their repairs, as the scan stage does; that change has
not been run, so no extracted figure, DRC count or sign-off result of the top
exists yet. A wider band, which the floorplan does not give, is the next
change to judge at global route.
