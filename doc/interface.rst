compass-rsmp interface
======================

This is what is seen at the ports and registers of ``rsmp_top`` and of its
tile, ``rsmp_tile``, in release 1.8. Every stream is valid/ready: a word is
transferred in a cycle in which its valid and ready are both high, and a
valid word is held with its data until it is taken. All ports are timed on
the rising edge of their clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``cfg_clk``
     - in
     - 1
     -
     - register interface clock, ``clk`` divided by two, rising edges aligned
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - register interface reset, active low, asynchronous assertion
   * - ``ref_data``
     - in
     - 32
     - ``clk``
     - column ``c`` of the four strips, byte ``i`` for strip ``i``
   * - ``ref_sof``
     - in
     - 1
     - ``clk``
     - high on the first beat of a swath
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - ``clk``
     - reference stream handshake
   * - ``ofs_data``
     - in
     - 64
     - ``clk``
     - two patch offsets (below)
   * - ``ofs_sof``
     - in
     - 1
     - ``clk``
     - high on the first word of a swath
   * - ``ofs_valid``, ``ofs_ready``
     - in, out
     - 1, 1
     - ``clk``
     - offset stream handshake
   * - ``cfg_awaddr``, ``cfg_awvalid``, ``cfg_awready``
     - in, in, out
     - 12, 1, 1
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``cfg_wdata``, ``cfg_wstrb``, ``cfg_wvalid``, ``cfg_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``cfg_bresp``, ``cfg_bvalid``, ``cfg_bready``
     - out, out, in
     - 2, 1, 1
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``cfg_araddr``, ``cfg_arvalid``, ``cfg_arready``
     - in, in, out
     - 12, 1, 1
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``cfg_rdata``, ``cfg_rresp``, ``cfg_rvalid``, ``cfg_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``pix_data``
     - out
     - 40
     - ``clk``
     - lane ``i`` in bits ``10 i + 9`` to ``10 i``, unsigned 8.2
   * - ``pix_valid``
     - out
     - 4
     - ``clk``
     - one valid for each lane
   * - ``pix_ready``
     - in
     - 1
     - ``clk``
     - ready, shared by the four lanes
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - test controls, static in a mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 11, 11
     -
     - scan chains: 0 and 1 top ``clk``, 2 top ``cfg_clk``, ``3 + 2 i`` and
       ``4 + 2 i`` tile ``i``

While ``scan_en`` is high every register loads its scan input, so every
output, ``pix_valid`` and the AXI4-Lite responses included, carries shifted
data. Both resets (``rst_n`` and ``cfg_rst_n``) must be asserted after a
shift before the macro is used again.

Reference stream
~~~~~~~~~~~~~~~~

A swath is ``H + 32`` lines of 512 beats, with ``H = SWATH_LINES.LINES + 1``
sampled on the beat that carries ``ref_sof``. ``ref_sof`` must be high on the
first beat of each swath and low on every other beat. A beat with ``ref_sof``
high inside a swath is taken as the beat that its count says and sets
``STATUS.REF_FRAME_ERROR``. A beat without ``ref_sof`` outside a swath, after
the last line of a swath or before the first swath after ``rst_n``, is
accepted and dropped, and sets the same bit.

Offset stream
~~~~~~~~~~~~~

A swath is ``15 R`` words, ``R = ceil(H / 64)``, row by row and in each row
word 0 to 14, with ``H`` sampled on the word that carries ``ofs_sof``. Word
``v`` holds patches ``2 v`` and ``2 v + 1``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - ``dx`` of patch ``2 v``, signed 4.8
   * - 27:16
     - ``dy`` of patch ``2 v``
   * - 43:32
     - ``dx`` of patch ``2 v + 1``
   * - 59:48
     - ``dy`` of patch ``2 v + 1``
   * - 15:12, 31:28, 47:44, 63:60
     - ignored

Framing errors are handled as on the reference stream and set
``STATUS.OFS_FRAME_ERROR``. The offsets of a swath may arrive ahead of its
reference lines by up to three patch rows. Offsets that arrive late hold the
swath's output back until they arrive, and nothing is lost.

Pixel stream
~~~~~~~~~~~~

Lane ``i`` carries output lines in order, each as pixels 0 to 479 of strip
``i``. ``pix_valid[i]`` and ``pix_data`` of lane ``i`` are held until taken.
``pix_ready`` may change in any cycle. Latency from the accumulator's issue to
the pins is 8 cycles for a lane that is not held back.

