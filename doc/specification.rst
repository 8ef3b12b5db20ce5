compass-rsmp specification
==========================

compass-rsmp is the reference resampler of the inspection front end. It shifts
the rendered reference image of one 1,920-pixel sensor line by the measured
sub-pixel misalignment, so that the comparator sees reference and sensor on the
same grid. It is one hard macro on IHP SG13G2, clocked at 115 MHz, built from
four identical hardened tiles (``rsmp_tile``), nine SRAM macros and the
top-level logic (``rsmp_top``).

The ports, registers and bus protocols are given in the compass-rsmp
interface description. The sections below define the function exactly,
derive the sizes and budgets, and describe the floorplan and the clocking.
They describe the design of release 1.8.

Data flow
---------

The 1,920 output pixels of a line are split into four strips of 480 pixels.
Strip ``i`` holds the output pixels ``x = 480 i`` to ``480 i + 479``. Each strip
is fed with 512 input columns, 16 guard columns on each side, so that local
input column ``c`` (0 to 511) of strip ``i`` lies at global position
``x = 480 i + c - 16``. A beat of the reference stream carries column ``c`` of
all four strips, byte ``i`` for strip ``i``, and a line is 512 beats.

A swath has ``H`` output lines and ``H + 32`` input lines. Output line ``y``
(0 to ``H - 1``) is centred on input line ``y + 16``, so that 16 guard lines
above and below keep every tap inside the swath. ``H`` is set by the
``SWATH_LINES`` register and sampled at the first beat of each swath.

Every beat is written into four feeders at once. Feeder ``i`` keeps the last
eight input lines of strip ``i`` in two byte-masked two-port 512x32 SRAMs and
sends tile ``i`` one column of eight lines per cycle. Tile ``i`` filters each
column vertically at the phase of that column's own ``dy``, keeps the results
in its column FIFO, resamples them horizontally at the position
``x + 16 + dx`` and sends one 10-bit pixel per cycle to its lane of the pixel
stream.

Offsets are measured per 64 x 64-pixel patch. A patch row has 30 patches and
arrives as 15 words of the offset stream. The offset store keeps three patch
rows in one 64x64 SRAM, and the interpolator turns them into the offsets of
every output line, which it sends to the tiles over their parameter buses.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Width
   * - reference pixel
     - unsigned integer
     - 8
   * - ``dx``, ``dy`` of a patch
     - signed, 4 integer and 8 fraction bits
     - 12
   * - centre offset ``Q`` of a line
     - signed, 4 integer and 14 fraction bits
     - 18
   * - offset within a line ``D``
     - signed, 4 integer and 20 fraction bits
     - 24
   * - slope per pixel
     - signed, 20 fraction bits
     - 20
   * - horizontal position
     - unsigned, 9 integer and 20 fraction bits
     - 29
   * - phase
     - top 4 fraction bits of a position or offset
     - 4
   * - coefficient
     - signed, unity 256
     - 10
   * - vertical result
     - signed, 8 integer and 2 fraction bits
     - 11
   * - output pixel
     - unsigned, 8 integer and 2 fraction bits
     - 10

All arithmetic below is on integers. ``floor`` and ``>>`` round towards minus
infinity, so ``(s + 2^(n-1)) >> n`` rounds half up.

Offsets
-------

Patch ``(p, r)`` covers output pixels ``64 p`` to ``64 p + 63`` of output lines
``64 r`` to ``64 r + 63``. A swath has ``R = ceil(H / 64)`` patch rows. Its
centre lies at ``xc(p) = 64 p + 32`` and ``yc(r) = 64 r + 32``. ``P[r][p]`` is the
12-bit ``dx`` or ``dy`` of the patch.

Vertical interpolation gives the centre offset of output line ``y``:

- ``y < 32``: ``Q[p] = 64 P[0][p]``.
- ``32 <= y`` and ``r = (y - 32) >> 6 < R - 1``: with ``t = (y - 32) mod 64``,
  ``Q[p] = (64 - t) P[r][p] + t P[r + 1][p]``.
- otherwise ``Q[p] = 64 P[R - 1][p]``.

Horizontal interpolation then gives the offset at every global position ``x``,
with 20 fraction bits:

- ``x < 32``: ``D(x) = 64 Q[0]``.
- ``32 <= x < 1888``: with ``p = (x - 32) >> 6``,
  ``D(x) = 64 Q[p] + (Q[p + 1] - Q[p]) (x - xc(p))``.
- ``x >= 1888`` (including the guard columns beyond 1919):
  ``D(x) = 64 Q[29]``.

The offset is therefore continuous across patch seams, and beyond the
outermost centres, in ``x`` and in ``y``, it is the nearest centre's. Between
centres ``p`` and ``p + 1`` the slope per pixel is ``Q[p + 1] - Q[p]`` in units
of 2^-20. An offset lies in [-8, 8), so a slope lies within 1/4 pixel per pixel.

The tile evaluates ``D`` by accumulation, adding the slope at every step and
reloading ``64 Q[p]`` at every centre. Because the arithmetic is exact, the
accumulated value equals the reload value at every seam, and the testbench
holds the design to that through the pixel values.

Vertical window
---------------

For output line ``y``, ``Dmin`` and ``Dmax`` are the least and greatest
``floor(dy)`` over the 1,920 pixels of the line. Because ``dy`` is piecewise
linear, they are the floor of the least and greatest ``dy`` centre
(``Dmin = min_p Qdy[p] >> 14``). All four feeders use the same pair, so the
four lanes carry the same output line.

The window of line ``y`` is the eight input lines from the base line
``B(y) = y + 14 + Dmin``. Column ``c`` of strip ``i`` has ``f = floor(dy)``
at ``x = 480 i + c - 16``, and its line offset in the window is
``k = min(f - Dmin, 2)``. Its six taps are input lines ``B(y) + k`` to
``B(y) + k + 5``.

A spread ``Dmax - Dmin`` of up to 2 therefore keeps every tap in its place. A
wider spread is clamped: ``Dmax`` is taken as ``Dmin + 2`` by the read rule
below, columns whose ``floor(dy)`` is larger use the last six lines of the
window, and the sticky status bit ``SPREAD_CLAMPED`` is set. The vertical slope
of an offset is at most 1/4 line per line, so ``B(y)`` never decreases from one
line to the next.

Filters
-------

The coefficient ``C[h][t]`` of phase ``h`` (0 to 15) and tap ``t`` is a signed
10-bit value, with unity 256.

Vertical filter. For column ``c`` of line ``y`` in strip ``i``, with ``dy``
evaluated at ``x = 480 i + c - 16``, phase ``h = (D(x) >> 16) mod 16``, and
``ref[l][c]`` the input pixel:

.. code-block:: none

   S = sum over t = 0..5 of C[h][t] * ref[B(y) + k + t][c]
   V[c] = saturate to [-1024, 1023] of (S + 32) >> 6

Horizontal filter. For output pixel ``j`` (0 to 479) of strip ``i``, with
``dx`` evaluated at ``x = 480 i + j``, the position in local input columns is
``q = (j + 16) 2^20 + D(x)``, its integer part ``n = q >> 20`` and its phase
``h = (q >> 16) mod 16``. With ``T = HTAPS`` taps and ``a = T / 2 - 1``:

.. code-block:: none

   U = sum over t = 0..T-1 of Ch[h][t] * V[n - a + t]
   pixel = saturate to [0, 1023] of (U + 128) >> 8

