Design review
=============

The compass-rsmp architecture was reviewed against the compass-rsmp
statement of work before design work began, again later by a second
reading of the architecture, a third time when root clock gates were
added to the clocking plan, a fourth time when the interpolator's
strip-edge work was split into stages after the release 1.0 layout, and a
fifth time when the event counts of release 1.3 were planned as a functional
ECO on the release 1.2 layout, and a sixth time when release 1.4 was planned
with the counts in its RTL and spare cells at both levels. Each finding below was
worked through as a concrete case. The table gives the fix that the
architecture or the specification now contains and the testbench run or flow
run that covers it. Runs are named as in the testbench's plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After an odd number of writes the request toggle and its copy both
       read 1. ``cfg_rst_n`` alone clears the toggle and the ``clk`` side
       sees a phantom write, and ``rst_n`` alone clears the copy and repeats
       the last write.
     - serious
     - Either reset clears the toggle, the copy and the held request, each
       reset is synchronized into the other domain, no request is taken
       while either is asserted, and the bus interface answers SLVERR while
       ``rst_n`` is held.
     - ``test=reset_crossing`` and ``test=reset_traffic``
   * - R2
     - ``pix_ready`` low for one cycle passes two registers, so the tile
       sends two more pixels than a one-entry skid holds.
     - serious
     - The pixel ready loop has a stated cycle count, and each lane's skid
       FIFO in the top holds every pixel in flight (see S1).
     - ``test=backpressure``
   * - R3
     - With per-strip line scheduling, a rotation whose ``dy`` crosses an
       integer at different ``x`` puts lane 0 a line ahead of the others.
     - serious
     - ``Dmin`` and ``Dmax`` are taken over the whole 1,920-pixel line and
       used by every feeder.
     - ``test=offsets``, whose integer crossings of ``dy`` move between
       strips from line to line, and the lane check of every run
   * - R4
     - A line-granular write permission loop across the die takes 509 to
       514 cycles of a 512-cycle line.
     - serious
     - Both window rules work per column inside each feeder, behind a
       16-beat write FIFO, and ``ref_ready`` falls only when a FIFO is
       nearly full.
     - ``test=workload`` (``FIGURE line_cycles``, locked at 512 or less)
   * - R5
     - A spread of three lines deadlocks the read and write rules.
     - moderate
     - The spread is clamped before either rule uses it, with a sticky
       status bit (now at ``Dmin + 2``, see S2).
     - ``test=spread``
   * - R6
     - The tile was sized from its area after repair, so placement would
       start at 49% instead of 58%.
     - moderate
     - The tile is sized from the synthesized area with scan flops.
     - the floorplan check in CI (tile utilization at the start of
       placement)
   * - R7
     - A 7-bit coefficient address cannot reach a second table at eight
       taps, and four taps make the tile larger.
     - moderate
     - ``coef_address[7:0]`` with bit 7 for the horizontal table, and the
       tile area stated as a function of ``HTAPS``.
     - the cell count at first synthesis, recorded with ``HTAPS``
   * - R8
     - SRAM hold times were understated, and address and enable hold were
       left out.
     - minor
     - Every SRAM input is budgeted, the SRAM clock pins are clocked early
       and delay cells make up the rest.
     - hold at both corners in the top's sign-off run
   * - R9
     - The centre pins fell under tile 1, where the top cannot route north.
     - minor
     - ``clk``, ``rst_n`` and ``pix_ready`` enter in the channel between
       tiles 1 and 2.
     - the pin-side check in CI
   * - R10
     - Registered test and reset ports break scan shift and asynchronous
       reset.
     - minor
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports are
       exempt from the port-register rule.
     - the scan shift simulation and ``test=reset_traffic``
   * - R11
     - ``cfg_clk`` divided outside would shift at 12.5 MHz.
     - minor
     - The chip bypasses its divider in test mode (an integration
       requirement).
     - the shift-mode constraints and the scan shift simulation
   * - R12
     - Both filters read the table every cycle, so read-back through either
       port costs a cycle.
     - minor
     - A third read path serves read-back.
     - ``test=registers``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``pix_ready`` registered before the output stage, pixel P10 that
       is refused in cycle 10 is overwritten by P11, and P12 is then taken
       twice, whatever skid sits inside the tile.
     - serious
     - Each lane's pin register and skid FIFO sit in the top's south strip
       and are driven by the unregistered ``pix_ready``. Only the permission
       back to the tile is registered, and its stage counts in the latency.
     - ``test=backpressure`` with a plain valid/ready monitor on each lane
   * - S2
     - ``dy`` rising from 0.9 to 2.1 across the line has a spread of 2, which
       the eight-line store serves at full rate, but a clamp at ``Dmin + 1``
       filters about 160 columns from the wrong lines.
     - moderate
     - The clamp acts at ``Dmin + 2``. Both window rules are unchanged.
     - ``test=spread``
   * - S3
     - Nothing marks the end of a swath, and offsets beyond the outer patch
       centres were undefined, so the last 32 lines waited for a patch row
       that never comes.
     - serious
     - ``SWATH_LINES``, sampled at each ``sof``, ends each swath, and beyond
       the outermost centres in ``x`` and ``y`` the nearest centre's offset
       holds.
     - ``test=registers`` (swaths of several heights, framing errors) and
       ``test=offsets`` (flat regions beyond the outer centres)
   * - S4
     - ``cfg_rst_n`` falling just before the ``clk`` edge that takes a
       pending write clears the held data while ``clk`` samples it, or, via
       a two-flop path, clears the toggle before its copy and creates a
       write.
     - serious
     - The ``clk`` side masks requests with a register first, and the
       toggle, its copy and the held request are then cleared
       synchronously. No asynchronously reset register is sampled by the
       other domain.
     - ``test=reset_crossing`` (each reset in each cycle of a transfer)