Registers
---------

The register interface is an AXI4-Lite slave with a 12-bit byte address and
32-bit data. It serves one transfer at a time: when a write and a read are
offered in the same cycle the write is taken first. A register is written
per byte lane as ``cfg_wstrb`` gives. Responses are OKAY except as stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``SWATH_LINES``
     - RW
     - 0x3FF
     - [11:0] ``LINES``: output lines per swath, minus one
   * - 0x004
     - ``STATUS``
     - RW1C
     - 0x0
     - [0] ``SPREAD_CLAMPED``, [1] ``REF_FRAME_ERROR``, [2] ``OFS_FRAME_ERROR``
   * - 0x008
     - ``COEF_TILE``
     - RW
     - 0x0
     - [1:0] tile whose table a coefficient read returns
   * - 0x00C
     - ``PARAMETERS``
     - RO
     - ``HTAPS``
     - [3:0] horizontal taps
   * - 0x018
     - ``EVENT_COUNT``
     - RO
     - 0x0
     - [7:0] count of ``SPREAD_CLAMPED``, [15:8] count of
       ``REF_FRAME_ERROR``, [23:16] count of ``OFS_FRAME_ERROR``
   * - 0x400 + 4 a
     - ``COEF[a]``
     - RW
     - table below
     - [9:0] coefficient entry ``a`` (0 to 255), signed

Address bits [1:0] are ignored, and so are data bits above a register's
fields. A read returns 0 in every bit above the fields of its register. The
widest field ends at bit 23 (``EVENT_COUNT``), so ``cfg_rdata[31:24]`` is
always 0. No writable field reaches bit 12, so ``cfg_wdata[31:12]`` and
``cfg_wstrb[3:2]`` have no effect. A write to ``PARAMETERS`` or
``EVENT_COUNT`` is answered with OKAY and changes nothing, whatever its data and strobes, and so
is a write with ``cfg_wstrb`` all zero to ``SWATH_LINES``, ``STATUS`` or
``COEF_TILE``. A write is offered when ``cfg_awvalid``
and ``cfg_wvalid`` are both high, and the address and data are taken
together. A read of ``COEF[a]`` takes 9 ``cfg_clk`` cycles and every other
access 7, counted from the cycle in which the transfer is first offered to
an idle interface to the first cycle of its response, both included. The
address is taken in the second of those cycles. The response of a write is
sent after the ``clk`` side has applied it, so a write answered with OKAY
has taken effect.

Between responses, ``cfg_rdata``, ``cfg_rresp`` and ``cfg_bresp`` hold the
values of the last transfer that ended (``cfg_rdata`` is 0 after a write), and
they are 0 (OKAY) from ``cfg_rst_n`` until the first transfer ends.

Status bits are sticky and cleared by writing 1 (``cfg_wstrb[0]`` set). A write to ``COEF[a]`` is sent
to all four tiles. It needs ``cfg_wstrb[1:0] = 11``, and is otherwise ignored
and answered with SLVERR. A read of ``COEF[a]`` returns the entry of tile
``COEF_TILE`` in bits [9:0], with bits [31:10] zero. Any other address is
answered with SLVERR, and a read answered with SLVERR returns 0.

Entry ``a = 6 h + t`` (``a`` < 96) is tap ``t`` of phase ``h`` of the vertical
table, which the horizontal filter shares at ``HTAPS = 6``. For other values of
``HTAPS``, entry ``128 + HTAPS h + t`` is tap ``t`` of phase ``h`` of the
horizontal table. Entries that the design does not hold read 0 and ignore
writes. At reset each table holds linear interpolation: tap ``T/2 - 1`` of phase
``h`` is ``256 - 16 h``, tap ``T/2`` is ``16 h``, and every other tap is 0.

Event counts
~~~~~~~~~~~~

Each field of ``EVENT_COUNT`` counts the ``clk`` cycles in
which the set condition of its ``STATUS`` bit is raised, whether the bit is
already set or not. The count of ``SPREAD_CLAMPED`` therefore rises by one for
each output line whose spread is clamped (specification, Vertical window),
and the counts of ``REF_FRAME_ERROR`` and ``OFS_FRAME_ERROR`` by one for each
reference beat or offset word with a framing error (sections Reference stream
and Offset stream). A count stops at 255 and holds that value until it is
cleared. Reads do not change the counts.

