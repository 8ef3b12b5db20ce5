Release 1.2
===========

Release 1.2 is commit 004c6f4. Run T16 built it with ``make -k signoff
SIGNOFF_RECORD=--record`` from a clean checkout of that commit, with
``build/`` linked to an empty folder and 8 threads, in 2 h 32 min (9,102 s). The run
took both levels from the sources to GDS, through the top's ECO rounds,
both sign-off runs (S29 for the tile, S30 for the top), the comparison of
each level's flow timing with its sign-off (``make agreement``), every own
check of the project and ``make handoff``, and recorded the sign-off
figures in ``runs/signoff.csv``. ``signoff run --release`` then ran on each
level of the same build (S31 for the tile, S32 for the top). A second build
of the commit, T16r, ran beside it from an empty folder and was stopped
after routing (section Repeat).

The tile signs off (S29 and S31, SIGNOFF PASS). The top's sign-off in the
run gives SIGNOFF OPEN on the mutant tool item alone (S30, 29 passed):
setup, hold and output hold are met at every corner in both modes, and no
net breaks an antenna rule. Release 1.2 fixes release 1.1's two misses of
the top in the flow, at their causes, and makes the flow's timing agree
with sign-off's.

Antennas at the SRAM pins
-------------------------

Release 1.1 left one antenna net at the top, ``net1120`` on Metal2 at the
offset store SRAM's ``A_DIN[24]`` (ratio 273.46 against 200, S22). The
SRAM's pin is a 0.26 um Metal2 square on the macro edge with a gate area of
0.20085 um2. Each SRAM's pin edge has a placement keep-out of 14 um beside a
halo of 4 um, so no cell stands in that strip and its Metal2 tracks are
free. The first ECO round of T14, which removes every wire and routes the
design again, ran the net about 267 um along the store's edge on Metal2
straight into the pin. In T14's routed database the same net had a Metal2
ratio of 6.42 at the pin. The final DEF shows the run:

.. code-block:: text

   NEW Metal2 ( 113280 1001700 ) ( * 1021440 )
   NEW Metal2 ( 112800 1021440 ) ( * 1144800 )
   NEW Metal2 ( 113280 1144800 ) ( * 1233960 )
   NEW Metal2 ( 112320 1233960 ) ( * 1245600 )
   NEW Metal2 ( 111840 1245600 ) ( * 1268910 )
   NEW Metal2 ( 109440 1268910 0 ) ( 111840 * )
   NEW Metal2 ( 111840 1271340 ) Via2_YX
   NEW Metal3 ( 111840 1271340 ) ( 148320 * )

At the Metal2 step that run hangs on the SRAM gate alone. Each repair pass
that saw it inserted a diode (the last pass of the first ECO round, and each
of three passes in the rounds 2, 5 and 7), but a diode can only stand
outside the keep-out, and the twelve on the net stood 33 to 69 um from the
pin at x = 142 to 179 um. The router joined them over Metal3, so none shared
the Metal2 piece that breaks the rule, and ten single-diode passes left the
net as it was.

The routing stage now obstructs Metal2 over each SRAM's pin-edge strip,
13.5 um out from the macro edge, except a window round each connected pin
(773 obstructions on the nine SRAMs). A net must then leave its pin by a via
up or by a Metal2 stub of a few tracks, and its long part runs on Metal3 and
above, where the repair diodes do join it. The window column lies 0.34 um
beyond a Metal2 track, since a first version whose edge fell between tracks
left the detailed router at 340 violations after seven iterations. The
obstructions stay in the database, so every ECO round routes against them,
and they are not written to the GDS (the kit's layer map has no blockage
layer, and a test stream of a DEF with a Metal2 blockage gave the same
shapes). After the repair passes of the routing stage and of each ECO
round, a net whose ratio at an SRAM input pin is still above half of its
limit gets a diode in the row level with the pin, just outside the
keep-out, with every other cell locked.

The ratios at the SRAM input pins are listed by ``flow/top/sram_antennas.tcl``
from the checker's own verbose report of each of the 2,757 nets, and the
final stage writes the list (``6_final_sram_antennas.rpt``).

