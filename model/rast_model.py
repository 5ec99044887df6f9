# ==========================================================================
# rast_model.py : bit-exact functional model of Cloudberry-RAST
# ==========================================================================

import math

from rast_arith import (
    DIV255, DN2_LIMIT, MARKER_TAG, TILE_BYTES, TILE_FORMAT,
    WORD_INDEX, box_axis, div255, drop_reason, f32_bits, is_marker, norm_axis,
    partition_of, s16, size_and_step, tile_address,
)

__all__ = [
    'L2', 'RastModel', 'point_word', 'point_word_raw', 'marker_word',
    'f32_bits', 'setup', 'OKAY', 'SLVERR', 'DECERR', 'COUNTER_NAMES',
    'UNMODELLED',
]

OKAY   = 0
SLVERR = 2
DECERR = 3

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

# ==========================================================================
# Register map
# ==========================================================================

REG_ID          = 0x000
REG_STATUS      = 0x004
REG_IRQ_STATUS  = 0x008
REG_IRQ_ENABLE  = 0x00C
REG_FB_BASE_LO  = 0x010
REG_FB_BASE_HI  = 0x014
REG_SCREEN      = 0x018
REG_FLUSH       = 0x01C
REG_FALLOFF     = 0x040
REG_PERF_CLEAR  = 0x0AC

ID_VALUE        = 0x52415354
SCREEN_RESET    = 0x0003000F
FALLOFF_RESET   = 0xFFFFFFFF

FB_BASE_LO_BITS = 0xFFFFF000
FB_BASE_HI_BITS = 0x000000FF
SCREEN_BITS     = 0x003F003F
IRQ_BITS        = 0x00000007

FLUSH_DONE      = 1
AXI_ERROR       = 2
POINT_DROPPED   = 4

COUNTER_NAMES = {
    0x080: 'POINTS_IN',
    0x084: 'POINTS_DROPPED',
    0x088: 'POINTS_CULLED',
    0x08C: 'MARKERS',
    0x090: 'QUADS',
    0x094: 'SAMPLES',
    0x098: 'TILE_LOADS',
    0x09C: 'TILE_WRITES',
}

# Cycle-based registers read back as None because a functional model has no
# cycles; a comparison against them must fail rather than pass on a guess.
UNMODELLED = {
    0x0A0: 'LINK_STALLS',
    0x0A4: 'LAT_FIRST',
    0x0A8: 'LAT_REBLEND',
    0x0B0: 'CYCLES',
    0x0B4: 'FIRST_ACCEPT',
    0x0B8: 'LAST_WRITE',
}


def strobe_mask(strb):
    mask = 0
    for lane in range(4):
        if strb >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


# ==========================================================================
# Link words
# ==========================================================================

def point_word_raw(x_fixed, y_fixed, size_bits, w_bits, rgba):
    red, green, blue, alpha = rgba
    return ((x_fixed & 0xFFFF)
            | (y_fixed & 0xFFFF) << 16
            | (size_bits & MASK32) << 32
            | (w_bits & MASK32) << 64
            | (red & 0xFF) << 96
            | (green & 0xFF) << 104
            | (blue & 0xFF) << 112
            | (alpha & 0xFF) << 120)


def point_word(x, y, size, w, rgba, fixed=False):
    if fixed:
        x_fixed, y_fixed = int(x), int(y)
    else:
        x_fixed = math.floor(x * 16 + 0.5)
        y_fixed = math.floor(y * 16 + 0.5)
    for value in (x_fixed, y_fixed):
        if not -0x8000 <= value <= 0x7FFF:
            raise ValueError('coordinate outside s11.4: %r' % (value / 16,))
    return point_word_raw(x_fixed, y_fixed, f32_bits(size), f32_bits(w), rgba)


def marker_word(gx, gy, next_gx, next_gy, no_next=False):
    return ((gx & 0xFF)
            | (gy & 0xFF) << 8
            | (next_gx & 0xFF) << 16
            | (next_gy & 0xFF) << 24
            | (1 if no_next else 0) << 32
            | MARKER_TAG << 80)