Clock gating review
-------------------

The root gates, their activity terms and the idle estimate of the
specification's Clock gating and Idle power sections were worked through
before their RTL was written. The tile's hang-over of 12 cycles covers every
latency that the documents give (credit return, last issue and the 7 cycles
to ``pix_valid``, the permission, the header, coefficient write and
read-back, reset release), every reset opens the gates without a clock, the
enable register sits beside its gate, and run T6's figures do give 4.92 mW,
or 5.3% of full load. The faults are in the terms between branches and in
the clock structure.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A swath starts after idle. Beat 0 leaves the lane stage before feeder
       ``i`` with ``stage_valid[i]`` high in cycle ``s``, and the feeder must
       take it at edge ``s + 1``. ``stage_valid[i]`` and ``item_valid[i]``
       are that stage's outputs, so ``u_feeder_root[i]`` sees them at edge
       ``s + 1`` and first passes edge ``s + 2``. The first beat or item of
       every swath is lost, and so is the first one after any pause in which
       the feeder has stopped.
     - serious
     - The feeder's terms are taken from the inputs of the lane stage in front
       of it (the beat and item valids of the stage before it, or the intake's
       send and the line take for feeder 0), as the rule for activity terms
       requires.
     - ``test=gating`` (reference pauses of 2 to 40 cycles in swath 0, offsets
       before and after their reference lines) and every other run, with an
       assertion in ``rsmp_feed`` that a beat or item reaches a feeder only on
       an edge of its gated clock. Terms from the stage outputs alone fail it
       in ``test=gating``. ``make check-root-gates`` compares every edge of
       each root with the gate table in all the top's runs.
   * - G2
     - From the third line of a swath ``ref_ready`` can stay low for up to one
       input line (512 cycles) while a feeder's write FIFO is nearly full. The
       skid and the lane stages drain into the FIFOs, and ``u_feed_root``
       closes a few cycles later. When the window moves on, the feeder writes
       the held beats and returns ``beat_credit`` to lane stage ``i``, whose
       clock is stopped, because no term of ``u_feed_root`` comes from a
       feeder. The credits are lost, the intake still counts the FIFO as
       nearly full, ``ref_ready`` never rises again and the swath hangs.
     - serious
     - ``u_feed_root`` has a term for each feeder's ``write_go`` and retire,
       the D inputs of the beat and item credit registers, so a beat or item
       held in a feeder keeps the feed branch running only while the feeder can
       release it.
     - ``test=gating``, whose four-line swath stalls ``pix_ready`` for 3,000
       cycles after the writer has stopped at the window, with an assertion in
       ``rsmp_feed`` that a credit reaches the lane stages only on an edge of
       the feed clock. Without the new term it fails there, and without any
       credit term the swath hangs.
   * - G3
     - A swath's offsets may arrive up to three patch rows ahead of its
       reference lines, so the next swath's first row can be held through
       the gap. ``rows_held_next != 0`` then keeps ``u_interp_root`` open,
       and the interpolator sends lines 0 and 1 to the tiles and holds
       ``prm_valid[i]`` high for line 2. That keeps all four ``u_tile_root``
       gates open until the reference lines arrive, so idle is at least
       4.92 + 15.07 = 19.99 mW, or 21.4% of 93.60 mW, against the limit of
       15%.
     - serious
     - A term must announce a transfer that can take place, not one that waits.
       ``prm_offer[i]`` and ``prm_valid[i]`` count for the tile only together
       with its ``prm_ready``, which a stopped tile holds correctly, and
       ``prm_valid[i]`` counts for the interpolator only while the tile runs or
       is ready. ``rows_held_next != 0`` is replaced by a change of the count,
       and a held line item, a skid beat without credit and the interpolator's
       wait states are not terms.
     - ``test=gating`` (the next swath's patch row arrives 2,000 cycles before
       its reference lines) and ``test=random`` with ``ofs_delay``, with an
       assertion in ``rsmp_top`` that every root enable is low once no port has
       moved for 512 cycles. The held word as a term fails it in
       ``test=gating``. ``make check-idle-power`` on the new netlists is not
       yet run.
   * - G4
     - All root gates and enable registers share one trunk arrival, so every
       term loses the largest lead of any branch, not its own. The offsets
       root's lead is the 1.0 ns SRAM lead plus about 3 mm of clock route
       from the channel between tiles 1 and 2 to the north-west corner. The
       port terms also start at the input delay, so
       ``ofs_valid & ofs_ready`` has 8.70 - 4.70 - 0.26 = 3.74 ns, less that
       lead, to cross back about 2.8 mm from the west edge through an AND,
       the OR of the terms and the register's setup. The plan budgets none
       of this.
     - minor
     - The reference skid and its write pointer stay on the trunk, so the feed
       root's port term is ``port_valid``, a trunk register, with no cycle or
       skid entry added. The offset framing takes ``word_valid`` in the cycle
       after the port, so its term stays ``ofs_valid & ofs_ready``. The enable
       registers and counters are not clocked with their gates but from the
       trunk's register tree at the mean arrival, so every term has a full
       cycle (3.74 ns for the offset term) and only the enable's short path
       to its gate loses the gate's lead.
     - setup at the slow corner in the top's sign-off run on the layout with
       the root gates
   * - G5
     - The enable registers and counters are clocked with the root gates, at
       least the tiles' insertion delay ahead of the top's other ``clk``
       flops. Chains 0 and 1 are ordered by location, so a cluster flop can
       be followed by a lane flop of the south strip, and that shift path
       needs more than the lead of data delay to meet hold. The reason given
       for needing no lockup latch covers clock and edge, not this skew.
     - minor
     - The enable registers and counters are clocked at the mean arrival with
       the other ``clk`` flops (G4), so no shift path into or out of them
       crosses the cluster's lead, and the chains keep their order by
       location.
     - hold in shift mode at the fast corner in the top's sign-off run on the
       layout with the root gates, ``make check-scan-top``, and the RTL
       assertion in ``rsmp_clock_root`` that every root gate passes every
       edge while ``scan_en`` is high (``test=gating``)
   * - G6
     - Each SRAM's buffer sits on the root gate's own net, so the SRAM clock
       and its registers' clock part at the cluster and each runs the 1.5 to
       3.1 mm to the SRAMs separately. With 5% OCV on both runs and about
       1.2 ns of route at the slow corner, the hold check keeps
       0.95 x 2.2 - 1.05 x 1.2 = 0.83 ns of the 1.0 ns lead, against
       0.94 ns with the route in common. Every SRAM input then needs about
       0.1 ns more delay against up to 1.38 ns of hold.
     - minor
     - Each SRAM buffer hangs on a net of its own branch within 400 um that
       gives the 1.0 ns lead, so the SRAM clock and its registers' clock
       share the branch's route up to that net. Where the branch has no net
       early enough, a line of repeaters runs from the root gate to the SRAM,
       and that SRAM keeps the separate routes and their derate.
     - SRAM hold at both corners in the top's sign-off run on the layout with
       the root gates