.. list-table::
   :header-rows: 1

   * - Database
     - Pins above half of a limit
     - Worst share of its limit
   * - T14, routing stage
     - 19 (9 on Metal2)
     - 0.982, store ``A_DIN[16]``, Metal4
   * - T14, first ECO round
     - 24
     - 1.372, ``net1120``, Metal2
   * - T14, final
     - 24
     - 1.367, ``net1120``, Metal2
   * - T15a, routing stage with the obstructions
     - 15 (none on Metal2)
     - 0.940, feeder 0 west ``B_REN``, Metal4
   * - T15a, first ECO round
     - 13
     - 0.975, feeder 0 west ``A_ADDR[3]``, Metal3
   * - T15c, T15a's routing stage with the diodes
     - 0
     - 0.494, feeder 3 west ``A_DIN[13]``, Metal4
   * - T16, final (release 1.2)
     - 0
     - 0.484, feeder 3 west ``A_DIN[12]``, Metal4

On Metal2 alone the worst share at an SRAM input pin fell from 0.958 to
0.048 at the routing stage and from 1.372 to 0.042 after the first ECO
round. The routing stage of T15a lost setup against T14's (+0.081 ns
against +0.199 ns routed and extracted, on the west intake's term path),
with 1.0% more wire. Its global-route timing was the same as T14's, and the
ECO rounds repair the difference.

Two release runs of 1c6ac89
---------------------------

The first release run, T15 (commit 1c6ac89), and a second build of the same
commit beside it, T15r, found three faults of the flow that T14 had not
reached. T15's tile signed off (S27, SIGNOFF PASS, 28 passed), and T15r's
tile gave the same files, apart from the logs.

- The electrical round looked each violating pin up by the timer's name, and
  the database holds instance names with escaped brackets. T14 had no
  violator there. Both builds stopped at that round, on
  ``u_offsets.u_intake.word_data[30]`` and ``[43]`` (0.34 pF against
  0.30 pF). The round now finds the pin through the timer (T15d).
- In T15r, hold repair left ``u_offsets.u_interp.operand_weight[4]`` at
  -0.023 ns at the fast corner through the rounds 2, 3 and 4, each reporting
  the endpoint (RSZ-0046) and moving nothing. From the second round on, a
  register pin under 0 ns of hold at either corner, with 0.6 ns of setup
  room at the slow corner, now gets a ``sg13g2_dlygate4sd1_1`` in front of
  it after the round's repairs. On T15r's round-4 database that round ended
  at +0.033 ns slow and +0.019 ns fast (T15d). ``insert_buffer`` stopped the
  session there (signal 8 in its legalizer), and a cell inserted before the
  repairs stopped them (EST-0104), so the cell is made in the database after
  them.
- The two builds' tops differed from global placement on. Two runs of the
  top's global placement at 8 threads on one database gave different
  databases, the initial placement's residual differing from its first
  iteration (0.00446992 and 0.00403448); two runs at one thread gave the
  same database in 50 s (T15e). The top's global placement now runs on one
  thread. The tile's did not differ.

T15f ran the ECO rounds of commit de01e4b from T15r's routed database to
GDS. Round 2 put 13 delay cells in and round 6 three, and the electrical
round buffered one driver. It ended at +0.116 ns of setup and +0.032 ns
(slow) and +0.020 ns (fast) of hold, with no antenna net and no SRAM input
pin above half of a limit, and its sign-off of timing and antennas (S28)
passed every slack item at every corner in both modes.

Flow and sign-off
-----------------

In T14 the flow read the top's fast output hold +0.007 ns on its own
extraction where sign-off read -0.0035 ns, and in T11 the two had put
registers up to 0.18 ns apart. The flow's extraction is not the cause. Its
final SPEF of T14 equals sign-off's, byte for byte apart from the date line,
and an extraction of the same database with every layer's and cut's
resistance set to the kit LEF's values (the flow's ``set_layer_rc`` calls
leave 2 ohm in the database for a via that the LEF gives 20) wrote the same
file again, because the extraction takes its resistances from the rules.
Both scale capacitance alone, by 1.12 and 0.88. The clock arrival at each of
the 3,608 register clock pins of T14, read in the flow's session, equals
sign-off's.

The difference lies in the port budgets. The SDC counts each port delay from
the register that ``at_mean_arrival`` finds nearest the mean clock arrival.
Sign-off reads it in a session of one corner, once the parasitics are read,
and so takes ``u_feed.stage0_data[23]`` at the fast corner,
``u_feed.feeder_byte[0]`` at the slow corner and ``ofs_frame_error`` at the
typical one. Every read-back of the flow read the SDC before the parasitics,
and took ``u_feed.u_feeder3.current_base[1]`` for both corners from
unextracted arrivals, 0.023 ns off the fast corner's mean register.