def tile_range(low, high, limit):
    first = max(low >> 5, 0)
    last = min(high >> 5, limit - 1)
    return first, last


def setup(word, screen=(16, 4), group=None):
    """Classify one link word as the binner sees it."""
    if is_marker(word):
        return {
            'kind': 'marker',
            'gx': word & 0xFF,
            'gy': (word >> 8) & 0xFF,
            'next_gx': (word >> 16) & 0xFF,
            'next_gy': (word >> 24) & 0xFF,
            'no_next': bool((word >> 32) & 1),
        }

    size_bits = (word >> 32) & MASK32
    w_bits = (word >> 64) & MASK32
    result = {
        'kind': 'point',
        'x': s16(word),
        'y': s16(word >> 16),
        'rgba': tuple((word >> shift) & 0xFF for shift in (96, 104, 112, 120)),
        'drop': drop_reason(size_bits, w_bits),
    }
    result['dropped'] = result['drop'] is not None
    if result['dropped']:
        result['culled'] = False
        result['tiles'] = []
        return result

    size, step, s_raw, step_raw = size_and_step(size_bits, w_bits)
    radius = size >> 5
    px_min, px_max = box_axis(result['x'], radius)
    py_min, py_max = box_axis(result['y'], radius)
    result.update(S=size, STEP=step, S_raw=s_raw, STEP_raw=step_raw,
                  R=radius, bbox=(px_min, px_max, py_min, py_max))
    result['box_empty'] = px_min > px_max or py_min > py_max

    tiles = []
    if not result['box_empty']:
        tx_first, tx_last = tile_range(px_min, px_max, screen[0])
        ty_first, ty_last = tile_range(py_min, py_max, screen[1])
        if group is not None:
            tx_first = max(tx_first, 4 * group[0])
            tx_last = min(tx_last, 4 * group[0] + 3)
            ty_first = max(ty_first, 2 * group[1])
            ty_last = min(ty_last, 2 * group[1] + 1)
        tiles = [(tx, ty) for ty in range(ty_first, ty_last + 1)
                 for tx in range(tx_first, tx_last + 1)]
    result['tiles'] = tiles
    result['culled'] = not tiles
    return result


# ==========================================================================
# L2
# ==========================================================================

class L2:
    """Sparse byte memory in 4 KB pages; unwritten bytes read as 0."""

    PAGE = 4096

    def __init__(self):
        self.pages = {}

    def read(self, addr, n):
        out = bytearray()
        while n > 0:
            page, offset = divmod(addr, self.PAGE)
            count = min(n, self.PAGE - offset)
            data = self.pages.get(page)
            out += data[offset:offset + count] if data else bytes(count)
            addr += count
            n -= count
        return bytes(out)

    def write(self, addr, data):
        data = bytes(data)
        position = 0
        while position < len(data):
            page, offset = divmod(addr, self.PAGE)
            count = min(len(data) - position, self.PAGE - offset)
            store = self.pages.get(page)
            if store is None:
                store = self.pages[page] = bytearray(self.PAGE)
            store[offset:offset + count] = data[position:position + count]
            addr += count
            position += count

    def written_pages(self):
        return sorted(page * self.PAGE for page in self.pages)


# ==========================================================================
# Tile slots
# ==========================================================================

class Slot:
    __slots__ = ('address', 'valid', 'dirty', 'used', 'words')

    def __init__(self):
        self.address = None
        self.valid = False
        self.dirty = False
        self.used = 0
        self.words = None

    def holds(self, address):
        return self.valid and self.address == address


class Partition:
    __slots__ = ('number', 'slots', 'render')

    def __init__(self, number):
        self.number = number
        self.slots = [Slot(), Slot()]
        self.render = 0

    def holder(self, address):
        for slot in self.slots:
            if slot.holds(address):
                return slot
        return None

    def victim(self):
        # Invalid slot first, else the least recently rendered (slot A on a tie)
        for slot in self.slots:
            if not slot.valid:
                return slot
        return min(self.slots, key=lambda slot: slot.used)


# ==========================================================================
# Model
# ==========================================================================