For ``T = 6`` the horizontal coefficients ``Ch`` are the vertical table ``C``.
For any other ``T`` they are a second table of 16 x ``T`` entries. The guard of
16 columns covers the largest offset (8) and the widest reach (``T / 2``, 4 at
eight taps), and ``q`` stays within 6 to 507.

The horizontal filter length ``HTAPS`` is the sizing parameter of the design,
accepted from 4 to 8 in even steps, and it is set to come nearest the planned
17,000 cells a tile. The tile was synthesized by the project's flow at each
setting (cells without buffers and ties, as the sign-off size check counts
them, with the clock gates, before scan):

.. list-table::
   :header-rows: 1

   * - ``HTAPS``
     - Cells
     - Flops
     - Area (um2)
   * - 4
     - 23,039
     - 3,821
     - 385,633
   * - 6
     - 23,704
     - 3,265
     - 370,461
   * - 8
     - 29,206
     - 4,629
     - 538,612

``HTAPS`` is therefore 4. At 6 both filters would read one table, so 4 adds the
horizontal table of 64 entries (640 flops) and removes two multipliers, which
gives fewer cells but 4% more area. Every setting is about 35% or more above
the planned cell count, so the planned size is corrected to the synthesized
figure, and the floorplan below is derived from the synthesized area.

Pixel order and throughput
--------------------------

Lane ``i`` of the pixel stream carries, for each swath and each output line in
order, pixels ``j = 0`` to ``479`` of strip ``i``. Each lane transfers a pixel in
a cycle in which its ``pix_valid`` bit and ``pix_ready`` are both high. The
lanes are independent beyond that. While ``pix_ready`` has been high since the
start of the swath and every slope is within 1/32 pixel per pixel, the four
lanes end each line within ``2 + HTAPS/2`` cycles of each other, 4 at four
taps: the lane pipeline brings each beat to the feeders one cycle later per
tile pitch, and a tile can end a line up to ``HTAPS/2`` cycles after its
column 511, as derived below. Otherwise a lane can fall behind the others, by
the amount derived at the end of this section.

The reference stream sets the rate at 512 cycles a line. A tile issues a
line's first pixel once the last column of its window, column
``16 + floor(dx) + HTAPS/2`` (at most ``23 + HTAPS/2``), reaches the head of
its column FIFO, 3 cycles after the tile takes it. It then issues one pixel a
cycle and needs one more cycle each time its position advances by two
columns, which is each time ``floor(dx)`` steps up. A step down advances no
column, which saves a column but no cycle. Slopes within 1/32 move ``dx`` by
at most 479/32 = 14.97 pixels over a strip line, so they allow at most 15
steps up, and from its first pixel a strip line takes at most 480 + 15 = 495
cycles. Counted from the cycle in which the tile takes the line's column 0,
with the columns one a cycle, the last pixel is issued at most
``498 + HTAPS/2 + floor(dx0) + U`` cycles later, where ``dx0`` is ``dx`` at
pixel 0 and ``U`` is the number of steps up over the line. Because ``dx`` stays below 8, ``floor(dx0) + U`` is at most 14 at
slopes within 1/32, for a line that starts at ``floor(dx)`` = 7, falls below 1
and rises back to 7. A line of 1,920 pixels therefore leaves every 512 cycles
at any slope within 1/32 pixel per pixel. Steeper slopes give more double
advances and can lower the rate, but never the correctness.

A tile is paced by the arrival of its columns. The last column that a line's
last pixel reads moves with ``dx`` at the strip's east edge from one line to
the next, so a line that ended with that column would end a cycle earlier or
later than the line before it. The accumulator therefore holds the last pixel
of every line until the tile has taken the line's column 511, and issues it in
the next cycle. At slopes within 1/32 a line whose accumulator has fallen
behind its columns ends up to ``floor(dx0) + U + HTAPS/2 - 14`` cycles later
than that, at most ``HTAPS/2`` (2 at four taps), and at most ``HTAPS/2 - 1``
in strips 0 and 3, whose ``dx`` is flat over the 32 pixels beyond the outer
patch centres. Line ends follow column 511 on the column bus, which the
feeders send every 512 cycles in steady state, within that amount: a lane's
line ends are 512 cycles apart within ``HTAPS/2`` (510 to 514 at four taps),
not the input's spacing exactly, and the end of a line in all four lanes
within ``HTAPS/2 - 1`` (511 to 513). The delay does not carry over, because
the next line is paced by its own columns, so the rate of a line every 512
cycles is kept. Scratch runs of 160-line swaths at full rate with
``pix_ready`` high, every pixel right, gave lanes 1 to 3 at +1, +2 and +4
cycles after lane 0 at four taps and +1, +2 and +6 at eight, where strip 3
falls from 7.996 to 1.996 pixels at 1/32 and rises back (``floor(dx0) + U`` =
13), and lane 1 at +3 and +5 where strip 1 falls from 7.996 to 0.391 and rises
to 7.168 (14).

The last pixel's position is below 503 at any offset, so it reads no column
beyond 506, and those columns have passed the vertical filter before column
511 is taken. The hold alone therefore sets the line end wherever
``floor(dx0) + U + HTAPS/2`` is at most 14, which includes every line whose
``dx`` stays below 3 pixels. It costs no throughput, because the next line's
columns follow column 511 on the bus and the accumulator could not start that
line any earlier.

A vertical drift of ``dy`` also moves the timing. When ``Dmax`` grows by one
from one line to the next, the line needs one more input line than its
predecessor. The writer runs ahead of the read rule by ``2 - (Dmax - Dmin)``
lines at most, so a growth beyond that holds line ``y`` until input line
``y + 19 + min(Dmax, Dmin + 2)`` has arrived. The output then follows the
input at the rate that the offsets ask for, which is what a drifting offset
means, and the eight-line store cannot hide it. While ``pix_ready`` has been
high since the start of the swath and every slope is within 1/32 pixel per
pixel, the held line's last pixel is on the pins at most ``27 + HTAPS/2``
cycles (29 at four taps) after the last beat of that input line is taken:

.. list-table::
   :header-rows: 1

   * - Delay after the beat is taken
     - Cycles
   * - port register and skid, to the intake's send
     - 2
   * - lane stages to feeder ``i``, and its write
     - ``2 + i``, at most 5
   * - beats ahead in the write FIFO, which the 16 credits allow beyond the
       11 cycles of feeder 3's credit loop
     - at most 5
   * - write to the read of column 511
     - 1
   * - column bus to the tile's column input
     - 5
   * - hold released, last pixel issued, and the tile's delay behind its
       columns (above)
     - ``1 + HTAPS/2`` at most
   * - issue to the pins
     - 8
   * - total
     - at most ``27 + HTAPS/2``

The write FIFOs hold beats ahead only after the writer has waited, for example
at a window that starts on the same input line as the one before it (section
Feeders). A scratch run of a 190-line swath whose ``dy`` falls by 0.116 line
per line and then rises by as much gave ``19 + i`` cycles in lane ``i`` before
the first such wait and ``24 + i`` after it, at four and at eight taps.