Interpolator edge stages review
-------------------------------

The changed sections of the specification (the interpolator's stages, their
cycles, the line budget and the gate table) were read against the
requirements, and four cases were worked through the new stages: the first
line after a swath start, seams in consecutive patches, a strip edge on the
last centre of a line, and a reset in the middle of a line. All four gave
the right centres, headers and line items. The new product equals the old
one modulo 2^24 for every slope and weight.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The cycle table put the bus register at cycle 6 and the edge stage
       at cycle 7, although both are loaded at the same edge.
     - minor
     - The table counts the cycle in which each valid is high.
     - the specification's cycle table
   * - E2
     - The budget said that row ``r + 2`` can be written once row ``r`` is
       released. Line ``64 r + 96`` releases row ``r`` and already needs row
       ``r + 2``.
     - minor
     - Row ``r + 2`` can be written once row ``r - 1`` is released at line
       ``64 r + 32``, 64 lines before the seam.
     - ``test=offsets`` and ``test=random`` with late offset rows
   * - E3
     - The claim that no interpolator register sees a select and an add in
       one cycle is too broad: the header floors, the bus register's header
       and ``dmin``/``dmax`` still do.
     - minor
     - The claim covers the edge stages only.
     - the interpolator's paths at placement (``scripts/interp_paths.tcl``)
   * - E4
     - The first line's 95 cycles leave out the cycle in ``IDLE``, so rows
       held to ``line_valid`` is 96 cycles, and the item then passes the
       lane stages.
     - minor
     - The specification gives 96 cycles and the lane stages.
     - ``test=offsets``
   * - E5
     - With the centre pipeline empty, a run of 7 or more offset writes
       blocks the reads and leaves the interpolator without a term, so its
       root gate closes. The grant at the end of the run then comes at an
       edge that the interpolator does not see, and the store reads the
       SRAM once more. No data is lost, but the grant was not announced.
       The same holds for the design before the split.
     - minor
     - ``read_request`` is a term of the interpolator's root gate.
     - ``make check-root-gates``, which now also fails when the
       interpolator's root stops the edge of a read grant

