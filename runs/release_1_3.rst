Release 1.3
===========

Release 1.3 adds the register ``EVENT_COUNT`` to the released top as a
functional ECO on its routed layout. The start is the frozen design of
release 1.2 built by the flow of main, whose tree stage and ECO rounds order
database objects by name (commit 474b05e). The change is the patch
``eco/event_count.patch`` to a copy of the frozen RTL, and the ECO is a
scripted stage of three steps on the start's final database
(``flow/eco``), followed by the frozen flow's fill, final and stream steps.
Its sign-off configuration is ``signoff/rsmp_top_eco.toml``.

Release 1.3 is commit 029ffc3 (the stage's scripts as in 029ffc3; the last
change before it is to the scan check). Its start was built at commit 79dcaa1,
whose frozen flow is that of 029ffc3, by runs T17 and T17r side by side, and
the ECO ran on both (E4 and E4r) with the stage's scripts as they stand in
029ffc3. T17's sign-off runs give the tile SIGNOFF PASS and the top SIGNOFF
OPEN on the mutant tool item alone, as in release 1.2. The ECO's sign-off S37 in the same build gives SIGNOFF OPEN
on the mutant tool item alone (30 passed, its six targets met), and under
``--release`` S38 SIGNOFF FAIL on that item alone (31 passed).


The start and its repeat
------------------------

Runs T17 and T17r built commit 79dcaa1 side by side, each from an empty
folder at 8 threads: T17 with ``make -k signoff SIGNOFF_RECORD=--record``,
T17r with the build targets of both levels and the hand-off views. The
frozen flow of 79dcaa1 is that of every later commit of this release.
Every file of both levels is the same in the two builds, the logs and
pictures aside (the logs differ in their run times only). The tile's files
are also those of release 1.2's run T16, file for file. The top's differ
from T16's from global placement on, which since 474b05e sorts its objects
by name.

The start's final files, by SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/top/6_final.odb``
     - ``61d2e22ed8fa24a95935bc11e6ac0474163de1fcca8116fca7b1dc59c8bfac66``
   * - ``build/top/6_final.gds``
     - ``caa35251f21f6622b1c70e28f694efec14965b81e1ab3dc5d9fb19bbed157928``
   * - ``build/tile/6_final.odb``
     - ``203186bdbb24ee4d21b8dc83f0b7e20c5ab49cc65971b1caa441f208435707cc``
   * - ``build/tile/6_final.gds``
     - ``851fde57860455a5010c26d1bf4906f83a9cfc0f0977e46fafb100847aec112a``

T17 took 2 h 58 min with both sign-off runs, the agreement, every own check
and the hand-off views, T17r 2 h 03 min to the hand-off views; they shared
the machine with each other and with the trials below. T17's sign-off runs
S33 (tile) and S34 (top) gave SIGNOFF PASS (28 passed) and SIGNOFF OPEN on
the mutant tool item alone (29 passed), and under ``--release`` S35 gave
SIGNOFF PASS (29 passed) and S36 SIGNOFF FAIL on that item alone (30
passed). The top meets setup at +0.220 ns and hold at +0.065, +0.043 and
+0.021 ns (slow, typical, fast); the port-register spread is 0.447 ns
(limit 0.5), the clock slew 94 ps and idle power 3.7% of full load (2.937
of 78.594 mW at the slow corner). The flow's last read-back agrees with
S34 within 0.3 ps on every kind of endpoint that a corner judges
(``make agreement``).