A lane can fall behind the others where ``pix_ready`` is low in some cycles or
a tile needs more than 512 cycles for its line. No lane starts line ``y``
before every tile has released the parameters of line ``y - 2``, which a tile
does one cycle after issuing the line's last pixel, because a tile holds the
parameters of two lines, the interpolator sends them in round-robin order, and
the feeders get a line's item only after every tile has taken its header. From
that release by the latest tile ``s``, lane ``i`` needs at least the cycles
below to end line ``y``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - interpolator: the reads that waited for tile ``s``, the drain and the
       headers
     - ``84 - 2 s``
   * - headers to the line item in feeder ``i``
     - ``4 + i``
   * - item to the read of column 0
     - 1
   * - reads of columns 1 to 511
     - 511
   * - column bus to the tile's column input
     - 5
   * - last pixel issued
     - 1
   * - issue to the pins
     - 8
   * - total
     - ``614 + i - 2 s``, at least 608

With ``pix_ready`` high the latest lane ends line ``y`` ``2 L + 7`` cycles
after the same release, where ``L`` is its tile's cycles per line, so the
lanes end a line at most ``2 L - 601`` cycles apart. That is 423 cycles at 512
cycles a line. A scratch run of a 60-line swath whose ``dx`` alternates
between -8 and 7.996 pixels over strip 3 (``L`` = 543, 547 at eight taps) gave
485 cycles at four taps and 493 at eight. While ``pix_ready`` is low in some
cycles, ``L`` and the separation grow with the cycles that it takes away. A
scratch run of a 190-line swath with slopes of exactly 1/32 and ``pix_ready``
high in 80% of cycles at random gave up to 570 cycles at four taps and 568 at
eight. A lane that has fallen behind stays behind to the end of the swath, by
up to 423 cycles once ``pix_ready`` stays high and every slope is within 1/32
pixel per pixel, because a feeder reads one column a cycle, so no lane takes a
line in fewer than 512 cycles while the input arrives every 512. The line rate
is then that of the latest lane (section Interpolator and offset store).

Feeders
-------

Feeder ``i`` writes input line ``w`` of strip ``i`` into SRAM ``(w >> 2) mod 2``,
byte ``w mod 4``, at address ``c``, so that the SRAM pair holds eight lines.
Line numbers run on across swaths. Each cycle the feeder can read both SRAMs
at one column and send the eight lines of the window, rotated so that byte
``m`` of ``col_data`` is input line ``B(y) + m``. Two rules, applied per column
inside each feeder, order the reads and writes:

- The read of column ``c`` for output line ``y`` waits until column ``c`` of
  input line ``y + 16 + min(Dmax, Dmin + 2) + 3`` has been written.
- The write of column ``c`` of input line ``w`` waits until column ``c`` has
  been read for every output line whose window holds line ``w - 8``.

Both rules act on the feeder's own counters, so no permission crosses the
die. A read and a write can meet on one address in one cycle, because both
walk the columns at one per cycle. The SRAM has no collision logic, so the
SRAM that is written then serves the read through port A as a write-through
(``A_WEN`` and ``A_REN`` together), and its port B is idle for that cycle.

Line numbers are kept modulo 1,024 and compared by signed difference, which
is exact because compared lines are never more than about 100 apart. Bytes of
``col_data`` above ``m = 5 + Dmax - Dmin`` may still hold line ``B(y) + m - 8``,
because the read rule does not wait for them, and the tile never reads them.

Each feeder buffers its byte lane in a write FIFO of 16 beats. The reference
intake lowers ``ref_ready`` only when one of these FIFOs is nearly full, so the
cross-die latency is paid once per swath, not once per line.

The write of input line ``B(y) + 8`` replaces line ``B(y)``, so it follows,
column by column, the read of the last output line whose window starts there.
Where the windows of lines ``y`` and ``y + 1`` both start at ``B(y)``, that
write follows the read of line ``y + 1`` instead of line ``y``, so the writer
waits while line ``y`` is read, for 512 cycles. ``ref_ready`` is low for as
long as the writer waits, since the input and the writer otherwise both move
one beat a cycle. With ``pix_ready`` high, slopes within 1/32 pixel per pixel
and a spread of at most 2, ``ref_ready`` is therefore low from the third line
of a swath on only where a line's window starts at the same input line as the
window before it, and then for at most one input line (512 cycles) for each
such line. The writer waits only if it has already reached line ``B(y) + 8``,
so the first such windows of a swath cost less. A scratch run of a 190-line
swath whose ``dy`` falls by 0.116 line per line, with a spread of at most 1,
gave no wait at the first two of its 15 such lines, 91 cycles at the third and
512 at each of the others, at four and at eight taps, while its line ends
stayed 512 cycles apart.

Apart from the start of a swath, where the first output line waits for input
line ``19 + Dmax``, the read rule holds a line back only where a vertical drift
outruns the writer (section Pixel order and throughput).

Interpolator and offset store
-----------------------------

Word ``v`` (0 to 14) of patch row ``r`` carries patches ``2 v`` and ``2 v + 1``.
The offset store keeps three patch rows, at addresses ``16 s + v`` of slot
``s``. Rows ``r`` and ``r + 1`` are read for the current output line while row
``r + 2`` is written. Row ``r`` is released when output line ``64 r + 96``
starts, and all rows of a swath are released after its last line. The offset
intake lowers ``ofs_ready`` while all three slots are held.

For each output line the interpolator computes ``Q`` for the 30 centres of
``dx`` and ``dy``, the line's ``Dmin`` and ``Dmax``, and for each tile the first
and last input column that its horizontal filter reads. It sends tile ``i`` the
ten centres ``p0(i)`` to ``p0(i) + 9``, with ``p0 = 0, 6, 14, 20``, which
cover every column of the strip, followed by a header. It gives the feeders
the line's ``Dmin`` and clamped ``Dmax`` once every tile has taken the
header, so that a tile holds the parameters of a line before its first
column arrives.

Each centre takes two store reads, row ``r`` with weight ``64 - w`` and row
``r + 1`` with weight ``w``, and the reads are issued one a cycle. The
arithmetic is pipelined as below, every stage behind a clock gate enabled by
the valid of the stage before it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Function
   * - data
     - ``read_data`` (offset store)
     - store word captured at the SRAM pins
   * - operand
     - ``dx_operand``, ``dy_operand``, ``operand_weight``
     - patch selected from the word, and its weight
   * - partial
     - ``dx_low``, ``dx_high``, ``dy_low``, ``dy_high``
     - sample times weight bits 3 to 0, and times bits 6 to 4
   * - product
     - ``dx_product``, ``dy_product``
     - partial products added
   * - sum
     - ``dx_first``, ``dx_sum``, ``dy_first``, ``dy_sum``
     - first product held, then ``Q`` of the centre
   * - delivery
     - tile bus register, ``dmin``, ``dmax``
     - centre sent to its tile, line window updated
   * - edge
     - ``edge_left``, ``edge_weight``
     - the left centre of a strip edge, from the tile's bus register
   * - slope
     - ``slope_left``, ``edge_slope``, ``slope_weight``
     - right centre (still in ``dx_sum``) less left centre
   * - scale
     - ``scale_left``, ``scale_low``, ``scale_high``
     - slope times weight bits 2 to 0, and times bits 5 to 3
   * - floor
     - ``floor_left``, ``floor_product``
     - partial products added, then the edge floor into the tile's header

A centre reaches its tile's bus register 6 cycles after the grant of its
second read. The second read is issued only while that tile's bus register
is empty. The second reads of two centres of one tile are 8 reads apart, so
the check sees the previous centre taken as long as delivery follows the
grant by at most 7 cycles, and a deeper pipeline would need a guard of its
own. The bus register takes the centre in a cycle in which ``result_valid``
is high and the header otherwise. A header is loaded only once every stage
has drained, so the register's select is ``result_valid`` itself.