Event counts review
-------------------

Release 1.3 adds the register ``EVENT_COUNT`` and widens the register read
path, as an ECO on the routed top of release 1.2 (specification, Event
counts). The plan of the ECO was read with the specification, the frozen
RTL and testbench, the top's sign-off configuration and the sign-off tool's
description of ECOs and of its frozen check, for faults that would make the
ECO fail or be wrong. Each finding below gives the failing
case and the fix now in the plan.

First reading
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With ``EVENT_COUNT`` at 0x010, ``test=registers`` of the frozen top
       testbench, which reads 0x010, 0x3FC and 0x800 expecting SLVERR with
       data 0 and writes 0x014 expecting SLVERR, gets OKAY at 0x010 and fails
       on the changed RTL. Those addresses must stay unmapped in both
       releases.
     - serious
     - ``EVENT_COUNT`` is at 0x018, and 0x010 and 0x014 stay unmapped.
     - every run of the frozen top testbench on the changed RTL
   * - C2
     - The counts are clocked below a root gate, for example the
       interpolator's. After a swath every root gate closes, and firmware
       then writes 1s to ``STATUS``, whose bits clear on the trunk while the
       counts get no edge and keep their values. A frame-error pulse from
       the trunk flops of the reference or offset intake while that root is
       closed sets its bit and is lost to its count.
     - serious
     - The counts are clocked by the status gate, a leaf gate on the trunk
       whose enable already holds every set term and the ``STATUS`` write.
       No root-gate term changes.
     - cases of the changed top testbench that clear ``STATUS`` and read the
       counts after every root gate has closed, and that raise each frame
       error while the interpolator's root is closed, and ``make
       check-root-gates`` on the changed RTL
   * - C3
     - The wider read path adds 12 ``cfg_clk`` flops in the bus interface
       and 12 ``clk`` flops in the crossing, besides the 24 count flops.
       Stitched into one chain, they make it change clock without a lockup
       latch, and its shift path sees the skew between the two trees.
     - serious
     - ``clk`` flops join chain 0 or 1 and ``cfg_clk`` flops chain 2, and no
       new flop is stitched between the two stages of a synchronizer.
     - the scan shift check on the ECO's final netlist, which traces the
       clock of every chain member and the flop after each synchronizer's
       first stage, with the chain lengths taken from that netlist
   * - C4
     - The status gate goes from 3 to 27 sinks and the two read-data gates
       from 14 and 13 to 26 and 25, against the cells' fanout limit of 8,
       which binds clock nets. The ECO must add clock buffers below them, so
       a keep of the clock tree whose exceptions name only removed cells and
       added flops fails. A start cell that repair resizes cannot be
       legalised while it is locked, and may move once it is not.
     - serious
     - The new leaf buffers below those gates are listed as exceptions of
       the frozen check, each with its reason, and so is every start cell
       that repair resizes.
     - the frozen check of the ECO's sign-off with its exception list, and
       clock slew read at every pin of each clock net that the ECO touches
   * - C5
     - The four-state and root-gate simulations and the idle-power testbench
       take their RTL and cases from the frozen design, and the layout
       checks read the final files of the frozen build, so they pass
       whatever the ECO did.
     - serious
     - The simulations run on the changed RTL and cases, and the layout
       checks read the ECO's final netlist, parasitics and database.
     - each of the project's own checks run on the ECO's outputs in the
       release run, and seen to fail once on a bad ECO input