class RastModel:
    def __init__(self, l2=None):
        self.l2 = l2 if l2 is not None else L2()
        self.partitions = [Partition(p) for p in range(8)]
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.in_reset = False
        self.reg_in_reset = False
        self.tick = 0
        self.binned = False
        self.group = None
        self.reset_registers()
        self.core_base = 0
        self.core_width = 16
        self.core_height = 4
        self.falloff = [255] * 32
        self.replay()

    # ----------------------------------------------------------- registers
    def reset_registers(self):
        self.irq_status = 0
        self.irq_enable = 0
        self.fb_base_lo = 0
        self.fb_base_hi = 0
        self.screen = SCREEN_RESET
        self.falloff_words = [FALLOFF_RESET] * 8

    @property
    def fb_base(self):
        return (self.fb_base_hi << 32) | self.fb_base_lo

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def clear_counters(self):
        for name in self.counters:
            self.counters[name] = 0

    def reg_write(self, addr, data, strb=0xF):
        offset = addr & 0xFFC
        data &= MASK32
        mask = strobe_mask(strb)

        if offset in (REG_ID, REG_STATUS) or offset in COUNTER_NAMES or offset in UNMODELLED:
            return OKAY

        if offset == REG_IRQ_STATUS:
            self.irq_status &= ~data & IRQ_BITS
            return OKAY

        if offset == REG_IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, data, mask & IRQ_BITS)
            return OKAY

        if offset == REG_FB_BASE_LO:
            self.fb_base_lo = merge(self.fb_base_lo, data, mask & FB_BASE_LO_BITS)
            if not self.in_reset:
                self.command_config()
            return OKAY

        if offset == REG_FB_BASE_HI:
            self.fb_base_hi = merge(self.fb_base_hi, data, mask & FB_BASE_HI_BITS)
            if not self.in_reset:
                self.command_config()
            return OKAY

        if offset == REG_SCREEN:
            self.screen = merge(self.screen, data, mask & SCREEN_BITS)
            if not self.in_reset:
                self.command_config()
            return OKAY

        if offset == REG_FLUSH:
            if not data & 1:
                return OKAY
            if self.in_reset:
                return SLVERR
            self.command_flush()
            return OKAY

        if REG_FALLOFF <= offset < REG_FALLOFF + 32:
            index = (offset - REG_FALLOFF) >> 2
            self.falloff_words[index] = merge(self.falloff_words[index], data, mask)
            if not self.in_reset:
                self.command_table(index, data, strb)
            return OKAY

        if offset == REG_PERF_CLEAR:
            if data & 1:
                self.clear_counters()
            return OKAY

        return DECERR

    def reg_read(self, addr):
        offset = addr & 0xFFC
        if offset == REG_ID:
            return ID_VALUE, OKAY
        if offset == REG_STATUS:
            return (4 if self.in_reset else 0), OKAY
        if offset == REG_IRQ_STATUS:
            return self.irq_status, OKAY
        if offset == REG_IRQ_ENABLE:
            return self.irq_enable, OKAY
        if offset == REG_FB_BASE_LO:
            return self.fb_base_lo, OKAY
        if offset == REG_FB_BASE_HI:
            return self.fb_base_hi, OKAY
        if offset == REG_SCREEN:
            return self.screen, OKAY
        if offset in (REG_FLUSH, REG_PERF_CLEAR):
            return 0, OKAY
        if REG_FALLOFF <= offset < REG_FALLOFF + 32:
            return self.falloff_words[(offset - REG_FALLOFF) >> 2], OKAY
        if offset in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[offset]], OKAY
        if offset in UNMODELLED:
            return None, OKAY
        return 0, DECERR

    def flush(self):
        return self.reg_write(REG_FLUSH, 1)

    # -------------------------------------------------------------- resets
    def core_reset(self):
        self.core_reset_assert()
        self.core_reset_release()

    def core_reset_assert(self):
        self.in_reset = True
        for part in self.partitions:
            for slot in part.slots:
                slot.valid = False
                slot.dirty = False
                slot.words = None
            part.render = 0
        self.binned = False
        self.group = None
        self.clear_counters()

    def core_reset_release(self):
        self.in_reset = False
        self.replay()

    def reg_reset(self):
        self.reg_reset_assert()
        self.reg_reset_release()

    def reg_reset_assert(self):
        # Counters live in the core domain and keep counting.
        self.reset_registers()
        self.reg_in_reset = True

    def reg_reset_release(self):
        self.reg_in_reset = False
        if not self.in_reset:
            self.replay()

    def replay(self):
        for _ in (REG_FB_BASE_LO, REG_FB_BASE_HI, REG_SCREEN):
            self.command_config()
        for index in range(8):
            self.command_table(index, self.falloff_words[index], 0xF)

    # ------------------------------------------------------------ commands
    def write_back(self, slot):
        if slot.valid and slot.dirty:
            self.l2.write(slot.address, TILE_FORMAT.pack(*slot.words))
            self.count('TILE_WRITES')
            slot.dirty = False

    def load(self, slot, address):
        slot.words = list(TILE_FORMAT.unpack(self.l2.read(address, TILE_BYTES)))
        slot.address = address
        slot.valid = True
        slot.dirty = False
        self.count('TILE_LOADS')

    def drain(self):
        for part in self.partitions:
            for slot in part.slots:
                self.write_back(slot)
            for slot in part.slots:
                slot.valid = False
                slot.words = None
        self.binned = False
        self.group = None

    def command_flush(self):
        self.drain()
        self.irq_status |= FLUSH_DONE

    def command_config(self):
        self.drain()
        self.core_base = self.fb_base & MASK40
        self.core_width = (self.screen & 0x3F) + 1
        self.core_height = ((self.screen >> 16) & 0x3F) + 1

    def command_table(self, index, data, strb):
        for lane in range(4):
            if strb >> lane & 1:
                self.falloff[4 * index + lane] = (data >> (8 * lane)) & 0xFF

    # ---------------------------------------------------------------- link
    def link(self, word):
        if self.in_reset:
            raise RuntimeError('point link is not ready during core reset')
        if is_marker(word):
            self.marker(word)
        else:
            self.point(word)

    def group_tile(self, part, gx, gy):
        tx = 4 * gx + (part.number & 3)
        ty = 2 * gy + (part.number >> 2)
        if tx >= self.core_width or ty >= self.core_height:
            return None
        return tile_address(self.core_base, self.core_width, tx, ty)

    def marker(self, word):
        self.count('MARKERS')
        gx, gy = word & 0xFF, (word >> 8) & 0xFF
        next_gx, next_gy = (word >> 16) & 0xFF, (word >> 24) & 0xFF
        no_next = (word >> 32) & 1
        self.binned = True
        self.group = (gx, gy)
        self.tick += 1

        for part in self.partitions:
            current = self.group_tile(part, gx, gy)
            following = None if no_next else self.group_tile(part, next_gx, next_gy)

            if current is None:
                # Group tile off screen, next tile prefetched only
                if following is not None and part.holder(following) is None:
                    slot = part.victim()
                    self.write_back(slot)
                    self.load(slot, following)
                continue

            rendering = part.holder(current)
            if rendering is None:
                keep = part.holder(following) if following is not None else None
                if keep is not None:
                    rendering = part.slots[1 - part.slots.index(keep)]
                else:
                    rendering = part.victim()
                self.write_back(rendering)
                self.load(rendering, current)
            part.render = part.slots.index(rendering)
            rendering.used = self.tick

            other = part.slots[1 - part.render]
            if following is not None and other.holds(following):
                continue
            self.write_back(other)
            if following is not None and following != current:
                self.load(other, following)

    def point(self, word):
        self.count('POINTS_IN')
        size_bits = (word >> 32) & MASK32
        w_bits = (word >> 64) & MASK32
        if drop_reason(size_bits, w_bits) is not None:
            self.count('POINTS_DROPPED')
            if not self.reg_in_reset:
                self.irq_status |= POINT_DROPPED
            return

        size, step = size_and_step(size_bits, w_bits)[:2]
        radius = size >> 5
        cx = s16(word)
        cy = s16(word >> 16)
        px_min, px_max = box_axis(cx, radius)
        py_min, py_max = box_axis(cy, radius)
        if px_min > px_max or py_min > py_max:
            self.count('POINTS_CULLED')
            return

        tx_first, tx_last = tile_range(px_min, px_max, self.core_width)
        ty_first, ty_last = tile_range(py_min, py_max, self.core_height)
        if self.binned:
            gx, gy = self.group
            tx_first = max(tx_first, 4 * gx)
            tx_last = min(tx_last, 4 * gx + 3)
            ty_first = max(ty_first, 2 * gy)
            ty_last = min(ty_last, 2 * gy + 1)
        if tx_first > tx_last or ty_first > ty_last:
            self.count('POINTS_CULLED')
            return

        rgba = tuple((word >> shift) & 0xFF for shift in (96, 104, 112, 120))
        shades = self.shades(rgba)
        self.tick += 1
        for ty in range(ty_first, ty_last + 1):
            for tx in range(tx_first, tx_last + 1):
                slot = self.piece_slot(tx, ty)
                slot.used = self.tick
                self.render(slot, tx, ty, cx, cy, step,
                            max(px_min, 32 * tx), min(px_max, 32 * tx + 31),
                            max(py_min, 32 * ty), min(py_max, 32 * ty + 31),
                            shades)

    def shades(self, rgba):
        red, green, blue, alpha = rgba
        table = []
        for cov in self.falloff:
            k = div255(alpha * cov)
            table.append((red * k, green * k, blue * k, 255 * k, 255 - k))
        return table

    def piece_slot(self, tx, ty):
        part = self.partitions[partition_of(tx, ty)]
        address = tile_address(self.core_base, self.core_width, tx, ty)
        if self.binned:
            slot = part.slots[part.render]
            if not slot.holds(address):
                raise AssertionError('binned piece for a tile that is not rendering')
            return slot
        slot = part.holder(address)
        if slot is None:
            slot = part.victim()
            self.write_back(slot)
            self.load(slot, address)
        return slot

    def render(self, slot, tx, ty, cx, cy, step, x_first, x_last, y_first,
               y_last, shades):
        x_squares = norm_axis(cx, step, x_first, x_last)
        y_squares = norm_axis(cy, step, y_first, y_last)
        words = slot.words
        div = DIV255
        word_index = WORD_INDEX
        lx_first = x_first - 32 * tx
        samples = 0
        quads = set()

        for row, y_square in enumerate(y_squares):
            ly = y_first - 32 * ty + row
            line = 32 * ly
            for column, x_square in enumerate(x_squares):
                dn2 = x_square + y_square
                if dn2 >= DN2_LIMIT:
                    continue
                red_k, green_k, blue_k, alpha_k, keep = shades[dn2 >> 15]
                lx = lx_first + column
                index = word_index[line + lx]
                old = words[index]
                words[index] = (div[red_k + (old & 0xFF) * keep]
                                | div[green_k + ((old >> 8) & 0xFF) * keep] << 8
                                | div[blue_k + ((old >> 16) & 0xFF) * keep] << 16
                                | div[alpha_k + (old >> 24) * keep] << 24)
                samples += 1
                quads.add((ly >> 1) * 16 + (lx >> 1))

        if samples:
            slot.dirty = True
            self.count('SAMPLES', samples)
            self.count('QUADS', len(quads))

    # -------------------------------------------------------------- access
    def pixel(self, px, py):
        """Pixel (px, py) as stored in L2 under the core's configuration."""
        tx, ty = px >> 5, py >> 5
        address = tile_address(self.core_base, self.core_width, tx, ty)
        offset = WORD_INDEX[32 * (py & 31) + (px & 31)] * 4
        return int.from_bytes(self.l2.read(address + offset, 4), 'little')

    def resident(self):
        """(address, dirty) of every valid slot, by partition and slot."""
        return [[(slot.address, slot.dirty) if slot.valid else None
                 for slot in part.slots] for part in self.partitions]


def merge(old, data, mask):
    return (old & ~mask) | (data & mask)
