MASK32 = (1 << 32) - 1

ADDR_ID = 0x000
ADDR_STATUS = 0x001
ADDR_CONTROL = 0x002
ADDR_PROGRAM = 0x010
ADDR_MIRROR = 0x020
ADDR_OUT_SIZE = 0x030
ADDR_SRC_LAST = 0x031
ADDR_START_X = 0x032
ADDR_START_Y = 0x033
ADDR_STEP_XX = 0x034
ADDR_STEP_YX = 0x035
ADDR_STEP_XY = 0x036
ADDR_STEP_YY = 0x037

ID_VALUE = 0x4B445603

CACHE_LINES = 16
TILE_BEATS = 32


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def shadow_masks():
    masks = {
        ADDR_PROGRAM: 0xFFFF000F,
        ADDR_OUT_SIZE: 0x0FFF0FFF,
        ADDR_SRC_LAST: 0x07FF07FF,
    }
    for mirror in range(4):
        masks[ADDR_MIRROR + 4 * mirror] = 0x0000FFFF
        masks[ADDR_MIRROR + 4 * mirror + 1] = 0x0000FFFF
        masks[ADDR_MIRROR + 4 * mirror + 2] = MASK32
    for addr in range(ADDR_START_X, ADDR_STEP_YY + 1):
        masks[addr] = MASK32
    return masks


SHADOW_MASKS = shadow_masks()


# source image

def source_word(x, y):
    """32-bit frame-store word of source pixel (x, y); bits 31:30 are junk."""
    h = ((x * 0x9E3779B1) ^ (y * 0x85EBCA77) ^ 0x27D4EB2F) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 13
    return h


def source_pixel(x, y):
    return source_word(x, y) & 0x3FFFFFFF


def tile_beats(tile_x, tile_y):
    beats = []
    for beat in range(TILE_BEATS):
        y = tile_y * 8 + beat // 4
        x = tile_x * 8 + 2 * (beat % 4)
        beats.append(source_word(x, y) | (source_word(x + 1, y) << 32))
    return beats


# coefficient set