Second reading
~~~~~~~~~~~~~~

A second reading took the patch of the changed RTL, the specification and
the frozen RTL and testbenches, and ran its own cases on a copy of the
register interface.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C6
     - The frozen testbench has no case for ``EVENT_COUNT``. A copy of the
       changed RTL with the three fields in reverse order and the counts
       saturating at 15 passed all twelve runs of the frozen testbench.
     - serious
     - The changed testbench reads and clears every count, drives the two
       frame-error counts past 255, and checks the spread count against the
       model.
     - the changed top testbench, which fails on six faults put into the
       counts of a copy (a clear that wins over a set, counts that wrap, a
       clear without ``cfg_wstrb[0]``, a write to ``EVENT_COUNT`` that
       clears, counts without ``rst_n``, counts below the interpolator's root
       gate)
   * - C7
     - The scan shift simulation raises ``clk`` and ``cfg_clk`` together, so
       a chain that changes clock, or a flop stitched between a
       synchronizer's two stages, shifted without a mismatch.
     - moderate
     - The scan check traces each chain member's clock to its port and
       fails on a chain of two clocks, a chain on another clock than the
       plan's, and a synchronizer first stage followed by another flop than
       the one that its Q drives.
     - ``make check-scan-top``, which fails on netlist copies with a
       ``cfg_clk`` flop on chain 1 and with a flop between the bus reset
       synchronizer's stages
   * - C8
     - The ECO's sign-off configuration had no frozen table, so the keep of
       the clock tree and of the placement had nothing to judge.
     - moderate
     - The configuration keeps ports, pins, pin order, outline, placement and
       clock tree of release 1.2, with an exception for each new cell kind.
     - the frozen check of the ECO's sign-off
   * - C9
     - Events that arrive between a read of ``EVENT_COUNT`` and the write that
       clears its ``STATUS`` bit are counted nowhere. With one event a cycle
       and the clear written straight after the read, two reads reported 51
       of 67 events.
     - minor
     - The interface states the window. Firmware reads and clears the counts
       between swaths, when no event can arrive.
     - none; the count rule is as specified
   * - C10
     - The reason of the ``unread_input`` exception for ``cfg_wdata[31:12]``
       said that no field reaches bit 12, which ``EVENT_COUNT`` does.
     - minor
     - The reason names writable fields.
     - none

Spare cells review
------------------