The strip edge of a tile lies between two of its centres, and the edge
stages find the floor of ``dx`` there for the tile's header. The stages
after delivery each hold one step of that work, so that no register of
the edge stages sees a select and an add, or a multiply and an add, in one
cycle. At the delivery of the right centre, the edge stage takes the left
centre from the tile's bus register (or from the sum, for an edge on a
centre) and the edge's weight. The slope, the two partial products and
their sum follow one stage each, and the edge floor is written into the
tile's header register in the cycle after the floor stage. Deliveries are
at least 2 cycles apart, because the reads of a centre alternate, so the
right centre is still in ``dx_sum`` when the slope is taken, and the edges
of consecutive tiles pass through the stages one behind the other. The four
stages share one clock gate, enabled by the edge hit and by the valids of
the edge, slope and scale stages, and shift together while any of them
holds an edge. A stage's registers are read only in the cycle in which its
valid is high, and each stage then holds the edge that its valid carries,
because the stage before it was loaded in the cycle before. With one gate,
no stage passes its registers to another clock branch.

.. list-table::
   :header-rows: 1

   * - Valid high, counted from the grant of a centre's second read
     - Cycle
   * - ``result_valid`` (the centre enters the bus register and the edge
       stage at the end of the cycle)
     - 6
   * - ``edge_valid``
     - 7
   * - ``slope_valid``
     - 8
   * - ``scale_valid``
     - 9
   * - ``floor_valid`` (the edge floor enters the header register at the
       end of the cycle)
     - 10
   * - earliest header load (``load_headers``)
     - 11

With a read granted every cycle and every tile ready, the interpolator
spends 95 cycles on a line: 2 for the line setup, 80 reads, 10 to drain the
pipeline through the floor stage, and 3 to hand over the headers and the
line item. The headers wait for every stage to drain, so an edge that
falls on the last centre of the line is in its header, which is loaded 5
cycles after that centre's delivery. The interpolator starts the next line as soon as it has
loaded a line's item, and loads the next item once the feeders have taken
that one, so it runs up to one line ahead of them.

A tile holds the words of two lines. It takes the words of line ``y + 1``
once it has released line ``y - 1``, which is when its pixel issue and its
column input have both finished that line, and the feeders need the item of
line ``y + 1`` only after the 512 cycles of line ``y``. The budget for the
interpolator's line is therefore the cycles below, and every term fits with
a wide margin.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles that the interpolator needs
     - Cycles available
   * - steady state, every tile ready
     - 95
     - 512
   * - lanes apart (a tile that releases its slot late holds its own reads
       and, through the round-robin order, every later read)
     - ``84 - 2 s`` to the headers and 2 more to the item, counted from the
       release of line ``y - 1`` by the latest tile ``s``, since the reads
       before the one that waited for it are done
     - 512, since the latest tile and its feeder need line ``y + 1`` only
       after their own line ``y``. The other lanes wait for the item, so
       the latest lane sets the line rate
   * - a patch-row seam (``LINE`` releases a row and ``ROWS`` waits for the
       next row to be held)
     - 95 plus the offset intake's wait for the new row
     - 512, since the intake may write row ``r + 2`` once row ``r - 1``
       is released at line ``64 r + 32``, 64 lines before the seam at line
       ``64 r + 96`` that needs it
   * - reads delayed by the offset intake's writes
     - one cycle for each of the 15 words of a patch row
     - 512

The first line of a swath waits for 96 cycles after its patch rows are
held (the 95 above and the cycle in ``IDLE``), and its item then passes the
lane stages to the feeders. Its feeders wait in any case for input line
``19 + Dmax`` of the swath, so the interpolator delays that line only when
its patch rows arrive less than about 100 cycles before that input line is
written. A reset in the middle
of a line clears every register of the interpolator and the offset store,
and the interpolator starts again from ``IDLE`` once rows are held again.

Tile
----

Each tile contains the stages below. All four are identical.

.. list-table::
   :header-rows: 1

   * - Stage
     - Function
   * - column input
     - port registers of the column bus, the column counter, and the ``dy``
       walker that gives each column its line offset ``k`` and phase
   * - vertical filter
     - tap selection by ``k``, six multiplies, sum, round and saturate to 11 bits
   * - column FIFO
     - 32 entries of 11 bits for the columns from the first to the last that
       the line reads; other columns are dropped and their credit returned
   * - position accumulator
     - position plus step plus slope, seam reload, pop and stall in one
       cycle, and the hold of each line's last pixel
   * - horizontal filter
     - ``HTAPS``-sample window, coefficient select by phase, ``HTAPS``
       multiplies, sum, round and saturate
   * - coefficient table
     - the vertical table of 16 x 6 and, at ``HTAPS = 4``, the horizontal
       table of 16 x 4 10-bit registers, with a read port for each filter and
       one for read-back
   * - output
     - the lane register

The position loop limits the clock at the slow corner. The step is
``2^20 + slope``, with an integer part of 0 or 1. The pop count of a cycle is
that integer part plus the carry out of the 20-bit fraction sum, so the 9-bit
integer add stays off the loop. A count of 2 pops one column and stalls the
issue for one cycle, in which the second column is popped.

The hold of a line's last pixel acts through the permission register that
samples ``pix_ready``. The register is cleared for the cycle in which the
last pixel would be issued until the column input has counted the line's
column 511, so the hold stops the issue and the pop exactly as a low
``pix_ready`` does. The issue and pop terms of the position loop are
unchanged, and the latency from issue is not affected.

