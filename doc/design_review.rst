Design review
=============

The compass-rsmp architecture was reviewed against the compass-rsmp
statement of work before design work began, and again later by a second
reading of the architecture. Each finding below was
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
