Antenna diodes at the inputs
============================

From commit 7c0ad5d the flow guards every input of the tile, of the top and
of the SRAMs with an antenna diode fixed beside its pin, and run T24 lays the
whole design out again with it. The RTL, the constraints and the benches are
those of release 1.7.

Antennas behind the pins
------------------------

Release 1.7's layout (T22) breaks the kit's antenna limit on five nets when
the metal and the gates inside the tiles and the SRAMs are counted and a
driver or diode counts only from the metal that joins it: the inputs
``coef_wdata[5]`` and ``coef_wdata[9]`` of tile 1 (904 and 739 on Metal3),
``coef_address[3]`` of tile 0 (410 on Metal4) and ``A_BIST_ADDR[2]`` of the
east SRAMs of feeders 1 and 3 (226 and 227 on Metal3), against 200. These
figures were measured on the GDS of a build of commit 38d303c, whose layout
inputs are T22's, outside the project's runs; T22's folder no longer exists
here, so they were not measured again.

Sign-off did not see them. Its antenna check is ``check_antennas``, which
reads the tile's abstract, which has no antenna figures, and the SRAM
abstract, which gives one gate and one Metal2 area for each pin, so it sees
neither the gates behind a macro's pin nor the macro's own wires. The kit's
antenna deck reads the whole GDS, but it takes a gate as protected when any
diffusion joins its net through any metal, so a driver that only a higher
metal joins still guards the lower layers. The top's diode beside each tile
pin stands outside the tile and was legalized in the dense band, and where
the router joins it above the layer of the long wire it does not count for
that layer; this was reasoned from the flow and not traced on T22.

The flow now does this (``flow/common/diodes.tcl``):

- Each input pin of the tile and of the top gets a diode fixed in the free
  sites nearest it, and the buffer behind it is fixed beside the two, before
  global placement in the tile and before the legalization after
  ``buffer_ports`` at the top. The port's net is kept from buffering. At the
  top the buffer is also kept from resizing, and the later stages, which
  free the other fixed cells for their repairs, leave the diodes and these
  buffers fixed; the tile's stages never free them.
- A clock input's diode stays unconnected until the routing stage, because
  the clock tree builder's latency balancing stopped the session on a clock
  net with a diode (signal 11 in ``LatencyBalancer::buildGraph``). At the
  routing stage any gate behind an input with no diode within 10 um (tile)
  or 20 um (top), such as a clock's root buffer, gets one beside it.
- Each connected SRAM input pin, 2,774 of them, gets a diode fixed in the row
  level with it, beyond the pin-edge keep-out and any capture cell there,
  after the ties are shared; from commit ce0bf1b a tie serves four pins at
  most (below).
- The top's diode beside each tile input pin and its diodes for SRAM pins
  above half of a limit after routing stay as they were.

Trials on the way, each in this folder and stopped at the stage named:

.. list-table::
   :header-rows: 1

   * - Trial
     - What happened
   * - a diode beside each gate behind a tile input, after the repairs of the
       routing stage
     - the rows at the tile's north edge were full of port buffers and hold
       cells, and the diodes landed up to 47.4 um from their gates
   * - a diode on each input net before global placement, placed on its
       buffer
     - the placer put the diodes anywhere along the net: 70 of 129 gates
       ended over 5 um from a diode, one 210 um
   * - the clock input's diode connected before the clock tree
     - signal 11 in the clock tree builder
   * - the top's ``test_mode`` net kept from buffering
     - it also reaches the four tiles, and the routing stage could not join
       the tile-pin diodes to it (ODB-0373); such a net is now released
   * - the top's fixed input buffers freed at the clock tree stage
     - its legalization moved them up to 66 um from their pins

Checks
------

``scripts/diode_check.tcl`` (``make antennas``) reads a final database and
fails when a gate behind an input has no diode of its net within 30 um or a
connected SRAM input pin none within 40 um. It failed on the tile's
``3_pdn.odb``, which has no diode, with 4,468 gate inputs listed.

``scripts/antenna_strict.sh`` makes a copy of the kit's antenna deck at run
time in the build folder, with the sed edits that count a layer's area only
where no diffusion joins the gate through that layer and those below it, and
runs it on a level's GDS. ``scripts/antenna_strict.py`` lists every gate over
a limit. A metal ratio above 200 and up to 220 is listed as standing; any
other breach fails. ``tests/test_antenna_strict.py`` runs both on small
layouts: a gate under a Metal1 plate 300 times its area fails bare and with a
diode that a Metal2 strap joins, and passes with the diode on Metal1, and a
plate 210 times the gate stands.

Run T24
-------

T24 built both levels in one ``build/`` folder at 8 threads, each stage
redone when its inputs' content changed: the tile from the flow of commit
7c0ad5d (its inputs are the same at 6be8eeb), the top from 6be8eeb. The tile
was built twice, before and after the change of the row search in
``place_fixed_near``, and the two builds gave the same final database, GDS,
netlist, abstract and timing views byte for byte.

The tile (T24, sign-off S58 with ``--record``)::

  diodes: 128 fixed beside the input pins, the farthest 5.3 um
  diodes: 125 input buffers fixed beside their pins, the farthest 10.8 um
  diodes: 1 clock input diodes joined to their nets
  diodes: 2 added beside the gates of the tile's inputs, the farthest 7.8 um from its pin, 0 beyond 30.0 um
  6_final: slow setup slack 0.040 tns 0.000, hold slack 0.195 tns 0.000 ns
  6_final: fast setup slack 3.651 tns 0.000, hold slack 0.035 tns 0.000 ns
  diode_check: 129 gate inputs behind the inputs and the macro pins each have a diode beside them
  antenna_strict: 0 gates over a limit, 0 failing, 0 standing up to 220, 0 items of other rules
  SIGNOFF PASS rsmp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The final netlist holds 185 antenna diodes (128 at the pins, 2 added at
routing, the rest from the antenna repair). Against release 1.7's tile
(S52) the setup slack fell from +0.118 to +0.040 ns, the fast hold slack from
+0.047 to +0.035 ns, the clock slew rose from 118 to 122 ps and the placed
cells from 29,450 to 29,663; the limits are met.