The column FIFO is sized for a negative slope. At a slope of -1/32 the tile
pops 31 columns for every 32 that arrive, so by the end of a line it holds
5 + 480 / 32 = 20 columns more than at its start, and the credit loop to the
feeder (output register, tile input register, vertical filter, credit
return and the feeder's credit register) keeps about 10 more in flight. With
fewer than 30 entries the feeder runs out of credits before the line ends,
and every such line takes longer than 512 cycles. The architecture's first
estimate of about 12 entries covered only the credit loop.

A line's parameter header must reach the tile before the line's first
column, and the first column may follow it in the next cycle. The tile
starts the line's ``dy`` walker at the first column that its horizontal
filter reads, which is at least 5, so the walker is ready in time.

Latency from the issue of a pixel by the accumulator to the tile's
``pix_data`` register is exactly 7 cycles, and the top adds one cycle, so the
latency to the output pin is 8 cycles when the lane is not held back, within
the comparator's limit of 11.

Pixel ready loop
----------------

The top holds each lane's pin register and an 11-entry skid FIFO in its
south strip, 12 entries in all, and ``pix_ready`` acts on them directly,
unregistered, so that a pixel on the pins is held until it is taken. A lane
takes the tile's pixel straight into its pin register when that is free,
which keeps the top's share of the latency to one cycle, and it presents a
pixel in every cycle in which it holds one.

The permission that the top returns to the tile (``tile_ready``, the tile's
``pix_ready``) is a register of the lane, and the tile registers it again
before its accumulator. A permission in cycle ``t`` lets the tile issue one
pixel in cycle ``t + 1``, which reaches the lane as ``tile_valid`` in cycle
``t + 8`` and the pins in cycle ``t + 9``. The loop from ``pix_ready``
through the permission back to the lane's input is therefore 9 cycles, and
up to 8 permissions are in flight: the permission register and its last
seven values, which the lane keeps in a shift register (``granted``).

The permission is high in the next cycle only while the entries held after
this cycle (head and body), the pixel arriving (``tile_valid``), the
permissions in flight and the new permission together fit in the 12
entries. Each permission in flight counts as a pixel, whether or not the
tile issues one. ``pix_ready`` arrives late, so it only selects between two
compares made ahead of it: the entries held now, the pixel arriving and the
permissions in flight may number at most 12 in a cycle in which the head is
taken, and at most 11 otherwise. No pattern of ``pix_ready`` can overfill
the lane, so none loses or repeats a pixel.

A permission is withheld only while all 12 entries are taken by held and
arriving pixels and permissions in flight, and the next permission brings
its pixel 8 cycles later, so a withheld permission never empties the pin
register while the tile issues a pixel for every permission. A low cycle of
``pix_ready`` then costs the lane that cycle alone, and the latency from
issue to the pin is 8 cycles for a lane that is not held back.

A withheld permission still in ``granted`` is a term of the lanes' root gate
and, through lane ``i``, of tile ``i``'s root gate (section Clock gating). A
lane therefore stops only once its last seven permissions were all granted,
and that history stays true while the lane is stopped, because
``tile_ready`` then stays high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Function period
     - Shift period
   * - core
     - ``clk``
     - 8.6956 ns (115 MHz)
     - 40 ns (25 MHz)
   * - register interface
     - ``cfg_clk``
     - 17.3913 ns (57.5 MHz)
     - 40 ns

``cfg_clk`` is made outside the block by dividing ``clk`` by two, and its
rising edges coincide with rising edges of ``clk`` at the block pins. The two
are timed as one synchronous pair. In test mode the chip bypasses the divider,
so ``cfg_clk`` shifts at 25 MHz like ``clk``. This is an integration
requirement.

A register request from ``cfg_clk`` to ``clk`` is a toggle with its held
address and data, so that ``clk`` takes it exactly once whatever its phase. A
value from ``clk`` to ``cfg_clk`` is a held level.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is active low, asserted asynchronously and released through a two-stage
synchronizer in its own domain. Each reset must be held for at least 8
``cfg_clk`` cycles (16 ``clk`` cycles) with both clocks running, which covers
its own synchronizer, the synchronizer that carries it into the other domain,
and the request crossing.

The control registers live in the ``clk`` domain, so ``cfg_rst_n`` alone resets
only the bus interface. The behaviour of each reset alone is given in the
interface description. No port accepts a transfer while the logic behind it
is in reset.

The request toggle, its ``clk``-side copy and the held request are cleared by
either reset. They have no asynchronous reset. A ``cfg_clk`` register
(``link_clear``) clears them synchronously while either reset is seen through
the two-stage synchronizers, and the ``clk``-side copy also serves as the
acknowledge toggle. The ``clk`` side uses the toggle only after two ``clk``
stages, the depth of the synchronizer that carries ``cfg_rst_n``, and the
``cfg_clk`` side uses the acknowledge only after two ``cfg_clk`` stages, the
depth of the one that carries ``rst_n``. A toggle or held word that the other
domain's reset edge disturbs therefore always arrives together with the
reset that masks it. Each reset reaches the other domain through a two-stage
synchronizer there. The ``clk`` side first masks the request with a register,
and the toggle, the copy and the held request are then cleared synchronously,
so that an asynchronous reset edge never reaches a register that the other
domain samples. While either reset is asserted no request is taken, so a
reset of one domain alone never creates, loses or repeats a register write.

The modes are func (``test_mode = 0``, ``scan_en = 0``) and shift
(``test_mode = 1``, ``scan_en = 1``). In shift every clock gate is open through
its test enable, the reset synchronizers are bypassed, and both clocks run at
25 MHz. Full scan covers every flop, and each chain stays within one clock
domain. Each tile has two chains, and the top has two chains on ``clk`` and one
on ``cfg_clk``, each on its own ``scan_in`` and ``scan_out`` pin.

Clock gating
------------

The clock is gated at two levels. A root gate stands at the head of each
large branch of the ``clk`` tree, and the leaf gates stay below it, grouped
by pipeline stage and register bank, with their enables from the valid of
that stage. Both levels use ``sg13g2_slgcp_1`` behind the clock gate wrapper.
A root gate stops the whole branch below it, including the branch's trunk,
its lead buffers and, for a tile, the tile's own tree from its ``clk`` pin
down. At least 95% of flops sit behind a gate of either level, counted
across both levels of the hierarchy, and every flop of a tile counts as
gated because the tile's ``clk`` pin is driven by its root gate.

Each root gate is an instance of ``rsmp_clock_root``, which holds the gate,
one term register for each region that the branch's terms come from, and a
hang-over counter. Each term register is loaded with the OR of its region's
terms, and the gate's enable is the OR of the term registers and of the
counter's state, so the gate passes the edge after the one at which a term
was seen. The counter is loaded with the branch's hang-over ``N`` while any
term register is high and counts down to 0 otherwise, and the gate stays
open while it is nonzero. The term registers and the counter are reset
asynchronously by ``core_rst_n``, the term registers to 1 and the counter
to ``N``, so a reset opens every root gate without a clock. The enable is
then in every cycle what one enable register would hold that is loaded with
the OR of every term and of a counter loaded from the terms themselves: the
counter, loaded a cycle later from the term registers, holds in each cycle
the state that such a counter held a cycle before. Below, "the enable
register" means the OR of the term registers and the counter, which stands
in for that single register.

A term register is the only register between its region's terms and the
gate, so the long nets from a region to the gate cluster start at a
register, and the terms themselves travel only within their region. In run
T11 one enable register took the OR of the feed root's terms from four lane
stages 2.4 mm apart, through nets of 0.3 pF driven by single small cells,
and its routed path missed setup by 0.762 ns before the ECO rounds.

A term that is high in the cycle before edge ``k`` opens edges ``k + 1`` to
``k + N + 1``. Once no term is high, the gate therefore passes exactly ``N``
edges after the last edge that a term opened and stops the next one.

Every term must be seen one cycle before the branch first samples the event
that it announces. Where the event is a register of another branch, the term
is taken from that register's D input (for example ``prm_offer``, the D
input of ``prm_valid``, or the inputs of the lane stage in front of a
feeder). A term counts only a transfer that can take place. A valid that
waits on a low ready, a held line item and a count of held rows are not
terms, because the branch that ends the wait has a term of its own and
announces the change. A branch that waits on its own state needs no term
either, because nothing that it holds changes while it is stopped.

