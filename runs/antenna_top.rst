Antenna diodes at the top
=========================

This record follows the record Antenna diodes at the inputs. There, run T24
laid the design out with a diode beside every input pin of the tile, the top
and the SRAMs; its tile was signed off (S58), and its top, a trial, lost
2,016 SRAM diodes to the repairs' net splitting, and its strict antenna deck
listed four gates inside two SRAMs above 220. Run T25 took the top of
ce0bf1b, with a tie shared by four SRAM pins at most, through the clock tree
and still left 48 SRAM pins without a diode within 40 um. This record covers
the flow's mends since T25 and runs T26 and T27. The RTL, the constraints and
the benches are those of release 1.7.

Causes and mends
----------------

Each SRAM pin's diode was fixed and joined to the pin's net once, at global
placement. The stages after it buffer and split nets (the placement repairs,
the scan stage's repair, the clock tree stage's repairs and fanout split, the
routing stage's repairs and every ECO round), and each such change could
leave the pin behind a new buffer and its diode on the driver's side. The
router also joined tied SRAM pins on Metal2 along the macro's edge: in T24,
``A_BIST_ADDR[2]``, ``[3]`` and ``[7]`` of one SRAM on one tie, 42.5 um2 of
the macro's Metal2 against the 0.2 um2 gate of ``A_BIST_ADDR[7]``, a ratio
of 217 that a diode outside the keep-out, joined on Metal3 at best, cannot
lower.

- Commit 18a6553: each SRAM diode keeps the pin that it guards in an odb
  property (``guards``). ``rejoin_macro_pin_diodes`` joins every such diode
  to whatever net reaches its pin, and ``keep_diodes_at_pins`` does so and
  then splits the nets that the diodes take over the fanout limit of 8, with
  each pin and its diode on one branch. The placement, scan, clock tree and
  routing stages and every ECO round run it after their last net change. A
  tie serves at most four SRAM pins within 20 um, and only pins in different
  Metal2 windows of the pin edge (``sram_pin_windows`` in
  ``flow/top/setup.tcl``), so no tied pins share Metal2 in the macro. Two
  more ECO timing rounds (8 and 9) follow the electrical round.
- Commit 3ca3239: before the clock tree the gated clock nets are still
  signal nets, and the fanout split at placement of a scratch build of
  18a6553 cut the clock net of feeder 0's east SRAM, on which the clock tree
  stage stopped (clocked by ``split_171``, not by a root gate). Placement and
  scan now rejoin the diodes without the split.
- Commit b3f99b0: ``guard_input_gates`` (``flow/common/diodes.tcl``) gives
  every gate on an input's net without a diode within 20 um one beside it,
  legalized alone, at the routing stage and again after the legalization of
  every ECO round, where before only the routing stage added them. A movable
  gate whose diode lands beyond 30 um moves with it to a free span that
  holds both. ``inputs_without_diode`` had taken an instance name apart at
  its first slash and read it as a Tcl list, which lost escaped brackets.
- Commit de62e5a: the free span for a gate and its diode is searched over
  every row segment within 300 um (``free_span_near``).

Run T26
-------

Two builds at 8 threads reached the top's routing stage with the flow of
b3f99b0: one in the working folder, begun at 3ca3239 (its routing stage read
the scripts of b3f99b0), and one from an empty folder in a fresh clone of
b3f99b0. Both stopped at the routing stage with the same error, and both
printed the clock tree's and the routing stage's slack alike; the first
build's log reads::

  ties shared between neighbouring macro pins: 1292 removed
  diodes: 2774 fixed beside the input pins of the RM_IHPSG13_* macros, the farthest 6.5 um beyond the keep-out
  diodes: 90 macro pin diodes joined again to the nets of their pins      (placement)
  diodes: 68 macro pin diodes joined again to the nets of their pins      (scan)
  diodes: 81 macro pin diodes joined again to the nets of their pins      (clock tree)
  diodes: 42 macro pin diodes joined again to the nets of their pins      (routing)
  Error: route.tcl, 207 diodes: no free site for split_245 within 100.0 um of (593.76, 1039.5) um

``split_245`` is a fanout split of ``test_mode``, the one input whose net
also reaches the tiles and is left to the repairs. Its loads lie along the
band north of the tiles, and the legalizer found the nearest free site for
its diode 70.0 um away; ``place_fixed_near``, which reads the six nearest
row segments, found no span for the buffer and the diode together within
100 um. In the scratch build of 3ca3239 before b3f99b0, the routing stage
had left that diode 70.0 um from ``split_245/A``, which the final diode check
(30 um) would have listed.

Run T27
-------

T27 built both levels of de62e5a from an empty folder in a fresh clone, at 8
threads, with ``make THREADS=8 top-gds``. Up to the routing stage's diodes it
printed T26's figures; there::

  diodes: split_245 moved 61.6 um to stand beside its diode input_diode_185, which the legalizer put 70.0 um away
  diodes: 5 added beside the gates of the inputs, the farthest 4.7 um from its pin, 0 beyond 30.0 um
  5_3_route: slow setup slack -0.459 tns -3.109, hold slack -0.059 tns -0.144 ns
  5_3_route: fast setup slack 2.368 tns 0.000, hold slack -0.321 tns -3.112 ns

The tile printed T24's figures at every stage, and its sign-off S59 gives
S58's setup and hold slack.

The tile (T27, sign-off S59 with ``--record``, own checks of the same
build)::

  6_final: slow setup slack 0.040 tns 0.000, hold slack 0.195 tns 0.000 ns
  6_final: fast setup slack 3.651 tns 0.000, hold slack 0.035 tns 0.000 ns
  diode_check: 129 gate inputs behind the inputs and the macro pins each have a diode beside them
  antenna_strict: 0 gates over a limit, 0 failing, 0 standing up to 220, 0 items of other rules
  SIGNOFF PASS rsmp_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

S59 ran in the clone's folder, beside which no lock of the limits stood, so
its lock check had nothing to compare; the release run S60 compared it.

The tile's release bars (S60, ``signoff run --release`` on T27's tile, with
the lock of the limits beside the clone)::

  SIGNOFF PASS rsmp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The top's first two ECO rounds (the first routes the whole design afresh,
