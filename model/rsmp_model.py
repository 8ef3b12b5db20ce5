"""Bit-exact reference model of the compass-rsmp output lanes."""

HTAPS = 6
STRIPS = 4
STRIP_PIXELS = 480
STRIP_COLUMNS = 512
GUARD = 16
LINE_PIXELS = STRIPS * STRIP_PIXELS
GUARD_LINES = 16
PATCH = 64
PATCHES = 30
PHASES = 16
VTAPS = 6
MAX_SPREAD = 2
COEF_ENTRIES = 256
HORIZONTAL_BASE = 128
SWATH_LINES_ADDRESS = 0x000
STATUS_ADDRESS = 0x004
COEF_TILE_ADDRESS = 0x008
PARAMETERS_ADDRESS = 0x00C
EVENT_COUNT_ADDRESS = 0x018
COEF_ADDRESS = 0x400
STATUS_BITS = 3
ACCESS_ERROR = 3
EVENT_LIMIT = 255


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def patch_rows(lines):
    return (lines + PATCH - 1) // PATCH


def input_lines(lines):
    return lines + 2 * GUARD_LINES


# coefficients

def default_entries(htaps=HTAPS):
    entries = [0] * COEF_ENTRIES
    for phase in range(PHASES):
        entries[VTAPS * phase + VTAPS // 2 - 1] = 256 - 16 * phase
        entries[VTAPS * phase + VTAPS // 2] = 16 * phase
        if htaps != VTAPS:
            base = HORIZONTAL_BASE + htaps * phase
            entries[base + htaps // 2 - 1] = 256 - 16 * phase
            entries[base + htaps // 2] = 16 * phase
    return entries


def held_entries(htaps=HTAPS):
    held = list(range(VTAPS * PHASES))
    if htaps != VTAPS:
        held += range(HORIZONTAL_BASE, HORIZONTAL_BASE + htaps * PHASES)
    return held


def vertical_table(entries):
    return [[signed(entries[VTAPS * phase + tap], 10) for tap in range(VTAPS)]
            for phase in range(PHASES)]


def horizontal_table(entries, htaps=HTAPS):
    if htaps == VTAPS:
        return vertical_table(entries)
    return [[signed(entries[HORIZONTAL_BASE + htaps * phase + tap], 10)
             for tap in range(htaps)]
            for phase in range(PHASES)]


# offsets

def centre_offsets(rows, y):
    """Q of the 30 centres of output line y, signed 4.14."""
    count = len(rows)
    if y < 32:
        return [64 * value for value in rows[0]]
    row = (y - 32) >> 6
    if row < count - 1:
        weight = (y - 32) % 64
        return [(64 - weight) * upper + weight * lower
                for upper, lower in zip(rows[row], rows[row + 1])]
    return [64 * value for value in rows[count - 1]]


def offset_at(centres, x):
    """D at global position x, signed 4.20."""
    if x < 32:
        return 64 * centres[0]
    if x >= 1888:
        return 64 * centres[PATCHES - 1]
    patch = (x - 32) >> 6
    slope = centres[patch + 1] - centres[patch]
    return 64 * centres[patch] + slope * (x - (64 * patch + 32))


def line_window(dy_centres):
    low = min(dy_centres) >> 14
    high = max(dy_centres) >> 14
    return low, high


# filters

def vertical_filter(ref, y, dy_centres, table, strip):
    dmin, _ = line_window(dy_centres)
    base = y + GUARD_LINES - 2 + dmin
    results = []
    for column in range(STRIP_COLUMNS):
        offset = offset_at(dy_centres, STRIP_PIXELS * strip + column - GUARD)
        line = base + min((offset >> 20) - dmin, MAX_SPREAD)
        coefficients = table[(offset >> 16) % PHASES]
        total = 0
        for tap in range(VTAPS):
            total += coefficients[tap] * ref[line + tap][strip][column]
        results.append(saturate((total + 32) >> 6, -1024, 1023))
    return results


def horizontal_filter(columns, dx_centres, table, strip, htaps=HTAPS):
    reach = htaps // 2 - 1
    pixels = []
    for index in range(STRIP_PIXELS):
        offset = offset_at(dx_centres, STRIP_PIXELS * strip + index)
        position = ((index + GUARD) << 20) + offset
        first = (position >> 20) - reach
        coefficients = table[(position >> 16) % PHASES]
        total = 0
        for tap in range(htaps):
            total += coefficients[tap] * columns[first + tap]
        pixels.append(saturate((total + 128) >> 8, 0, 1023))
    return pixels


# swath

class Swath:
    """Output of one swath: lanes[strip][line] holds 480 pixels."""

    def __init__(self, lines):
        self.lines = lines
        self.lanes = [[] for _ in range(STRIPS)]
        self.windows = []

    @property
    def clamped(self):
        return any(high - low > MAX_SPREAD for low, high in self.windows)

    @property
    def clamped_lines(self):
        return sum(high - low > MAX_SPREAD for low, high in self.windows)


def resample(ref, dx_rows, dy_rows, entries, lines, htaps=HTAPS, count=None):
    """Resample a swath of `lines` output lines.

    ref[l][strip][column] holds the lines + 32 input lines. dx_rows and
    dy_rows hold ceil(lines / 64) rows of 30 patch offsets, signed 4.8.
    entries is the coefficient table as written at COEF[0..255]. count limits
    the output to the first lines of the swath.
    """
    rows = patch_rows(lines)
    if len(dx_rows) < rows or len(dy_rows) < rows:
        raise ValueError("swath of %d lines needs %d patch rows" % (lines, rows))
    if len(ref) < input_lines(lines):
        raise ValueError("swath of %d lines needs %d input lines" % (lines, input_lines(lines)))
    vertical = vertical_table(entries)
    horizontal = horizontal_table(entries, htaps)
    swath = Swath(lines)
    for y in range(lines if count is None else min(count, lines)):
        dx_centres = centre_offsets(dx_rows[:rows], y)
        dy_centres = centre_offsets(dy_rows[:rows], y)
        swath.windows.append(line_window(dy_centres))
        for strip in range(STRIPS):
            columns = vertical_filter(ref, y, dy_centres, vertical, strip)
            swath.lanes[strip].append(
                horizontal_filter(columns, dx_centres, horizontal, strip, htaps))
    return swath


# status

def slave_error(address, write, strobes=0xF, event_count=True):
    """True where the register file answers a request with SLVERR: an unmapped
    address, or a write to COEF[a] without both low strobes."""
    address &= 0xFFC
    if COEF_ADDRESS <= address < COEF_ADDRESS + 4 * COEF_ENTRIES:
        return bool(write) and strobes & 0b11 != 0b11
    mapped = {SWATH_LINES_ADDRESS, STATUS_ADDRESS, COEF_TILE_ADDRESS, PARAMETERS_ADDRESS}
    if event_count:
        mapped.add(EVENT_COUNT_ADDRESS)
    return address not in mapped


class Status:
    """STATUS as the clk side keeps it, and EVENT_COUNT.

    Bit i of STATUS (SPREAD_CLAMPED, REF_FRAME_ERROR, OFS_FRAME_ERROR) is set
    in a cycle whose set condition i is raised, and count i of EVENT_COUNT
    counts those cycles up to 255. A write of 1 with cfg_wstrb[0] clears a bit
    and its count, and a set in the cycle of the clear wins. With event_count
    false the model is release 1.2's, where the address of EVENT_COUNT is
    unmapped.

    With access_error the model is release 1.6's: bit 3 (ACCESS_ERROR) is set
    by each request that the register file answers with SLVERR, and is
    cleared like the others. It has no count.
    """

    def __init__(self, event_count=True, access_error=False):
        self.event_count = event_count
        self.access_error = access_error
        self.width = STATUS_BITS + int(access_error)
        self.bits = 0
        self.counts = [0] * STATUS_BITS

    def cycle(self, raised=0, cleared=0):
        for bit in range(STATUS_BITS):
            if cleared >> bit & 1:
                self.counts[bit] = 0
            if raised >> bit & 1:
                self.counts[bit] = min(self.counts[bit] + 1, EVENT_LIMIT)
        self.bits = (self.bits & ~cleared | raised) & ((1 << self.width) - 1)

    def request(self, address, write, data=0, strobes=0xF, raised=0):
        """A request that the register file completes in a cycle with the set
        conditions raised. Returns True for SLVERR."""
        error = slave_error(address, write, strobes, self.event_count)
        if error and self.access_error:
            raised |= 1 << ACCESS_ERROR
        cleared = 0
        if write and address & 0xFFC == STATUS_ADDRESS and strobes & 1:
            cleared = data & ((1 << self.width) - 1)
        self.cycle(raised, cleared)
        return error

    def write(self, address, data, strobes, raised=0):
        """A register write applied in a cycle with the set conditions raised."""
        return self.request(address, True, data, strobes, raised)

    def read(self, address):
        """Read data, or None for an unmapped address (SLVERR)."""
        address &= 0xFFC
        if address == STATUS_ADDRESS:
            return self.bits
        if address == EVENT_COUNT_ADDRESS:
            if not self.event_count:
                return None
            return sum(count << (8 * bit) for bit, count in enumerate(self.counts))
        raise ValueError("register %03x is not modelled" % address)


def swath_events(swath, event_count=True, access_error=False):
    """EVENT_COUNT after a swath from reset, from its clamped lines."""
    status = Status(event_count, access_error)
    for low, high in swath.windows:
        status.cycle(raised=int(high - low > MAX_SPREAD))
    return status.read(EVENT_COUNT_ADDRESS)


# stream formats

def offset_words(dx_rows, dy_rows):
    """Offset stream words of a swath, 15 per patch row."""
    words = []
    for dx_row, dy_row in zip(dx_rows, dy_rows):
        for word in range(PATCHES // 2):
            value = 0
            for half in range(2):
                patch = 2 * word + half
                value |= (dx_row[patch] & 0xFFF) << (32 * half)
                value |= (dy_row[patch] & 0xFFF) << (32 * half + 16)
            words.append(value)
    return words