A write of 1 to a bit of ``STATUS`` with ``cfg_wstrb[0]`` set clears the bit
and its count in the same ``clk`` cycle. A bit written with 0 keeps its
count, and a write to ``STATUS`` with ``cfg_wstrb[0]`` clear clears no bit and
no count. A set condition raised in the cycle in which the clear is applied
wins for the count as it does for the bit (section Register access and
traffic), so the count is 1 after that cycle. Each count follows its own bit
alone, and from ``rst_n`` on a count is nonzero exactly when its bit is set.

A read returns the three counts of one ``clk`` cycle between its address
handshake and its response, and takes as many cycles as a read of
``STATUS``. A read of either register that overlaps the traffic that raises
an event may or may not include it. Once both streams are idle and the
swath's output has ended, every event is included. ``STATUS`` and
``EVENT_COUNT`` are read by separate transfers, so an event that falls
between the two reads shows only in the second. Events that fall between a
read of ``EVENT_COUNT`` and the write that clears their bit are cleared with
it and counted nowhere, so firmware reads and clears the counts between
swaths, when no event can arrive.

``rst_n`` clears the counts to 0. ``cfg_rst_n`` alone leaves them, as it
leaves ``STATUS``. A read of ``EVENT_COUNT`` meets either reset as a read of
any other register does (section Resets).

Register access and traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register writes may come at any time. ``SWATH_LINES`` is sampled at each
``ref_sof`` and ``ofs_sof``, so a write during a swath acts on the next one.
The intake frames a swath's reference lines with the value sampled at its
``ref_sof``, and the feeders end the swath's output at the last line that the
offset intake framed with the value sampled at its ``ofs_sof``. Both must
therefore see the same value, so ``SWATH_LINES`` must not be written between
the ``ofs_sof`` and the ``ref_sof`` of one swath. The offsets of a swath whose
``H`` differs from that of the swath before it must not start before the
earlier swath's ``ref_sof`` has been taken and ``SWATH_LINES`` written.
Between swaths of equal ``H`` the offsets may run ahead as section Offset
stream states. A coefficient write reaches every tile's table in the same
cycle, and a pixel or column filtered in that cycle uses the old value. The
filters read the table every cycle, so a write during a swath gives pixels
that mix the old and new table around that cycle. Only a table that is
constant through a swath gives pixels that the reference model predicts.
Reads never disturb traffic.

A status bit that is set in the cycle in which the same bit is cleared stays
set.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Effect on the other domain
   * - ``rst_n``
     - 8 ``cfg_clk`` cycles
     - every register of the ``clk`` domain: control and status registers
       (with the event counts), intake, feeders, offset store
       state, interpolator, tiles
     - the bus interface accepts no new transfer while ``rst_n`` is asserted
       (from the fourth ``cfg_clk`` edge that sees it low, below) and ends
       one in progress with SLVERR, except one whose response is presented
       at one of the first three edges that see it low, which has taken
       effect and ends as it would without the reset
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the AXI4-Lite state machine and its response registers
     - a write whose address and data are taken at a ``cfg_clk`` edge is
       applied if ``cfg_rst_n`` is still high at the next rising edge of
       ``clk``, and dropped otherwise, because the request toggle and
       ``cfg_rst_n`` reach the ``clk`` side through synchronizers of the same
       depth; a request is never taken twice

Both resets clear the register request crossing, and while either is
asserted no register request is taken. Edges after a reset edge are counted
from the first ``cfg_clk`` edge that sees the new level. A transfer can still
be taken at the first three ``cfg_clk`` edges that see ``rst_n`` low, and it
ends with SLVERR and reaches no register. From the fourth, the AXI ready
outputs are low until the crossing is cleared. After a release, a write
offered from the first edge that sees it is taken at the fifth edge after
that one when ``rst_n`` is released, and at the sixth when ``cfg_rst_n`` is
released, alone or with ``rst_n``. ``ref_ready`` and ``ofs_ready`` are low
while ``rst_n`` or its synchronizer is asserted, and the AXI ready outputs
are low while ``cfg_rst_n`` or its synchronizer is asserted. After ``rst_n``
the design needs new swaths on both streams, starting with their ``sof``.
After ``cfg_rst_n`` alone, traffic continues undisturbed, and the control
registers keep their values.