and took 86 minutes, its detailed routing at three violations from the
19th iteration to at least the 21st before it reached 0)::

  5_4_eco_1_before: slow setup slack -0.603 tns -3.455, hold slack -0.059 tns -0.144 ns
  diodes: every gate behind an input has a diode within 20 um
  5_4_eco_1: slow setup slack -0.490 tns -0.918, hold slack -0.510 tns -1.091 ns
  5_4_eco_1: fast setup slack 2.088 tns 0.000, hold slack -0.410 tns -3.721 ns
  5_4_eco_2_before: slow setup slack -0.410 tns -0.427, hold slack -0.510 tns -1.105 ns
  eco: 50 delay cells at hold endpoints that the repair left
  diodes: every gate behind an input has a diode within 20 um
  eco: 585 cells new, resized or moved

T24's rounds had met timing after the third round. In round 1's hold
report (``5_4_eco_1_hold.rpt``) the worst endpoints are root clock gates'
term registers: ``g_tile_root[0].u_root.term[3]`` from
``u_pixel_out.u_lane0.body[8]`` at -0.51 ns at slow and from its
``tile_ready`` at -0.35 ns at fast, and ``u_lanes_root.term[1]`` at -0.29
ns at fast; the register crossing's request synchronizer follows at -0.22
ns.