Release 1.4 folds the event counts into the RTL and adds islands of spare
cells at both levels, so that a later fix can be made in the metal layers
alone. The plan of that base was read with the requirements, the design as
released in 1.3, the flow's stage scripts and own checks, and the sign-off
tool's description of ECOs, of its frozen check, of mutants and of the lock.
The ids below avoid the second review's S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Islands only in the west column, the band and the SRAM channels leave
       the south strip and the channels between tiles out of reach. Each
       lane's pin register, skid FIFO and ``pix_ready`` logic lie 11 to 64 um
       from the south edge, over 900 um from the band for lane 3, and the
       trunk and reset cells in the channels between tiles lie 400 to 500 um
       from it, so a 250 um reach fails.
     - serious
     - The top also has two islands for each lane in the south strip and two
       in each channel between tiles. Its count follows from the reach, not
       from a share of its cells.
     - ``make check-spare-reach-tile check-spare-reach-top`` on both final
       databases of the release run T19 (the tile's passes at 134.9 um; the
       top's fails on 13 buffers in the row north of the SRAMs, up to
       392.6 um from an island), and ``make check-spare-reach-bad``, in
       which the check fails on copies of the tile without islands and
       without its western islands
   * - B2
     - A base whose second build differs from some stage on, as release
       1.2's top once did at its tree stage, cannot start a metal-only ECO,
       because databases and GDS are not committed and the ECO starts from
       make's rebuild of the release commit.
     - serious
     - The spare step creates every object in island and kind order and breaks
       every tie by name. A base is released only when two builds give the
       same final databases and GDS at both levels.
     - the two builds of the release run, compared stage by stage, with the
       SHA-256 of the final files in the release record
   * - B3
     - Release 1.3's ECO needed 12 antenna diodes, 99 tap buffers and a hold
       delay cell. An island of one buffer with no diode and no delay cell
       cannot carry such a fix in metal alone, and any new cell breaks the
       frozen base layers.
     - serious
     - Each island holds two diodes, two delay cells, two buffers of drive 4
       and a tie-high cell besides its logic.
     - the island list of the integration manual; the metal-only ECO that
       follows this release
   * - B4
     - Leaf clusters hold 8 sinks and clock nets are held to the kit's fanout
       of 8, so with the spare gate's and flops' clocks tied low a fix that
       adds a register finds no tree net with a free load within reach.
     - serious
     - Each island's clock gate hangs on a net of its neighbours' clock
       branch (``cfg_clk`` in the register interface) with its enables tied
       low, and clocks the island's two flops, which are held in reset. A
       metal change enables the gate and rewires the flops.
     - clock slew and fanout at sign-off of the release run, the gated-flop
       count of ``make check-idle-power``, which counts the spare flops as
       gated; the metal-only ECO that follows
   * - B5
     - ``make signoff`` ends with the hand-off timing check, which fails on any
       warning, and OpenSTA reports a register whose clock is stopped as
       unclocked. The flow gate in CI passes only unconstrained endpoints on
       open pins, and would fail once spares are in the placed database.
     - serious
     - Both checks pass the pins of the named spare cells alone.
     - the flow gate of CI (``make ci-tile``) on the placed tile with its
       islands, the hand-off timing check in the release run's ``make
       signoff``, and ``make check-gate-tied-clock
       check-handoff-tied-clock``, in which each fails on a copy of the tile
       with a functional flop's clock moved to a tie-low cell

Second spare cells review
-------------------------