One slip touched T17's tile folder after its build: a trial at 4 threads,
started in a scratch folder whose ``build/tile`` was a link to it, rebuilt
its stages from the floorplan to the scan stage before it was stopped. Those
files and their stamps were copied back from T17r, whose tile is the same
file for file, and found equal to T16's. No file that a later step reads
(the tile's final database, GDS, views or netlist) was touched.

The change
----------

``flow/eco/cones.py`` compares the synthesized netlists of the start and of
the changed RTL, both made by the frozen synthesis script. Every input pin
of a register, clock gate or macro and every output port is an end point.
An end point whose cone has the same structure in both netlists is left
alone (13,566 of 14,892), one that 1,024 random vectors show to differ is
changed, and z3 decides the rest (1,301 proved equal). The change has 48
new registers (144 new end points) and changes the function of 25 end
points: the 12 bits of the held response and its error flag on ``clk``,
and the 12 outputs ``cfg_rdata[23:12]``, which were tied to 0. The random
vectors alone missed the 13 registers, whose new term is a decode of one
10-bit address.

The gates of the changed end points' cones are copied from the changed
netlist (290), except where a cone has the structure of a net that the
start's final netlist still has (36 such nets are taken from the start).
``flow/eco/apply.tcl`` then:

- makes the new registers as scan flops, with their scan enables on the
  ``scan_en`` tree;
- drives each new output through a port buffer of its own and removes the
  tie cells that drove ``cfg_rdata[23:12]``;
- removes the gates and buffers of the start that then drive nothing;
- places each new register among the start's registers of its name or
  module and each gate by the cells that it feeds;
- joins the new loads on start nets through new buffers placed at the
  nearest pin of the net or of one of its buffered copies;
- hangs the new registers on new leaf buffers (``sg13g2_buf_16``, as the
  tree builder's) on the net of each gate's root buffer, at most 8 to a
  leaf: three below the status gate, two below each read-data gate;
- stitches the 36 ``clk`` registers into chain 0 and the 12 ``cfg_clk``
  registers into chain 2, at the link of that chain that they lengthen
  least;
- legalizes the new cells with every start cell locked, and repairs slew,
  capacitance and fanout on the touched nets with every other cell and net
  held.

``flow/eco/route.tcl`` global-routes the design, removes the wires of the
touched nets only and routes them into the existing wires, then puts a
diode beside each gate pin over an antenna limit. ``flow/eco/timing.tcl``
runs two rounds on the extraction of the routed change, each repairing
setup, hold and the electrical limits on the change's nets with every other
cell and net held, and routing what it changed.

The ECO of the release build ran on T17 and, beside it, on T17r, at 8
threads each, with the change's synthesis and cones taking 28 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - What it did
   * - edit (``apply.tcl``)
     - 34 s
     - 48 registers, 290 cone gates, 12 port buffers, 99 tap buffers, 7
       leaf clock buffers, 191 start cells removed (9 of them diodes), 577
       nets touched
   * - route
     - 9 min 18 s
     - 585 nets routed into the existing wires, 3,303 violations after the
       first iteration and none at the end; 12 diodes at gate pins over an
       antenna limit, routed in the same way
   * - timing round 1
     - 5 min 46 s
     - setup -1.381 ns before (the count clear and increment), hold -0.095
       ns; one offset intake net over 300 fF split, one delay cell at a
       coefficient capture register of the band (-0.007 ns); setup -1.219
       ns after
   * - rounds 2, 3, 4
     - 3 min 19 s, 2 min 59 s, 2 min 38 s
     - setup -0.209 ns after round 2 and +0.019 ns after round 3; round 4
       changed nothing
   * - fill, final, stream, picture
     - 1 min 17 s
     - setup +0.033 ns (slow), hold +0.094 ns (slow) and +0.015 ns (fast)
       on the final extraction

The steps add up to 26 min, against 2 h 03 min for a build of the whole top
and tile (T17r). They ran in three ``make eco`` calls at the same commits
of their scripts, since the timing rounds were mended twice after the edit
and route steps had run (section Faults of the stage's first runs). The
count's logic sets the remaining setup margin: the clear decode of a
register write runs into the saturating increment through 22 gates, from
a ``cfg_clk`` register whose clock arrives 0.4 ns after the count's.

.. image:: ../doc/images/rsmp_top_eco.png

The picture (``make eco``, ``flow/eco/picture.py``) draws the start's cells
blue and the change's red. The change stands in the west column by the
register interface. The red cells along the band are the buffers that tap
the coefficient read-back registers of the tiles' bus.

Trials on the layout of run T16
-------------------------------

The stage was first run on release 1.2's own layout (T16). Each trial found
a fault that the stage now avoids:

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Cause and fix
   * - E1
     - ``repair_antennas`` stopped the session after 30 routing iterations
       (signal 11 in ``RepairAntennas::setDiodeLoc``).
     - The stage puts a diode beside each reported gate pin itself and
       routes the net again, and writes the routed database before it.
   * - E1
     - Setup at bit 4 of the held response read -1.63 ns: a ``buf_1`` of
       the start's address decode drove 0.23 pF with 1.46 ns of slew.
     - New loads had joined start nets directly, 8 to a net. They now share
       new buffers, which add one pin and a short stub to the start net.
   * - E2
     - Sign-off found four combinational loops and 49 registers whose next
       state differed from the changed netlist.
     - A copied cone buffer on a start net was taken for one of the net's
       buffered copies and was offered its own output. Only the start's
       buffers count now.
   * - E2
     - One new gate had 350 fF of extracted load (limit 300), and an offset
       intake net that the router had moved aside 310.8 fF.
     - The timing rounds judge existing nets on the extraction and include
       nets over a limit; a held driver over a limit gives its farther
       loads to a new buffer.
   * - E2
     - ``repair_design`` on global-route estimates stopped at the first
       touched net whose route missed a new pin (RSZ-0074).
     - The rounds estimate new nets from placement.

On T16's layout the stage then met setup (+0.063 ns) and hold (+0.016 ns at
the fast corner), with no start cell moved or resized and 1,063 nets
rerouted, 571 of them touched by the change.

The first ECO on the new start (E3, on T17r) missed setup by 0.401 ns after
its two rounds. The count clear's cone had been placed at the mean of all
its neighbours, halfway to the far trunk flops of the status pulses: a
``nand4_1`` drove 0.14 pF with 2.47 ns of slew, under the slew limit, so
no repair touched it, and buffering its load failed (RSZ-0075). The
stage now places a gate by the cells that it feeds and taps far start nets
with ``buf_4`` (commit 3a151b4).

Faults of the stage's first runs
--------------------------------

On the release build the timing round stopped three times before it ran:
odb refused to reconnect a pin of a held cell (ODB-0370) for the delay cell
at the capture register, and twice ``get_property`` crashed (signal 11) on
timing paths that a later search had freed. The delay cells are now made
after the held cells are released, from endpoints read in full before the
setup search of each.

Repeat
------

The ECO on T17r gave the same files as on T17, every database, netlist,
parasitics file, report, GDS and picture of ``build/eco`` and the patch,
the logs aside. The change's final files, by SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/eco/top/6_final.odb``
     - ``f326b6f9ed032fc7df168741684dcee893270ed197f9f24caa8e8f45e3d91d0c``
   * - ``build/eco/top/6_final.gds``
     - ``ff0cf2e75a62b4592bb131f997a202d753870a14682ef6175f77a995f66597ad``

Open items
----------

- The mutant tool item of both top configurations: the changed design's
  draw is the released one's, none of its 30 mutants lies in the event
  counts, and the same seven survive (23 of 30 against 26).
- The release was not built by one ``make`` from a fresh checkout of
  029ffc3. The start was built at 79dcaa1, whose frozen flow is the same,
  and the ECO ran in three ``make eco`` calls while the timing rounds were
  mended; the files of the last call on T17 and T17r are the same.
- The count's setup margin is +0.034 ns at sign-off, set by 22 gates of
  clear decode and saturating increment in series. RTL that selects the
  clear after the increment would shorten that path; it was not built.
- The repairs of the timing rounds judged the count path 1.4 ns better on
  placement estimates than the extraction after routing, so the rounds
  converged over four passes rather than one.
- The typical corner is not loaded in the stage, as in the frozen flow.