The fanout split at the routing stage took the diode fixed beside the
``test_mode`` pin (``input_diode_178``, at 10.1, 427.1 um) as a load and
moved it onto the branch of ``split_245``; the port's net keeps the diodes
beside ``split_245`` and ``split_246`` (read on T27's ``5_3_route.odb``).

The top's mutant item, a tool item in ``signoff/pending``, was tried again
at de62e5a with signoff 1.6d (S61, ``--only mutants``, 565 s): 23 of 30
caught, and the seven survivors are those of S57 (1, 2, 18, 19, 21, 24 and
28), so the item stays open.

T27's top stopped in its second ECO round, so it has no final database,
GDS, sign-off or ``make antennas``.

ECO routing
-----------

A repair-only pass of round 1 on the routed database of the same flow
(T28's, below), stopped before the round's routing, read::

  after repairs: slow setup slack +0.102, hold slack +0.047 ns; fast hold slack +0.022 ns
  eco: 67 cells new, resized or moved
  eco: 133 nets routed again

So the repairs of round 1 had met timing, and the fall to -0.490 ns and
-0.510 ns came from routing the whole design afresh, which gives every
net and every clock net new wires and new extraction after a repair that
was judged on the old ones. Before, the first round of every build was
routed afresh. Commit dc9e77f routes a round's changed nets into the
existing wires and keeps routing afresh for rounds of more than 1,000 nets,
which stall in the band, and for rounds whose nets leave violations after
eight iterations.

Runs T28 to T30
---------------

T28 built both levels from an empty folder in a fresh clone of 84cc438 at 8
threads and, after a pull of 66cfa7c (dc9e77f's flow), redid the ECO stage
and the stages after it. Its tile and its top up to routing printed T27's
figures, and its tile was signed off (S62 with ``--record``, 28 passed; S63
under ``--release`` at 66cfa7c, 29 passed). Its top reached its final
database and GDS, but its machine was replaced before the top's sign-off
and ``make antennas`` ran, and its folder was lost. T29, a repeat from an
empty folder at 66cfa7c, was lost unfinished with the same machine.

T30 built both levels from an empty folder in a fresh clone of 2e078d9 at 8
threads, with ``make THREADS=8 top-gds``, in 78 minutes: the tile 15, the
top's routing stage 39 and its ECO rounds 21. Commit 2e078d9 changes only a
comment of ``flow/top/eco.tcl`` from 66cfa7c. Every stage printed T28's
figures. The ECO rounds::

  5_4_eco_1_before: slow setup slack -0.603 tns -3.455, hold slack -0.059 tns -0.144 ns
  eco: 133 nets routed again
  5_4_eco_1: slow setup slack -0.042 tns -0.065, hold slack 0.042 tns 0.000 ns
  5_4_eco_1: fast setup slack 2.418 tns 0.000, hold slack -0.019 tns -0.019 ns
  eco: 22 nets routed again
  5_4_eco_2: slow setup slack 0.143 tns 0.000, hold slack 0.042 tns 0.000 ns
  5_4_eco_2: fast setup slack 2.416 tns 0.000, hold slack 0.020 tns 0.000 ns
  eco: timing met before round 3
  6_final: slow setup slack 0.024 tns 0.000, hold slack 0.042 tns 0.000 ns
  6_final: fast setup slack 2.263 tns 0.000, hold slack 0.019 tns 0.000 ns

Round 1 took 6 minutes and kept its repairs' hold at slow. The root clock
gates' term registers, the worst hold endpoints of T27's round 1, do not
come within the repair's margin after it. The clock round (round 5) and the
timing rounds after it left setup at +0.024 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - T27 (de62e5a)
     - T30 (2e078d9)
   * - round 1, nets changed
     - 133
     - 133
   * - after round 1, slow setup / hold
     - -0.490 / -0.510 ns
     - -0.042 / +0.042 ns
   * - after round 1, fast hold
     - -0.410 ns
     - -0.019 ns
   * - final, slow setup / hold (flow)
     - not reached
     - +0.024 / +0.042 ns
   * - final, fast hold (flow)
     - not reached
     - +0.019 ns
   * - gates behind an input without a diode within 30 um
     - not run
     - 0 of 143 (top), 0 of 129 (tile)
   * - connected SRAM input pins without a diode within 40 um
     - not run
     - 0
   * - strict antenna deck, top
     - not run
     - 2 gates over 200, both standing at 202.3, none failing
   * - top sign-off
     - not run
     - SIGNOFF OPEN on the mutant tool item alone (S66)

Antennas
--------

``make antennas`` on T30's folder::

  diode_check: 129 gate inputs behind the inputs and the macro pins each have a diode beside them      (tile)
  antenna_strict: 0 gates over a limit, 0 failing, 0 standing up to 220, 0 items of other rules   (tile)
  gate_inputs_behind_inputs 143, gates_without_diode_within_30um 0, macro_pins_without_diode_within_40um 0   (top)
  antenna_strict: 2 gates over a limit, 0 failing, 2 standing up to 220, 0 items of other rules   (top)

The two standing gates lie in the top's ``u_lanes_root.term[0]``, a
scan flop in the channel between tiles 1 and 2, under its ``D`` or ``SCD``
pin (the report names the gate polygon, and the pin was not traced
further), at a ratio of 202.3 on Metal4. No gate behind a tile or SRAM
input is over 200. Release 1.7's five gates over the limit (up to 904) are
gone. The top's read of the SRAM input pins (``flow/top/sram_antennas.tcl``,
a prerequisite of ``make top-signoff`` that was made after S66, since S66
was started with ``signoff run`` directly)::

  sram_antennas: 2757 nets at SRAM input pins, 0 above half of a limit, worst 0.109

Sign-off
--------

The sign-off runs read T30's folder, S64 to S66 from a checkout of 2e078d9,
each with its own ``--out`` and the lock of the limits beside the clone::

  S64: SIGNOFF PASS rsmp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults     (--release)
  S65: SIGNOFF PASS rsmp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record     (--record)
  S66: SIGNOFF OPEN rsmp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record     (--record)
  S67: SIGNOFF FAIL rsmp_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults     (--release)

S65 wrote the tile rows of S62 again. S66 gives setup +0.024 ns at slow,
hold +0.042, +0.029 and +0.019 ns at slow, typical and fast, 138.5 mW and
27,215 placed cells; its record is committed in 5a9c226, from whose
checkout S67 ran. The release bars fail every pending item, so S67 fails on
the mutant tool item alone: 23 of 30 caught, and the seven survivors are
those of S57 (1, 2, 18, 19, 21, 24 and 28). Its lock, levels and record
checks pass. The tile's release run took 5 min, the top's 18 min beside the
own checks.

Repeat build
------------

T31 built the release from an empty folder in a fresh clone of f64b700,
whose layout inputs are those of 2e078d9, with ``make -k THREADS=8 signoff
SIGNOFF_RECORD=--record``. Its tile took 16 min and its sign-off S68 ran
next; the top's stages took 75 min (routing 44 of them). Every database,
GDS, netlist, extraction, Liberty, LEF, DEF and CSV file of its tile and top
folders (28 and 59 files) and all 48 hand-off files equal T30's byte for
byte, and ``--record`` left ``runs/signoff.csv`` as committed::

  S68: SIGNOFF PASS rsmp_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  S69: SIGNOFF OPEN rsmp_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
  PASS idle_power slow: idle 3.337 mW is 4.1% of full load 80.861 mW (limit 15% at the slow corner)
  diode_check: 143 gate inputs behind the inputs and the macro pins each have a diode beside them

  antenna_strict: 2 gates over a limit, 0 failing, 2 standing up to 220, 0 items of other rules

The own checks, the hand-off views, the island lists and ``make antennas``
passed with T30's figures, and the make ended with status 0 after 10,331 s
(2 h 52 min).