Release 1.4 repeated file for file and the tile signed off, but the top
failed on the parasitics of one spare tie net and on the reach of 13 buffers
north of the SRAMs. The plan of release 1.5 was read with the requirements,
release 1.4's run record, the top's floorplan, tree and spare cell scripts
and the project's floorplan and reach checks. The ids below avoid those of
the earlier reviews.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Rows start at 11.34 um on a 3.78 um pitch, so the top row spans
       1780.38 to 1784.16 um and the SRAMs end at 1780.21 um. A blockage from
       the SRAMs' edge reaches 0.17 um into the row below, which the
       legalizer then blocks whole, and that row holds the fixed readers of
       the SRAMs' last output bits.
     - serious
     - The blockage and the floorplan check's zone start at the first row
       origin at or above the SRAMs' top edge, read from the rows, and run
       to the core's top edge.
     - the floorplan check, which fails on T19's final top (81 cells in the
       row, the reach check's 13 among them) and runs in the release run's
       ``make signoff``
   * - N2
     - T19's capture clock buffers stood in the row north of the SRAMs over
       the channels between SRAM pairs. With that row blocked, a buffer left
       over such a channel has no site within the legalizer's window
       (DPL-0036).
     - serious
     - The tree stage moves every cell left in a blocked area to the nearest
       free point before each legalization.
     - scratch run P14, the top's tree stage from T19's scan database with
       the new blockage; the capture trees' latency, skew and slew against
       T19's (``scripts/capture_trees.tcl``) in the release run
   * - N3
     - The top's own tree passes read arrivals at every flop. With spare
       flops counted and their gates tied, the balance fails on a flop
       without arrival. With the gates open until the spare cells are held,
       the reconnection is refused (ODB-0369).
     - medium
     - At the top the gates stay open through every pass that reads
       arrivals, are then tied again, and only then are the spare cells held.
     - the top's tree stage in the release run, and each spare flop's
       arrival with its gate enabled by case analysis (``make spares``)
   * - N4
     - If the extraction fault were left as a tool item, the layout would be
       unchanged and the flat timing check would still fail on the tie
       output with no listed miss.
     - medium
     - The fill stage of both levels counts the nets that the extraction
       splits and mirrors each one's driver and routes it again, so the
       layout extracts whole and no pending row is needed. Had a net stayed
       split, the flat timing miss would have had its own row.
     - the parasitics and flat timing checks in the release run, ``make
       check-split-nets-tile check-split-nets-top``, and the extractor's
       small case in ``runs/split_net_case``
   * - N5
     - Under ``signoff run --release`` every pending row fails, so a verdict
       of OPEN for the top cannot come from such a run.
     - medium
     - The verdicts come from the sign-off runs of ``make signoff``. Under
       ``--release`` the tile passes and the top fails on its pending rows
       alone.
     - the release run's records

Access error review
-------------------