With ``test_mode`` high both reset synchronizers are bypassed, so each reset
acts on its own domain directly, and ``ref_ready`` and ``ofs_ready`` rise two
``clk`` cycles sooner after a release than in func mode.

A write of a register by the ``clk`` side is never partial: either the whole
write happens once, or nothing changes.

Tile ports
----------

The tile's data ports are on its north edge, with the output lane on the
south edge. All are timed on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``col_data``
     - in
     - 64
     - one column of the window, byte ``m`` input line ``B(y) + m``
   * - ``col_valid``
     - in
     - 1
     - a column is on ``col_data``; at most one for each credit held
   * - ``col_credit``
     - out
     - 1
     - one column entry freed
   * - ``prm_data``
     - in
     - 36
     - parameter words (below)
   * - ``prm_valid``, ``prm_ready``
     - in, out
     - 1, 1
     - parameter bus handshake
   * - ``coef_write``
     - in
     - 1
     - write ``coef_wdata`` into entry ``coef_address``
   * - ``coef_address``
     - in
     - 8
     - table entry for write and read-back
   * - ``coef_wdata``
     - in
     - 10
     - coefficient
   * - ``coef_rdata``
     - out
     - 10
     - entry ``coef_address``, two cycles after it is applied
   * - ``pix_data``, ``pix_valid``
     - out
     - 10, 1
     - output pixel, valid for one cycle, never held
   * - ``pix_ready``
     - in
     - 1
     - permission to issue, sampled by a register
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - clock, reset and test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - the tile's two scan chains

Column bus. The tile holds 32 column entries, and the feeder starts with 32
credits. A column that is sent uses a credit, and the tile returns it when the
column leaves the FIFO or is dropped, at most one a cycle, through
``col_credit``. The tile counts the columns of each line from 0 to 511.

Parameter bus. For each output line the tile takes 11 words, ten centres
followed by a header:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0 to 9, centre ``p0 + n``
     - 17:0
     - ``Qdx``, signed 4.14
   * -
     - 35:18
     - ``Qdy``, signed 4.14
   * - 10, header
     - 9:0
     - ``u0``: local column of centre ``p0``, signed (48, -48, -16, -112)
   * -
     - 13:10
     - ``Dmin``, signed
   * -
     - 22:14
     - first input column that the horizontal filter reads
   * -
     - 31:23
     - last input column that the horizontal filter reads
   * -
     - 35:32
     - 0

Local column ``u`` lies at ``x = 480 i + u - 16``. Before centre ``p0`` the offset
is flat only for tile 0, and after centre ``p0 + 9`` only for tile 3, as the
offset definition gives. The tile holds the parameters of two lines.

After ``rst_n`` is released, ``prm_ready``, ``col_credit`` and ``pix_valid``
stay low for two cycles while the tile's reset synchronizer releases, and
parameters may be offered from the first cycle. With ``test_mode`` high the
synchronizer is bypassed, and ``prm_ready`` rises at the first ``clk`` edge
after the release. The coefficient bus has no
handshake, so it must not be used until 4 cycles after ``rst_n`` is released. A
coefficient write reaches the table at the end of the cycle after it is
applied at the port.

Clock. The top stops the tile's ``clk`` between transfers, and the tile
holds its state while it is stopped. ``clk`` must run in every cycle in
which ``col_valid`` or ``coef_write`` is high, ``prm_valid`` and
``prm_ready`` are both high, or a coefficient address is applied for
read-back, while any credit is outstanding, while ``pix_ready`` is low,
while ``rst_n`` is asserted, and for 12 cycles after the last of these. It
may stop at any other time, also while ``prm_valid`` waits on a low
``prm_ready``, because the tile raises ``prm_ready`` only on an edge of
``clk``.

Output lane. The tile issues a pixel only in a cycle after it has sampled
``pix_ready`` high, and every issued pixel appears on ``pix_data`` with
``pix_valid`` exactly 7 cycles after its issue. The top must take every pixel.

The last pixel of a line (pixel 479) is issued no earlier than the second
cycle after the one in which the line's column 511 is on ``col_data`` with
``col_valid`` high, so it appears on ``pix_data`` at least 9 cycles after that
column. With ``pix_ready`` held high it is issued in that cycle or, if that is
later, at most 2 cycles after pixel 478.