class CoefficientSet:
    """Decoded view of a register set (raw 32-bit register values by address)."""

    def __init__(self, regs):
        self.regs = dict(regs)
        get = lambda addr: self.regs.get(addr, 0) & SHADOW_MASKS[addr]
        program = get(ADDR_PROGRAM)
        self.length = min(program & 0xF, 8)
        self.steps = [(program >> (16 + 2 * k)) & 3 for k in range(8)]
        self.mirrors = []
        for m in range(4):
            a = signed(get(ADDR_MIRROR + 4 * m), 16)
            b = signed(get(ADDR_MIRROR + 4 * m + 1), 16)
            c = signed(get(ADDR_MIRROR + 4 * m + 2), 32)
            self.mirrors.append((a, b, c))
        out_size = get(ADDR_OUT_SIZE)
        self.width = out_size & 0xFFF
        self.height = (out_size >> 16) & 0xFFF
        src_last = get(ADDR_SRC_LAST)
        self.last_x = src_last & 0x7FF
        self.last_y = (src_last >> 16) & 0x7FF
        self.start_x = get(ADDR_START_X)
        self.start_y = get(ADDR_START_Y)
        self.step_xx = get(ADDR_STEP_XX)
        self.step_yx = get(ADDR_STEP_YX)
        self.step_xy = get(ADDR_STEP_XY)
        self.step_yy = get(ADDR_STEP_YY)

    @property
    def empty(self):
        return self.width == 0 or self.height == 0

    def passes(self, stages):
        return max(1, -(-self.length // stages))


# address generator

def round_coordinate(accumulator):
    return sat16((signed(accumulator, 32) + 2048) >> 12)


def walk(cs):
    """Yield (X, Y, line_end, field_end) in raster order of the window."""
    if cs.empty:
        return
    row_x, row_y = cs.start_x, cs.start_y
    for line in range(cs.height):
        pixel_x, pixel_y = row_x, row_y
        for column in range(cs.width):
            line_end = column == cs.width - 1
            field_end = line_end and line == cs.height - 1
            yield round_coordinate(pixel_x), round_coordinate(pixel_y), line_end, field_end
            pixel_x = (pixel_x + cs.step_xx) & MASK32
            pixel_y = (pixel_y + cs.step_yx) & MASK32
        row_x = (row_x + cs.step_xy) & MASK32
        row_y = (row_y + cs.step_yy) & MASK32


# fold unit

def fold_step(x, y, mirror):
    a, b, c = mirror
    d = a * x + b * y + c
    if d >= 0:
        return x, y
    x_new = sat16((x * (1 << 28) - 2 * d * a + (1 << 27)) >> 28)
    y_new = sat16((y * (1 << 28) - 2 * d * b + (1 << 27)) >> 28)
    return x_new, y_new


def fold(x, y, cs):
    for k in range(cs.length):
        x, y = fold_step(x, y, cs.mirrors[cs.steps[k]])
    return x, y


def fold_ring(x, y, cs, stages):
    """Fold through a ring of stages, pass by pass, as the hardware orders it."""
    for p in range(cs.passes(stages)):
        for s in range(stages):
            k = p * stages + s
            if k < cs.length:
                x, y = fold_step(x, y, cs.mirrors[cs.steps[k]])
    return x, y


# tap generator

def reflect_tap(t, last):
    if t < 0:
        r = -t
    elif t > last:
        r = 2 * last - t
    else:
        r = t
    return max(0, min(last, r))


def taps(x, y, cs):
    x0 = x >> 4
    y0 = y >> 4
    fx = x & 15
    fy = y & 15
    return (reflect_tap(x0, cs.last_x), reflect_tap(x0 + 1, cs.last_x),
            reflect_tap(y0, cs.last_y), reflect_tap(y0 + 1, cs.last_y), fx, fy)


# resampler

def bilinear(p00, p01, p10, p11, fx, fy):
    out = 0
    for shift in (0, 10, 20):
        c00 = (p00 >> shift) & 0x3FF
        c01 = (p01 >> shift) & 0x3FF
        c10 = (p10 >> shift) & 0x3FF
        c11 = (p11 >> shift) & 0x3FF
        v = ((16 - fx) * (16 - fy) * c00 + fx * (16 - fy) * c01
             + (16 - fx) * fy * c10 + fx * fy * c11 + 128) >> 8
        assert 0 <= v <= 1023
        out |= v << shift
    return out


def bilinear_two_pass(p00, p01, p10, p11, fx, fy):
    out = 0
    for shift in (0, 10, 20):
        c = [(p >> shift) & 0x3FF for p in (p00, p01, p10, p11)]
        h0 = (16 - fx) * c[0] + fx * c[1]
        h1 = (16 - fx) * c[2] + fx * c[3]
        out |= (((16 - fy) * h0 + fy * h1 + 128) >> 8) << shift
    return out


def footprint(tx):
    x0, x1, y0, y1, fx, fy = tx
    return [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]


# cache

def line_of(tile_x, tile_y):
    return ((tile_y & 3) << 2) | (tile_x & 3)


def tag_of(tile_x, tile_y):
    return ((tile_x >> 2) << 6) | (tile_y >> 2)


def bank_taps(tap_set):
    """Map each used bank to the source pixel it reads, in bank order."""
    x0, x1, y0, y1 = tap_set[:4]
    used = {}
    for row in (y0, y1):
        for column in (x0, x1):
            used[((row & 1) << 1) | (column & 1)] = (column, row)
    return [(bank, used[bank]) for bank in sorted(used)]


class Cache:
    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = [False] * CACHE_LINES
        self.tag = [0] * CACHE_LINES

    def missing(self, tile_x, tile_y):
        line = line_of(tile_x, tile_y)
        return not self.valid[line] or self.tag[line] != tag_of(tile_x, tile_y)

    def lookup(self, tap_set):
        """Return the tiles requested for one footprint, in order."""
        requests = []
        while True:
            miss = None
            for bank, (column, row) in bank_taps(tap_set):
                tile = (column >> 3, row >> 3)
                if self.missing(*tile):
                    miss = tile
                    break
            if miss is None:
                return requests
            assert len(requests) < 4
            line = line_of(*miss)
            self.valid[line] = False
            requests.append(miss)
            self.tag[line] = tag_of(*miss)
            self.valid[line] = True


# one field

def pixel_word(data, line_end, field_end):
    return (int(field_end) << 31) | (int(line_end) << 30) | data


def run_field(cs, image=source_pixel):
    """Return (pixels, tiles): flagged pixel words and requested tiles in order."""
    cache = Cache()
    pixels = []
    tiles = []
    for x, y, line_end, field_end in walk(cs):
        fx_, fy_ = fold(x, y, cs)
        tap_set = taps(fx_, fy_, cs)
        tiles.extend(cache.lookup(tap_set))
        x0, x1, y0, y1, fx, fy = tap_set
        data = bilinear(image(x0, y0), image(x1, y0), image(x0, y1), image(x1, y1), fx, fy)
        pixels.append(pixel_word(data, line_end, field_end))
    return pixels, tiles


# registers

class RegisterFile:
    """Register behaviour of the clk domain, one call of cycle() per clk edge.

    field_start is the registered sample of the input, the value that the
    port had at the edge before, so an event is a 1 after a 0; the sample
    resets to 1. last_pixel_taken is the registered end of a field: it is
    given on the edge after the one that transfers the field's last pixel at
    the pixel port. A call's changes are those of its edge, so a start event
    whose first 1 is sampled on edge e swaps on edge e + 2 if no field is
    active, and a field whose last pixel is taken on edge t lets a pending
    start swap on edge t + 2, as the interface document gives them.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = {addr: 0 for addr in SHADOW_MASKS}
        self.active = dict(self.shadow)
        self.commit = 0
        self.refused = 0
        self.start_pending = 0
        self.field_active = 0
        self.overrun = 0
        self.recorded_commit = 0
        self.last_sample = 1
        self.swaps = []

    def status(self):
        return (self.commit | (self.refused << 1) | (self.start_pending << 2)
                | (self.field_active << 3) | (self.overrun << 4))

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_STATUS:
            return self.status()
        if addr in SHADOW_MASKS:
            return self.shadow[addr] & SHADOW_MASKS[addr]
        return 0

    def cycle(self, access=None, field_start=0, last_pixel_taken=False):
        """Advance one edge. access is (write, addr, data) or None.

        Returns the read data of a read access, and records each swap as
        (copied, active set) in self.swaps.
        """
        commit = self.commit
        refused = self.refused
        start_pending = self.start_pending
        field_active = self.field_active
        overrun = self.overrun
        recorded = self.recorded_commit
        shadow_before = dict(self.shadow)
        rdata = None

        if last_pixel_taken:
            field_active = 0

        swap = self.start_pending and not self.field_active
        copying = swap and self.recorded_commit
        if swap:
            if copying:
                self.active = dict(shadow_before)
                commit = 0
            start_pending = 0
            field_active = 0 if CoefficientSet(self.active).empty else 1
            self.swaps.append((bool(copying), CoefficientSet(self.active)))

        if access is not None:
            write, addr, data = access
            if not write:
                rdata = self.read(addr)
            elif addr == ADDR_CONTROL:
                if data & 2:
                    refused = 0
                if data & 4:
                    overrun = 0
                if data & 1:
                    commit = 1
            elif addr in SHADOW_MASKS:
                if self.commit and not copying:
                    refused = 1
                else:
                    self.shadow[addr] = data & SHADOW_MASKS[addr]

        # an event in a swap cycle records COMMIT as the swap leaves it; an
        # event while a field is active or a start is pending (the swap cycle
        # included) sets OVERRUN, which wins over a clear in the same cycle
        if field_start and not self.last_sample:
            start_pending = 1
            recorded = 0 if copying else self.commit
            if self.field_active or self.start_pending:
                overrun = 1
        self.last_sample = field_start

        self.commit = commit
        self.refused = refused
        self.start_pending = start_pending
        self.field_active = field_active
        self.overrun = overrun
        self.recorded_commit = recorded
        return rdata


def parse_case(path):
    """Read a case file of {addr[11:0], data[31:0]} hex words."""
    writes = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip().replace('_', '')
            if not line:
                continue
            word = int(line, 16)
            writes.append(((word >> 32) & 0xFFF, word & MASK32))
    return writes


def case_set(writes):
    regs = {}
    for addr, data in writes:
        if addr in SHADOW_MASKS:
            regs[addr] = data & SHADOW_MASKS[addr]
    return CoefficientSet(regs)