.. list-table::
   :header-rows: 1
   :widths: 18 16 50 8

   * - Branch
     - Gate instance
     - Activity terms (for tile or feeder ``i``), by term register
     - ``N``
   * - tile ``i`` (its ``clk`` pin)
     - ``g_tile_root[i].u_root``
     - four term registers. Feeder ``i``: ``valid_3``, ``col_valid``,
       ``credit != COLUMN_ENTRIES``, ``credit_in``. Interpolator:
       ``prm_offer[i] & prm_ready[i]``, ``prm_valid[i] & prm_ready[i]``.
       Register interface: ``coef_write_start``, ``coef_read_start``,
       ``coef_write``, ``coef_read_busy``. Lane ``i``: ``tile_valid``,
       ``pix_valid``, ``body_level != 0``, ``~&granted``, ``!tile_ready``
     - 12
   * - feeder ``i`` and its SRAM pair
     - ``g_feeder_root[i].u_root``
     - the beat and item valids into lane stage ``i`` and out of it,
       ``write_go``, ``read_go``, the SRAM enable registers (``write_west``,
       ``write_east``, ``through_west``, ``through_east``, ``read_west``,
       ``read_east``), ``valid_1`` to ``valid_3``, ``col_valid``,
       ``beat_credit``, ``item_credit``, ``credit != COLUMN_ENTRIES``,
       ``credit_in``; one term register, since the terms come from lane
       stage ``i`` and its feeder, and from stage ``i - 1`` (or the intake)
       one tile pitch west
     - 4
   * - reference intake after the skid, line items and lane pipeline
     - ``u_feed_root``
     - five term registers. West edge: ``port_valid`` (the skid input),
       ``pop`` of the skid, the beat credits into the intake,
       ``(line_valid | line_offer) & line_ready``, where ``line_offer`` loads
       ``line_valid``, and the line items' own terms. Lane stage ``j`` (one
       register each): every beat and item valid and credit at the stage's
       inputs and outputs, and feeder ``j``'s ``write_go`` and retire, which
       return a beat or item credit
     - 4
   * - offset framing, offset store and its SRAM
     - ``u_offsets_root``
     - two term registers. The offset framing and store:
       ``ofs_valid & ofs_ready``, ``word_valid``, ``read_request``,
       ``read_pending``, ``release_rows != 0``, and the interpolator's own
       terms, because the store grants a read in the cycle of the request.
       The hand-overs: the interpolator's terms that depend on the tile and
       feed roots (the last two below)
     - 4
   * - interpolator
     - ``u_interp_root``
     - two term registers. Its own: its sequencer enable
       (``sequence_enable``), ``read_request``, ``result_valid``, ``edge_valid``,
       ``slope_valid``, ``scale_valid``, ``floor_valid``, any
       ``prm_offer``, ``spread_clamped``, ``rows_held_next != rows_held``.
       The hand-overs: ``prm_valid[i]`` while ``prm_ready[i]`` or the enable
       of tile ``i``'s root is high, and ``line_valid`` while ``line_ready``
       or the feed root's enable is high
     - 4
   * - pixel lanes
     - ``u_lanes_root``
     - five term registers: any tile root's enable (at the gate cluster),
       and for each lane ``i`` its ``tile_valid``, ``pix_valid``,
       ``body_level != 0`` or ``~&granted`` (a withheld permission in its
       history)
     - 4

The port registers of the two input streams stay on the trunk behind their
own leaf gates, because ``ref_valid`` and ``ofs_valid`` arrive with no
earlier signal and a word can be offered in any cycle in which ready is high.
On the reference stream the skid entries and their write pointer also stay
on the trunk, so the feed root's port term is ``port_valid``, a trunk
register, and no term runs from an input pin. The offset framing takes
``word_valid`` in the cycle after the port register, so its term is
``ofs_valid & ofs_ready`` and starts at the pins. The register interface
also stays on the trunk. Its ``clk`` side must see the request toggle in any
cycle, and its status registers take one-cycle pulses from the other
branches. Its trees drew 0.70 mW at idle in run T6, and its flops are
leaf-gated as before. The event counts share the gate of its status
registers (section Event counts).

The term registers and counters are clocked at the mean arrival of the
top's registers, while their gates sit early at the cluster, so the terms
reach the term registers within their region in a full cycle, and each term
register's output reaches its gate, through the OR, in the cycle less the
gate's lead. The offset term,
which starts 4.7 ns into the cycle at the west edge, has
8.70 - 4.70 - 0.26 = 3.74 ns.

A tile's hang-over covers the work that the top cannot see. The feeder
counts a credit home two cycles after the tile pops the column (the tile's
``col_credit`` and the feeder's ``credit_in`` registers), the last pixel
may issue one cycle after the last pop, and the pixel reaches ``pix_valid``
7 cycles after its issue, where lane ``i`` sees it as ``tile_valid``. That
is 10 cycles, and the enable register and the gate's latch add 2, so ``N``
is 12. The same 12 cycles cover a pixel that waits for the permission.
``!tile_ready`` and then ``~&granted`` hold the gate open from the cycle in
which the permission is withheld until it has left the lane's seven-cycle
history, and the pixel issued on the next permission reaches the lane 8
cycles after that permission, 2 cycles after the term's last cycle. They
also cover the tile's reset release (two synchronizer stages and the
``prm_ready`` register) and the processing of a parameter header, which the
tile finishes within 2 cycles of taking it, since the first column may
follow in the next cycle. In the top's branches every register
that carries work is itself a term, and ``N = 4`` covers the registers that
change once more after the last term falls (the credit and ready registers,
two stages) and the enable path.

Rules that the enables keep:

- No column, parameter word or coefficient write reaches a tile pin, and no
  coefficient read-back is captured, in a cycle in which that tile's gate
  is closed. A credit returns only while ``credit != COLUMN_ENTRIES``, which
  keeps the feeder's gate open.
- A beat or line item reaches a feeder, and a beat or item credit reaches
  the lane stages, only on an edge that the receiving branch passes.
- A parameter word is taken on the edge at which both sides run. A word
  offered to a stopped tile whose ``prm_ready`` is high opens the tile's
  gate through ``prm_offer[i] & prm_ready[i]``. A stopped tile's
  ``prm_ready`` is still correct, because nothing that it counts changes
  while it is stopped, and a tile raises ``prm_ready`` only while it runs,
  which holds the interpolator open through its enable term.
- A stopped tile's permission register may hold a stale ``pix_ready``. The
  tile never restarts with pixels left to issue and a stale high
  permission, because a low ``tile_ready`` is itself a term.
- A reset opens every root gate at once and holds it open while
  ``core_rst_n`` is low and for ``N + 1`` edges after the edge that releases
  it, which comes 2 cycles after ``rst_n`` rises. The tile's own
  synchronizer releases 2 edges after ``rst_n`` rises, within that window.
  Reset assertion needs no clock.
- In shift every root gate is open through its test enable (``scan_en``),
  like the leaf gates, so the enable registers and counters shift with the
  rest of the top's ``clk`` flops and no chain passes a closed gate. With
  ``test_mode`` high ``core_rst_n`` comes from the bypassed synchronizer,
  that is from ``rst_n`` directly. After shift the enable registers and
  counters hold shifted data, so the gates keep the rules above again from
  the next reset.
- Between swaths every root gate closes. Once no transfer has taken place
  at any port (either input stream, any ``pix_valid`` bit, any AXI4-Lite
  valid) for 512 cycles, every root enable is low.

Idle power
~~~~~~~~~~

Idle power (clocks running, no valid input, as between swaths) must stay at
or below 15% of full-load standard-cell power at the slow corner. With the
leaf gates alone, run T6 gave 24.88 mW at idle against 93.60 mW at full
load (26.6%) at the typical corner, 23.8 mW of it in the clock network. By
branch, from the instance power of that run's final netlists under its idle
activity:

