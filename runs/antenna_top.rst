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
ns. Why the repair of round 1 left them was not traced.

The fanout split at the routing stage took the diode fixed beside the
``test_mode`` pin (``input_diode_178``, at 10.1, 427.1 um) as a load and
moved it onto the branch of ``split_245``; the port's net keeps the diodes
beside ``split_245`` and ``split_246`` (read on T27's ``5_3_route.odb``).

The top's mutant item, a tool item in ``signoff/pending``, was tried again
at de62e5a with signoff 1.6d (S61, ``--only mutants``, 565 s): 23 of 30
caught, and the seven survivors are those of S57 (1, 2, 18, 19, 21, 24 and
28), so the item stays open.

Not in this record: T27's top after its second ECO round, which was
routing when the record was written, its final database and GDS, its
sign-off, ``make antennas`` on it and the top's release bars. A layout of
the top with the diodes therefore still has to be built in full and judged.