Release 1.6 adds ``STATUS[3]`` ``ACCESS_ERROR`` to release 1.5 as a
metal-only ECO on the released top. It was prepared and not released, and
release 1.7 does not contain it (release notes, Release 1.6). The plan was read with the requirements,
the frozen register file, request crossing and AXI slave, the interface
description, the integration manual's spare cells and the spare flop arrival
tables, and the sign-off tool's rules for the frozen and equivalence checks.
A second reading took the change's draft RTL patch and simulated it with the
kit's cell models. The ids below avoid those of the earlier reviews.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The top is synthesized flat, so ``is_status``, ``register_write``,
       ``request_done``, ``done_error`` and ``done_rdata`` exist only under
       generated names. Built from register and port nets alone, the set,
       clear, enable and read terms take about 20 two-input functions, against
       8 functions and 2 inverters in one island.
     - serious
     - Each net that the change taps is found by its function over named
       registers and ports (``flow/eco/taps.py`` with the queries in
       ``eco/access_error.taps``), proved by z3, and a query that finds no
       net or nets behind more than one gate stops the stage. The gate budget
       table of the run record gives each term's nets and cells before the
       edit.
     - the taps report and the budget table in the run record, and
       equivalence of the ECO's netlist against the changed RTL
   * - M2
     - With bit 3 set, a read of ``STATUS`` held and ``cfg_rst_n`` alone
       asserted, ``link_clear`` opens the response gate a ``cfg_clk`` period
       before the held address clears. At the two ``clk`` edges between, the
       changed RTL loads 0 into ``response_rdata[3]`` while a term ORed in at
       that register's D pin loads 1.
     - serious
     - The read term carries the mask itself: it is the NOR of the inverted
       ``STATUS`` decode and the tapped net of ``link_clear`` or
       ``request_write``, so it is 0 while ``link_clear`` is high.
     - equivalence of the ECO's netlist against the changed RTL (see M6)
   * - M3
     - The used flop keeps its name ``spare_NN_flop1``, since a rename counts
       as a cell removed and one added. The scan check stops with "spare flop
       is on a chain", and a change of the flow gate and hand-off check by
       name would break them on the frozen build of the same ``make
       signoff``.
     - serious
     - Each own check that knows spare cells takes the list of used spare
       cells of the database that it reads, written by the ECO stage beside
       its island list.
     - each such check passing on both builds of the release run and failing
       once on the ECO's database with an empty list
   * - M4
     - The ECO reroutes the tie nets of the islands that it uses. Should one
       split again, the frozen fill stage mirrors its driver, which moves a
       cell, and the frozen check fails with ``cells_moved`` at 1.
     - minor
     - The ECO's own fill stage does not mirror. Split nets are counted right
       after the route, a split net is written again with its paths in the
       reverse order, and a net still split stops the stage.
     - the split net count of the route stage's splice and of the ECO's fill
       stage, and ``cells_moved`` 0 in the ECO's sign-off
   * - M5
     - A read of an unmapped address whose handshake lands at a ``cfg_clk``
       edge H, with ``cfg_rst_n`` alone falling after the next ``clk`` edge,
       still reaches the register file. ``ACCESS_ERROR`` is set, but the AXI
       slave is already in reset and sends no response. The interface gave
       the rule for writes only.
     - moderate
     - Release 1.6's interface description gives the ``cfg_rst_n`` rule for
       requests of either kind (release notes, Release 1.6). The model has no resets, so the bench carries the rule.
     - the changed bench's sweep of ``cfg_rst_n`` alone across an unmapped
       read, each followed by a read of ``STATUS`` in the first cycle after
       the reset (the bit is set exactly when the ``clk`` side took the
       request, 12 of 17 phases)
   * - M6
     - The bench case for M2 cannot fail at the ports: the AXI slave is in
       reset from the fall of ``cfg_rst_n`` until after the held response is
       loaded again with 0, so a late OR changed the held response at 52
       ``clk`` edges over 32 cases and the ports at none.
     - moderate
     - Equivalence of the ECO's netlist with the changed RTL is the cover of
       M2. The bench case stays for the RTL's behaviour.
     - the equivalence check of the ECO's sign-off, whose register items
       include ``response_rdata[3]``
   * - M7
     - The spare gate's SCE is tied low in the base. With only the flop's SCE
       moved to ``scan_en``, the gate passes a shift edge only when its
       enable is 1, and the chain bit after the flop was wrong in 234 of
       1,997 shift cycles of a simulation.
     - serious
     - The gate's SCE and the flop's SCE are both connected to a net of the
       ``scan_en`` tree.
     - the scan shift check on the ECO's final netlist with its list of used
       spare cells
   * - M8
     - The three ``STATUS`` flops sit on three buffered copies of the core
       reset, and one of them already has 8 loads, the fanout limit.
     - minor
     - The stage takes the reset net of the nearest ``STATUS`` flop with fewer
       than 8 loads, and a tap of ``scan_en`` with room for both loads, and
       fails when there is none.
     - the electrical check of the ECO's sign-off
   * - M9
     - A transfer that the AXI slave ends with SLVERR during ``rst_n`` can
       have reached the register file, so a bench case "a refused transfer
       in the core reset sets nothing" passes on any design: ``rst_n`` clears
       the bit at every such refusal.
     - minor
     - Release 1.6's specification says that such a transfer may have reached
       the register file and that ``rst_n`` clears what it set. The bench claims
       only the read of 0 after ``rst_n``.
     - the bench's reads of ``STATUS`` after ``rst_n`` with bit 3 set before

Pixel lane permission
---------------------

In release 1.7 each pixel lane's permission to its tile counts the
permissions still in flight (specification, Pixel ready loop). The row below
gives the case that the permission rule of the earlier releases fails.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - ``pix_ready`` low in one cycle of every 32, every offset 0. The lane's
       permission falls as soon as two of its 12 entries are held, and the
       pixels issued after it rises take the 9 cycles of the loop to arrive
       while the pin register runs empty. Each low cycle costs a lane about
       ten cycles, and every line takes 672 cycles against 512.
     - serious
     - The permission counts the permissions in flight with the entries
       held and the pixel arriving, and stays high while all of them and the
       new one fit in the 12 entries.
     - ``test=backpressure`` of the top testbench (line ends of every lane
       held to 512 cycles with ``pix_ready`` low one cycle in 32 at zero
       offsets and one cycle in 64 at slopes of 1/32), and ``make
       check-lane-proof``, a k-induction proof that a lane with the tile's
       8-cycle issue loop never holds more than 12 pixels, loses, repeats
       or reorders none, and presents one whenever it holds one, under every
       pattern of ``pix_ready``