The top (T24), through GDS; its sign-off was not run::

  diodes: 2774 fixed beside the input pins of the RM_IHPSG13_* macros, the farthest 6.5 um beyond the keep-out
  diodes: 183 fixed beside the input pins, the farthest 12.8 um
  diodes: 135 input buffers fixed beside their pins, the farthest 14.1 um
  place: 134 input buffers kept from resizing
  route: 512 antenna diodes and 100 buffers at the tiles
  diodes: 2 clock input diodes joined to their nets
  diodes: 5 added beside the gates of the top's inputs, the farthest 43.5 um from its pin, 1 beyond 30.0 um
  5_3_route: slow setup slack -0.355 tns -4.581, hold slack -0.048 tns -0.154 ns
  6_final: slow setup slack -0.016 tns -0.016, hold slack 0.081 tns 0.000 ns
  6_final: fast setup slack 2.398 tns 0.000, hold slack 0.016 tns 0.000 ns

The ECO rounds met timing after round 3 (+0.039 ns setup, +0.022 ns hold at
fast); the clock round and the sizing and electrical rounds after it left
one endpoint 16 ps short of setup at slow. T24's top is a trial and not a
release candidate, for three faults that it showed:

- ``scripts/diode_check.tcl`` on its final database: every one of the 143
  gates behind the top's inputs has a diode within 30 um, but 2,016 SRAM
  input pins have none on their net. A tie served up to eight pins, so with
  their diodes its net had up to 16 loads, and the repairs' net splitting
  moved the pins behind ``split_*`` buffers and left 1,970 of the 2,774 SRAM
  diodes on nets without an SRAM pin. Commit ce0bf1b shares a tie among four
  pins at most.
- The flow gate of the placed top in CI (commit 6be8eeb) failed on the VDD
  and VSS pins of the 134 input buffers kept from resizing, because
  ``global_connect`` leaves an instance kept from changes alone. Commit
  9c36023 joins the supplies first. T24's final database has the same fault.
- Setup at slow: -0.016 ns on one endpoint, against release 1.7's +0.041 ns.

The strict antenna deck on T24's top GDS (17 min at 8 threads), with the
tiles' and SRAMs' layout streamed in, gives::

  antenna_strict: 12 gates over a limit, 4 failing, 8 standing up to 220, 0 items of other rules

No gate behind a tile input is over a limit, where release 1.7 had three (up
to 904). The twelve, located by the instance that holds each gate polygon:

.. list-table::
   :header-rows: 1

   * - Where
     - Gates
     - Ratio against 200
     - Verdict
   * - inside the east SRAM of feeder 1
     - 2
     - 226.2 on Metal3, over from Metal2
     - fail
   * - inside the east SRAM of feeder 3
     - 2
     - 224.4 on Metal3, over from Metal2
     - fail
   * - inside the east SRAM of feeder 0
     - 2
     - 218.4 on Metal2
     - stands
   * - inside the east SRAM of feeder 2
     - 2
     - 217.1 on Metal2
     - stands
   * - ``u_lanes_root.term[0]``, a flop of the top
     - 2
     - 201.7 on Metal4
     - stands
   * - ``fanout960``, a buffer of the top
     - 2
     - 200.0 on Metal3
     - stands

The two failing pairs lie in the SRAMs, and have about the figures, of
release 1.7's two SRAM faults (226 and 227, on ``A_BIST_ADDR[2]``); the pin
behind each gate was not traced. The BIST inputs are tied, and in T24 the
tied pins lost their diodes to the net splitting above, so these stay open
until a build with four pins a tie is checked. The two gates of the top
stand beside a limit that ``check_antennas`` passes.

.. image:: ../doc/images/rsmp_top_t24.png

T24's routed top, drawn by ``flow/top/image.tcl`` (``make top-gds``) and
copied into ``doc/images/rsmp_top_t24.png``.

Run T25
-------

T25 built the top of commit ce0bf1b through the clock tree stage, in a
folder of its own with T24's tile views, to see whether the SRAM diodes
stay on their pins' nets with four pins a tie (1,468 ties removed by sharing,
against 1,681 with eight). ``scripts/diode_check.tcl`` on its databases:

.. list-table::
   :header-rows: 1

   * - Database
     - SRAM input pins without a diode within 40 um
     - Gates behind the inputs without one within 30 um
   * - T24 ``5_2_cts.odb`` (eight pins a tie)
     - 1,872
     - not read
   * - T25 ``4_place.odb``
     - 26
     - 137
   * - T25 ``5_2_cts.odb``
     - 48: 38 on nets with no diode (data and mask inputs such as
       ``A_DIN[19]`` of feeder 0's east SRAM, moved behind a repair buffer),
       10 with the diode 52 to 144 um away
     - 4, on the clock inputs' nets (``clock_trunk_lead_0``,
       ``cfg_clk_delay_183234`` and two buffers), whose diodes join at the
       routing stage

So four pins a tie keeps nearly all SRAM diodes, and the repairs still move
48 SRAM pins away from theirs; the flow does not yet keep those nets whole.
T25 was stopped after the clock tree stage and the routing stage's additions
were not run on it.

Not run: the top's sign-off on T24, a full build of the top with commits
9c36023 and ce0bf1b, a build of either level from an empty folder, and
``signoff run --release``.