.. list-table::
   :header-rows: 1

   * - Part of the idle power (run T6, typical corner)
     - mW
     - With root gates
   * - the four tiles' trees, from their ``clk`` pins to the leaf gates
     - 15.07
     - stopped
   * - the top's clock cells that serve one branch (feeders, lanes,
       intake, offsets, interpolator) or two of them, and their leaf gates
     - 4.27
     - stopped
   * - the top's trunk over three or more branches, with its delay chains
     - 3.70
     - rebuilt as a short trunk to the gate cluster
   * - register interface and reset synchronizer trees on ``clk`` and
       ``cfg_clk``
     - 0.70
     - unchanged
   * - ungated flops (212, most of them in the tiles)
     - 1.05
     - about 0.45 (ungated top flops and the roots' registers)
   * - combinational logic and leakage
     - 0.07
     - unchanged

At idle no branch has a term high, so only the trunk to the gate cluster,
the register interface and the ungated flops run. This holds also when the
next swath's offsets arrive before its reference lines, because the
parameter words and line items that they leave waiting are not terms. Even if the new trunk
drew as much as the whole shared trunk of run T6, idle would be
3.70 + 0.70 + 0.45 + 0.07, about 4.9 mW, or 5.3% of full load, and a register
access adds only the leaf-gated register interface and, for a coefficient
access, the four tiles for about 15 cycles. The estimate assumes that full-load power
stays within 5% of run T6's, since every root gate is open under load, and
that the ratio of idle to full-load power moves little between the typical
and the slow corner, because both are mostly clock and flop power. The
figure is an estimate until ``make check-idle-power`` runs on the new final
netlists.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Routing layers
     - Contents
   * - ``rsmp_tile``
     - Metal1 to Metal4, supply pins on Metal4
     - one tile
   * - ``rsmp_top``
     - Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2
     - four tile macros, nine SRAMs, top-level logic

Every tile data port is registered on both sides. ``clk``, ``rst_n``,
``test_mode``, ``scan_en`` and the scan ports are not, because they must act
asynchronously or stay static in a mode. The static IR-drop budget of 3% per
rail is split as 1% inside the tile and 2% in the top grid, since the drops of
the two levels add.

RTL freeze
----------

The RTL of both levels is frozen at commit b17368d. The first full pass
through scan, clock trees, routing and sign-off called for no change to it.
A later change needs a reason from a report, a review or a failing test.
The hold of a line's last pixel in the tile was added after the freeze,
because the workload's largest line spacing was 513 cycles against the
locked goal of 512.

Event counts
------------

``STATUS`` shows firmware that the cause of a bit occurred, but not how
often it occurred in a swath. The read-only register ``EVENT_COUNT`` holds an
8-bit count for each ``STATUS`` bit. Its address, fields, count, clear and
reset rules are given in the interface description (Registers, Event
counts).

The counts are three registers (``event_count``) of the control register
block (``rsmp_control_regs``), beside ``STATUS``, and each takes the set and
clear terms of its bit. The next count is 0 in a cycle in which the bit is
cleared and the count itself otherwise, and one is added to it when the set
term is high and it is below 255. Like ``STATUS``, the counts are reset
asynchronously by ``core_rst_n``, which ``rst_n`` drives through its
synchronizer.

The counts are clocked by the status gate (``u_status_gate``), a leaf gate on
the ``clk`` trunk. Its enable is the OR of the three set terms and of any write
to ``STATUS``, so it passes every edge at which a count can change. The counts
must not be clocked below a root gate, because firmware clears them after a
swath, when every root gate is closed, and because the pulses of
``REF_FRAME_ERROR`` and ``OFS_FRAME_ERROR`` come from trunk flops of the two
intakes and arrive whether a branch runs or not. The gate's sinks are given
in the document Root clock gating, section Event counts.

A read word of the control registers (``done_rdata``) has 24 bits. It reaches
``cfg_clk`` as a held level. The crossing holds it on ``clk``
(``response_rdata`` of ``rsmp_request_crossing``, behind the crossing's
response gate), and the bus interface captures it on ``cfg_clk`` once the
acknowledge has passed its two stages (``read_data`` of ``rsmp_axi_slave``,
behind that module's response gate), which drives ``cfg_rdata[23:0]``. The
held response is cleared by ``link_clear`` and ``read_data`` by
``cfg_rst_n``, so the crossing keeps the rules of section Clocks, resets and
modes, and either reset alone acts on a read of ``EVENT_COUNT`` as on a read
of any other register. The request carries 12 data bits, because no writable
field reaches bit 12.

The event counts and the upper half of the read path are 48 flops:

.. list-table::
   :header-rows: 1

   * - Register
     - Module
     - Flops
     - Clock
     - Clock gate
     - Scan chain
   * - ``event_count``
     - ``rsmp_control_regs``
     - 24
     - ``clk``
     - ``u_status_gate``
     - 0 or 1
   * - ``response_rdata[23:12]``
     - ``rsmp_request_crossing``
     - 12
     - ``clk``
     - ``u_response_gate``
     - 0 or 1
   * - ``read_data[23:12]``
     - ``rsmp_axi_slave``
     - 12
     - ``cfg_clk``
     - ``u_response_gate``
     - 2

Each is a scan flop on a chain of its own clock, as every other flop is. All
48 sit behind leaf gates, and the 12 flops of ``read_data[23:12]`` are port
registers of ``cfg_clk``. At idle the three gates are closed, since the
status gate opens only on a status event or a write to ``STATUS`` and each
response gate only when a register transfer ends, so these flops draw
leakage alone.

Floorplan
---------

The data flow runs west to east along the top, then north to south in each
tile column. The sizes below follow from the synthesized areas, and the
scripts derive them from the tile's LEF by query.

The tile is sized at 58% utilization at the start of placement, from the
area of its synthesized netlist with scan flops (424,807 um2 at
``HTAPS = 4``). Its width of 772.32 um (1,609 sites) keeps the die near 2:1
and lets the SRAM pair (439.54 um of SRAM and the 240 um feeder channel)
fit the tile pitch. That gives 250 rows, a core from y = 3.78 um to 948.78 um and a
tile of 772.32 x 950.46 um. Placement repairs then raise the utilization to
about 62%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - tile pitch
     - tile width and a 30 um channel, rounded down to the 0.48 um site
     - 802.08 um (29.76 um channels)
   * - tile x
     - 200.16 + 802.08 i
     - 200.16, 1,002.24, 1,804.32, 2,606.40 um
   * - tile y
     - three core rows and a 14-row south strip for the pixel lanes
     - 64.26 um
   * - band
     - between the tiles and the SRAMs
     - 80 um
   * - die width
     - 200 + 4 x 772.32 + 3 x 30 + 40, rounded up
     - 3,420 um
   * - die height
     - tile top, band, 685.49 um of SRAM and a 17.5 um margin, rounded up
     - 1,798 um (1.90 to 1)
   * - SRAM pairs
     - centred over their tiles; west SRAM pins face east, east SRAM pins
       face west
     - 679.54 um span, 122.54 um between pairs
   * - offset store
     - north-west corner, pins facing east, top level with the feeder SRAMs
     - x = 45.12 um
   * - ``clk``, ``rst_n``, ``pix_ready``
     - centred in the channel between tiles 1 and 2
     - south edge
   * - power ring
     - TopMetal1 and TopMetal2, 8 um sides 5 um apart, 20 um inside the edge
     -

The cell that reads each SRAM output and its capture register are placed in
the row level with the SRAM pin, just outside a 14 um keep-out along the pin
edge, because the SRAM's clock-to-output of 6.6 ns at the slow corner leaves
about 1.3 ns of the period. Every SRAM output then reaches its register
within about 50 um. The channels between SRAM pairs are placement blockages,
and a 4 um halo keeps cells off every macro edge. The sliver west of the
offset store and the rows north of the SRAMs are blockages too, because a
cell there reaches the rest of the die only round the ends of the macros.

The south strip carries each lane's skid FIFO and pin register along
Metal3 and Metal5, and is 14 rows deep for their east-west wiring. The
north margin only keeps the SRAMs clear of the core edge, since the ring
runs on TopMetal1 and TopMetal2 above the SRAMs' layers.

The top's grid joins the tiles' Metal4 straps with Metal5 straps at a
20.16 um pitch, and the SRAMs' Metal4 supply stripes with TopMetal1 straps
that cross them. Each crossing over an SRAM has a single row of cuts, so
that the Metal5 pads leave most of each stripe's width to signals that
cross the SRAM. The core straps are TopMetal1 and TopMetal2, 4 um at a 60 um
pitch, and every TopMetal2 line wider than 5 um keeps 5 um to a neighbour
that runs beside it for more than 50 um.

Each tile's pins are on Metal2 along its north edge, with the coefficient
and parameter buses to the west, the column bus in the middle and ``clk`` at
the centre, because the top's clock reaches a tile only through the band.
The output lane is at the centre of the south edge. The tile's supply pins
are its full-height Metal4 straps, 2.2 um wide at a 50.4 um pitch.

Both levels carry islands of 23 spare cells each, for fixes made in the
metal layers alone (integration manual, Spare cells). Every standard cell
must lie within 150 um of an island in the tile and within 250 um at the
top. The tile's 22 islands lie on a staggered grid of rows of
four and five over the core, and the top's 37 where its logic is. The
islands are placed after global placement, so the utilization target above
is judged without them. They add 8,223 um2 to the tile, 1.1% of its core,
and 13,829 um2 to the top.

Clock trees and scan chains
---------------------------

Each tile has its own tree below its ``clk`` pin, built within the kit's
fanout limit of 8, with the leaf gates next to the root so that a closed
gate stops its whole branch. The top's root gate in front of the tile stops
the rest. The tile's two scan chains split its flops by location, each
ordered by nearest neighbour from its ``scan_in`` pin.

At the top, the clock enters through the channel between tiles 1 and 2. A
trunk of repeaters runs up the channel to the cluster of root gates, which
stands where the channel meets the band, and every other part of the tree
is built below it. The trunk's own sinks (the input streams' port gates, the
``clk`` side of the register interface and the ungated flops, among them the
term registers and counters of every ``rsmp_clock_root``) get one tree from
a buffer at the cluster, and each root gate gets a tree of its own. The trees
are built apart, so every branch whose registers come earlier on average than
those of the latest branch gets delay stages just below its root gate, where
they stop with it. The term registers, which stand in their regions, and the
counters are therefore clocked at the mean arrival like the registers that
drive their terms, and no shift path into or out of them crosses a skew.

Each tile's clock pin is fed from its own root gate by a line of repeaters
along the band, timed to arrive ahead of the top's mean register arrival by
the insertion delay that the tile's Liberty view gives, so that the tile's
registers arrive with the top's. The lines are laid before the branches are
balanced, and the balance target is the later of the latest branch and the
latest tile's registers fed with no delay stage, so that tiles 0 and 3, the
farthest from the gates, can reach the mean as well. Each SRAM is clocked from a net of its own
branch within 400 um, about 1.0 ns ahead of its registers at the slow corner,
because the SRAM inputs need up to 1.38 ns of hold while their setup times
are negative. Where no net of the branch is early enough, a line of
repeaters from the root gate serves the SRAM. The SRAM and its registers see
the same edges and keep the lead whether the gate is open or closed.
``cfg_clk`` is brought to the arrival of ``clk`` with delay cells after its
port, because the two are timed as one synchronous pair.

The top's chains 0 and 1 split its ``clk`` flops at the median ``x``, and
chain 2 takes every ``cfg_clk`` flop, so that no chain changes clock or edge
and no lockup latch is needed. Each synchronizer's first stage is followed
directly by its second in the chain.

Every register reached from a data port of the ``clk`` domain through any
logic, or driving a ``clk`` chain's ``scan_out`` pin, is a port register (186
of them on the final netlist of run T30). After the branches are balanced,
each leaf gate or ungated flop that clocks port registers and lies more than
0.15 ns from the mean arrival is hung on the net of its own branch that
brings it nearest to the mean, because a net of another branch runs while its
own root gate is closed. A clock round after the ECO corrects the port
registers found on extraction. An early register gets delay stages on its
clock pin, and a late head is moved within its branch only where every port
register that it carries then lands within 0.4 ns of the mean. The round also
buffers any register clock net over 0.18 ns of slew at the slow corner.

