Release 1.6
===========

Release 1.6 adds the sticky bit ``STATUS[3]`` ``ACCESS_ERROR`` to release
1.5 (commit 121e24e) as a metal-only ECO on the top's final database. It was
prepared at commits 686c69f to 644723b and not released, and its release run
was cut short. At those commits the frozen RTL, benches and flow are those
of release 1.5, so ``make signoff`` builds release 1.5 first and then makes
the change on its final top. The change's RTL and bench are patches in
``eco/`` that make applies to a copy, and the edit of the database is
``eco/access_error.tcl``. The change is described in the release notes,
section Release 1.6, and at commit 644723b in the Specification, section
Access errors, and the Interface description, section Registers.

The change
----------

The bit is set in each ``clk`` cycle in which the register file completes a
request that it answers with SLVERR, and a write of 1 to bit 3 with
``cfg_wstrb[0]`` clears it. In the changed RTL it is a fourth bit of the
``STATUS`` register behind the ``STATUS`` clock gate. In layout it is a spare
flop behind its own spare clock gate. The gate opens on the set term or the
clear term and the flop loads the set term, which gives the same next state
(design review, Access error review, M7). The bit enters bit 3 of the
register file's read data ahead of the response register, with the link
clear in its own term (M2).

Gate budget
-----------

The top is synthesized flat, so the register file's decode exists only under
generated names (M1). The nets that the change taps are found by their
function over named registers and ports: ``flow/eco/taps.py`` simulates every
net of the start's final netlist on 8,192 random vectors, proves each match
by z3 against the query, and joins nets behind buffers into one tap. A query
that finds no tap, or taps behind more than one gate, stops the stage. The
queries are ``eco/access_error.taps``. On T20's final netlist each found
exactly one tap:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Query
     - Function
     - Tap in T20's netlist
   * - ``valid``
     - ``request_valid`` of the crossing
     - and3 output, 1 net
   * - ``response_error``
     - the response error register's D, ``done_error`` masked by
       ``link_clear``
     - a21oi output, 1 net
   * - ``clear_strobe``
     - a ``STATUS`` write with ``request_wstrb[0]``
     - nor2b output, 1 net (498 candidates on the vectors, 1 proved)
   * - ``clear_data``
     - ``request_wdata[3]``
     - the register's output, 2 nets (the delay cell's output left out)
   * - ``status_address``
     - inverted ``STATUS`` decode
     - nand3 output, 1 net
   * - ``read_masked``
     - inverted ``!link_clear && !request_write``
     - inv output, 3 nets
   * - ``scan_enable``
     - ``scan_en``
     - the port, 720 nets of its tree

The plan's cells, one function a cell, each taken where its cost (distance to
what it connects) is least among the free spare cells within 500 um of the
flop:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Term
     - Starts from
     - Cells (island)
   * - set
     - ``valid``, ``response_error``
     - nand2 ``spare_01_nand0`` gives the set's inverse, nor2 with both
       inputs joined ``spare_01_nor0`` the set (01)
   * - clear
     - ``clear_strobe``, ``clear_data``
     - nand2 ``spare_00_nand0`` (00)
   * - gate enable
     - the two inverse terms
     - nand2 ``spare_00_nand1`` (00) to ``spare_01_gate/GATE``
   * - read term and mask
     - ``status_address``, ``read_masked``, the bit, the old D of
       ``response_rdata[3]``
     - nor2 ``spare_01_nor1`` (01), a21oi ``spare_00_aoi`` and nor2 with
       joined inputs ``spare_00_nor0`` (00) to ``response_rdata[3]/D``
   * - bit
     - the set term, clocked by ``spare_01_gate`` on the ``clk`` trunk
     - ``spare_01_flop1`` (01)
   * - reset
     - the reset net of the nearest ``STATUS`` flop with fewer than 8 loads
     - none
   * - scan
     - the ``scan_enable`` net of least cost with room for two loads; the
       chain from ``event_count[6]`` to ``event_count[7]``
     - none
   * - buffers, delay cells, diodes
     - none needed: flat timing, slew and antennas met without repair
     - none

The flop is the spare flop on the ``clk`` branch that arrives within 0.2 ns
of its eight nearest functional neighbours at both corners and lies nearest
the ``STATUS`` flops (``spare_01_flop1``, +0.025 ns at slow and +0.013 ns at
fast in T20's arrival tables). Island 00 serves the clear, the enable and the
read path because island 01's nand1, aoi, inverters, mux and xor have their
outputs under wires of the register file (below).

The stage
---------

The stage edits a copy of the start's final database, writes it as a DEF in
which every net that it did not touch is a special net, routes the touched
nets in a session of its own, and splices their routes into the database
(the held-wires route of run P18). Split nets are counted right after the
splice, and a split net is written again with its paths in reverse order
(M4). The stage then compares the DEF with the start's and stops if a cell
moved or a net that it did not touch changed. Its fill stage keeps the
start's fill and does not mirror a driver. The final database and stream
come from the frozen flow's scripts.

The first route (run E5) left 7 violations. Six lay at the outputs of island
01's xor, aoi and second inverter. Those pins had no net in the base, so the
router of release 1.5 ran other nets' Metal2 over them, and with those wires
held the router has no access to them. ``flow/eco/free_pins.py`` now lists
the spare outputs that no other net's Metal2 or via covers in the start's
DEF (582 of 777 at the top of T20), and the edit takes only those.

The second route (E6) left one violation::

  violation type: Metal Spacing
    srcs: net:_01704_ net:net1847
    bbox = (155.1400, 776.4800) - (155.3200, 776.6800) on Layer Metal2

The new via of ``net1847`` stands 0.28 um from the end of a held Metal2
segment of ``_01704_``, over the 0.21 um of the rule. The held DEF wrote
each wire as a rectangle already extended by half its width, and the router
extended it once more. The kit's Metal2, Metal1 and Via1 decks on a clip of
the spliced stream around the marker found no M2.b error, and a box drawn
0.015 um from the via on a copy of the clip gave four. ``flow/eco/
hold_wires.py`` now writes such wires as paths, which the router extends
once.

The third route (E7) routed the 24 touched nets in 42.5 s of detailed
routing with no violation. Every touched net extracted whole, no antenna
rule was broken, no cell moved, and only the 24 nets' wires differ from the
start's.