The read-backs that decide a repair or the clock round (the ECO rounds, the
clock and electrical rounds, the final stage, and the tile's ECO and final
stages) now read the SDC after the parasitics. Each referenced port delay is
then stated again with the offset between the session's register and the
one that a session of the judging corner takes, the fast corner for ``-min``
delays and the slow corner for ``-max`` delays (``flow/common/port_budgets.tcl``).
The tile's corner files scaled resistance as well as capacitance, which
sign-off does not, and now scale capacitance alone. ``make agreement``
compares the final stage's worst endpoints of each kind with sign-off's
tables (``scripts/timing_agreement.py``).

On T14's final databases, read back in the old and in the new order
(``runs/agreement``, with the ten worst endpoints of each kind):

.. list-table::
   :header-rows: 1

   * - Level, corner, kind
     - Sign-off
     - Flow, T14's order
     - Flow, new order
   * - top, slow, setup
     - +0.0571
     - +0.0571
     - +0.0571
   * - top, slow, register hold
     - +0.0509
     - +0.0508
     - +0.0508
   * - top, slow, output hold
     - +0.0257
     - +0.0840
     - +0.0301
   * - top, fast, setup
     - +2.5673
     - +2.5941
     - +2.5627
   * - top, fast, register hold
     - +0.0068
     - +0.0068
     - +0.0068
   * - top, fast, output hold
     - -0.0035
     - +0.0207
     - -0.0035
   * - tile, slow, setup
     - +0.2043
     - +0.1983
     - +0.2041
   * - tile, slow, output hold
     - +0.3419
     - +0.4003
     - +0.3437
   * - tile, fast, register hold
     - +0.0335
     - +0.0340
     - +0.0335
   * - tile, fast, output hold
     - +0.1197
     - +0.1395
     - +0.1197

Figures are in ns. In the new order every kind agrees within 4.6 ps at the
top and 1.9 ps at the tile. What remains is the corner that does not judge
a delay. The slow corner's output hold and the fast corner's input setup
still count from the other corner's register, and at the top the slow
corner's register lies 4.3 ps from the session's one.
T15b, the top's ECO rounds run again from T14's routed database with the
new read-backs, agreed with its timing-only sign-off S26 within 1.5 ps on
every kind.

The release run's final stage agrees with its sign-off runs as closely
(``runs/agreement``, written by ``make agreement`` in T16):

.. list-table::
   :header-rows: 1

   * - Corner, kind
     - Top, flow
     - Top, S30
     - Tile, flow
     - Tile, S29
   * - slow, setup
     - +0.1159
     - +0.1159
     - +0.1980
     - +0.1982
   * - slow, register hold
     - +0.0320
     - +0.0320
     - +0.1718
     - +0.1718
   * - slow, output hold
     - +0.4824
     - +0.4828
     - +0.3439
     - +0.3421
   * - fast, setup
     - +2.5853
     - +2.5786
     - +4.1147
     - +4.1167
   * - fast, register hold
     - +0.0203
     - +0.0203
     - +0.0335
     - +0.0335
   * - fast, output hold
     - +0.1677
     - +0.1677
     - +0.1199
     - +0.1198

Every kind that a corner judges agrees within 0.4 ps at the top and 0.2 ps
at the tile. The fast corner's input setup and output setup at the top
differ by 6.7 ps, over the aim of 5 ps, for the reason above: the flow
counts ``-max`` delays from the slow corner's reference register at both
corners. Those paths have more than 2.5 ns of slack at the fast corner.

The ECO rounds now also run while an output's hold is under 0.01 ns at
either corner, and repair hold to their margin of 0.02 ns on the budgets
that sign-off uses. The typical corner is not loaded in the flow; on T14
sign-off read the pixel outputs 0.010 ns better there than at the fast
corner.

Two margins were set because of the disagreement. The clock round holds
early port registers to 0.25 ns from the mean, against 0.5 ns at sign-off,
from T11's 0.18 ns. Since the arrivals now agree, that reason is gone, and
the bar is kept for another one: an early port register costs output hold,
as ``pix_data[17]`` did at 0.15 ns before its reference register at the fast
corner in T14. The extra 0.1 ns of hold uncertainty at the tiles' clock
pins stays, since it covers the tile view's insertion delay without the 5%
derate, which flat timing applies.