Power
-----

Power is computed by ``make check-idle-power`` from the testbench's idle run
(clocks running, no valid input) and its sustained workload, simulated on the
final netlists of both levels and timed with their extracted parasitics. The
requirements judge it at the slow corner. The figures below are those of
run T30.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Slow, idle
     - Slow, full load
     - Typical, idle
     - Typical, full load
   * - standard cells
     - 3.34
     - 80.86
     - 3.85
     - 98.11
   * - of which clock network
     - 2.81
     - 43.34
     - 3.32
     - 53.63
   * - SRAM macros
     - 0.02
     - 35.65
     - 0.00
     - 43.79

The idle share of standard-cell power is 4.1% at the slow corner and 3.9%
at the typical one, against the limit of 15%, and 99.5% of the 19,222 flops
sit behind a clock gate of either level, the 250 spare flops included. The
SRAM figures come from the kit's slow and typical views of the macros. Glitch power is not included, because
the simulation has no delays. Run T10, which had no root clock gates, drew
20.37 mW of standard-cell power at idle at the slow corner (26.6%), 19.38 mW
of it in the clock network.

The check also reports the clock network by part. Each part is traced from
the netlists, starting at the ``clk`` and ``cfg_clk`` ports and passing
through buffers, inverters and delay cells. A root gate is the gate cell of
an ``rsmp_clock_root`` instance, found by its name (for example
``g_tile_root[0].u_root.u_gate.u_cell``), and every other clock gate is a
leaf gate.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - root gates
     - the gate cells of the ``rsmp_clock_root`` instances
   * - root enables
     - the term registers and counters in the fan-in of each root gate's
       ``GATE`` pin
   * - trunk
     - buffers from the clock ports to the root gates and to the leaf gates
       and ungated flops of the trunk
   * - branch (one for each root gate)
     - buffers between a root gate and the leaf gates, flops and macros below
       it
   * - SRAM leads
     - buffers that clock SRAM clock pins and nothing else
   * - tile leads
     - buffers that clock tile ``clk`` pins and nothing else
   * - no load
     - buffers that clock no pin
   * - leaf gates
     - every clock gate that is not a root gate
   * - below leaf gates
     - buffers driven from a leaf gate

Each tile's tree is reported as its own trunk, no load, leaf gates and below
leaf gates. The root enables are in the register group, so they are left
out when the parts are added up. Every other part is in the clock group, and
the parts must add up to it within 0.002 mW. The check fails when the clock
reaches a pin of any other cell (antenna diodes aside), when a root gate is
clocked from below another gate or is not reached from ``clk``, and when no
register drives a root gate's ``GATE`` pin.