Repeat
------

The release run T16 and a second build of 004c6f4 beside it, T16r, each
from an empty folder at 8 threads, gave the same tile, file for file apart
from the logs (74 files; the logs differ only in their paths and times).
The top's files were the same up to the scan stage (``5_1_scan.odb``),
global placement among them, which differed between the two builds of
1c6ac89 before it ran on one thread. The tree stage's databases then
differed in the order of the connections on one net, ``clock_roots_1_net``,
and nothing else in their DEF. The tree stage sorted the root gates by
their Tcl handles, which follow memory addresses, and the routes of the
two builds differed from there on (21,473 and 21,474 instances after
routing). T16r was stopped after routing.

T15r's routed database is byte for byte T16's, and T15f ran the ECO rounds
of the same scripts from it. Both gave the same first round, and their
second-round databases differed although their DEFs were the same. The
rounds removed the wires of the nets they had changed in the order of the
nets' handles, and from the third round on the routes differed in 827
lines of the final DEF. So the top's ECO rounds did not repeat.

Commit 474b05e, after the release, orders database objects by name
wherever the top's flow sorted them by handle. Two runs of the second ECO
round from T16's first-round database with that change gave the same 13
files, databases and SPEF files included (T16e). The top has not been built
twice with it.

Before and after
----------------

Slack is in ns. Figures of T14 are from S21 and S22 and the own checks of
that run, those of T16 from S29 and S30 and the own checks of T16.

.. list-table::
   :header-rows: 1

   * - Figure
     - T14 (release 1.1)
     - T16 (release 1.2)
   * - tile setup, slow
     - +0.204
     - +0.198
   * - tile hold, fast
     - +0.034
     - +0.033
   * - top setup, slow / typical / fast
     - +0.057 / +1.823 / +2.567
     - +0.116 / +1.863 / +2.579
   * - top register hold, slow / typical / fast
     - +0.051 / +0.038 / +0.007
     - +0.032 / +0.029 / +0.020
   * - top output hold, slow / typical / fast (func)
     - +0.026 / +0.007 / -0.0035
     - +0.483 / +0.277 / +0.168
   * - top antenna nets
     - 1 (ratio 273.46 against 200)
     - 0
   * - SRAM input pins above half of an antenna limit
     - 24 (worst 1.367)
     - 0 (worst 0.484)
   * - port-register spread of ``clk``, slow / typical / fast
     - 0.439 / 0.274 / 0.172
     - 0.451 / 0.266 / 0.160
   * - idle power, slow corner (standard cells)
     - 3.6% (2.803 of 77.765 mW)
     - 3.7% (2.866 of 78.424 mW)
   * - top placed cells, cell area
     - 21,683, 456,681 um2
     - 21,806, 459,357 um2
   * - tile placed cells, cell area
     - 28,861, 512,726 um2
     - 28,859, 512,693 um2
   * - largest difference of flow and sign-off, top / tile
     - 58 ps / 61 ps (on T14's final databases, read back in T14's order)
     - 6.7 ps / 2.0 ps (0.4 ps and 0.2 ps on the kinds that a corner judges)
   * - wall time of the release run
     - 2 h 44 min (9,865 s)
     - 2 h 32 min (9,102 s)

T16 shared the machine's 15 cores with T16r, the trials and CI runs of
this record and the release sign-off of its tile, so its wall time is not
that of a machine of its own.

Open
----

- The top's mutant tool item stands, as in release 1.1: 23 of 30 caught in
  S30, the survivors moving only a root gate's edges.
- The port-register spread is 0.451 ns at the slow corner, within the
  limit of 0.5 ns and over the aim of 0.4 ns. Pixel lane 2's
  ``read_index[0]`` is the farthest, early.
- The top's build did not repeat (section Repeat). The ordering by name of
  474b05e is shown on one ECO round run twice, not on a full build.
- The flow's fast-corner input and output setup at the top read 6.7 ps
  apart from sign-off's, since the flow counts ``-max`` delays from the
  slow corner's reference register.
- The typical corner is not loaded in the flow. Its margins in T16 come
  from sign-off alone.
