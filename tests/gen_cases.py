#!/usr/bin/env python3
# ==========================================================================
# gen_cases.py : stimulus and expected L2 images for the testbench
# ==========================================================================

import argparse
import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from rast_model import (  # noqa: E402
    RastModel, f32_bits, marker_word, point_word, point_word_raw, setup,
)
from rast_arith import (  # noqa: E402
    DN2_LIMIT, SEED, div255, mantissa_d, norm_axis, reciprocal, shift_right,
)

M32  = 0xFFFFFFFF
PAGE = 4096
BEAT = 32

# ==========================================================================
# Register map
# ==========================================================================

ID           = 0x000
STATUS       = 0x004
IRQ_STATUS   = 0x008
IRQ_ENABLE   = 0x00C
FB_BASE_LO   = 0x010
FB_BASE_HI   = 0x014
SCREEN       = 0x018
FLUSH        = 0x01C
FALLOFF      = 0x040
LINK_STALLS  = 0x0A0
LAT_FIRST    = 0x0A4
LAT_REBLEND  = 0x0A8
PERF_CLEAR   = 0x0AC
CYCLES       = 0x0B0
FIRST_ACCEPT = 0x0B4
LAST_WRITE   = 0x0B8

COUNTERS = (
    (0x080, 'POINTS_IN'),
    (0x084, 'POINTS_DROPPED'),
    (0x088, 'POINTS_CULLED'),
    (0x08C, 'MARKERS'),
    (0x090, 'QUADS'),
    (0x094, 'SAMPLES'),
    (0x098, 'TILE_LOADS'),
    (0x09C, 'TILE_WRITES'),
)

OKAY, SLVERR, DECERR = 0, 2, 3

# ==========================================================================
# Bench operations (one 160-bit word each: code, 24-bit argument, 128-bit data)
# ==========================================================================

OP_END          = 0x00
OP_POINT        = 0x01
OP_WRITE        = 0x02
OP_READ         = 0x03
OP_WAIT_B       = 0x04
OP_WAIT_R       = 0x05
OP_WAIT_IRQ     = 0x06
OP_POLL         = 0x07
OP_IDLE         = 0x08
OP_FILL         = 0x09
OP_CRST_ASSERT  = 0x0A
OP_CRST_RELEASE = 0x0B
OP_RRST_ASSERT  = 0x0C
OP_RRST_RELEASE = 0x0D
OP_L2_CONFIG    = 0x0E
OP_COMPARE      = 0x0F
OP_QUIET        = 0x10
OP_FIGURE       = 0x11
OP_IRQ_LEVEL    = 0x13
OP_IRQ_ALLOW    = 0x14
OP_L2_COUNT     = 0x15
OP_CHAIN        = 0x16
OP_ALIGN        = 0x17
OP_SPAN         = 0x18
OP_IRQ_AT       = 0x19
OP_FIRST        = 0x1A

READ_COMPARE, READ_SAVE, READ_DELTA, READ_RANGE, READ_SHOW = range(5)

TRIGGER_NOW, TRIGGER_R_BEAT, TRIGGER_W_BEAT = range(3)

# Edges the bench records, for OP_SPAN and OP_IRQ_AT
ACCEPT, TAKE, CRST, RRST = range(4)

# A point that setup drops: w is zero
DROP_W = 0x00000000


# ==========================================================================
# Initial L2 content
# ==========================================================================

def pattern_word(addr, seed):
    """Initial content of the 32-bit word at byte address addr."""
    x = ((addr >> 2) ^ seed) & M32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & M32
    x ^= x >> 15
    x = (x * 0x846CA68B) & M32
    x ^= x >> 16
    return x


class Image:
    """The bench's L2 window: guard pages and frame buffers, as the model sees it."""

    def __init__(self, base, pages, seed):
        self.base = base
        self.pages = pages
        self.seed = seed
        words = [pattern_word(base + 4 * i, seed) for i in range(pages * 1024)]
        self.initial = struct.pack('<%dI' % len(words), *words)
        self.data = bytearray(self.initial)
        self.legal = set()

    def page(self, addr):
        return (addr - self.base) // PAGE

    def check(self, addr, n, what):
        first, last = self.page(addr), self.page(addr + n - 1)
        for page in range(first, last + 1):
            if page not in self.legal:
                raise RuntimeError('model %s of 0x%010x reaches a guard page' % (what, addr))

    def read(self, addr, n):
        self.check(addr, n, 'read')
        offset = addr - self.base
        return bytes(self.data[offset:offset + n])

    def write(self, addr, data):
        self.check(addr, len(data), 'write')
        offset = addr - self.base
        self.data[offset:offset + len(data)] = data

    def fill(self, addr, beats, value):
        offset = addr - self.base
        self.data[offset:offset + beats * BEAT] = struct.pack('<I', value) * (beats * 8)


# ==========================================================================
# A run: its operations, the model beside them, and its files
# ==========================================================================

class Case:
    def __init__(self, name, seed, frames, origin, guard=2, watchdog=100000):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.watchdog = watchdog

        first = min(base for base, _, _ in frames)
        last = max(base + wt * ht * PAGE for base, wt, ht in frames)
        self.mem_base = max(first - guard * PAGE, origin)
        self.mem_pages = (last - self.mem_base) // PAGE + guard
        if self.mem_pages > 256:
            raise RuntimeError('%s: L2 window of %d pages' % (name, self.mem_pages))

        self.image = Image(self.mem_base, self.mem_pages, seed & M32)
        self.frames = frames
        for base, wt, ht in frames:
            first_page = self.image.page(base)
            self.image.legal.update(range(first_page, first_page + wt * ht))

        self.model = RastModel(l2=self.image)
        self.ops = []
        self.excluded = set()
        self.unsynced = set()
        self.snapshots = []
        self.irq_allowed = False
        self.irq_settles = False
        self.extra_status = 0

        # Bursts the L2 model must have seen: counts before each PERF_CLEAR,
        # kept until a core reset cuts bursts short or a word of free order
        # leaves the model
        self.cleared = {'TILE_LOADS': 0, 'TILE_WRITES': 0}
        self.l2_exact = True

    # ---------------------------------------------------------- encoding
    def op(self, code, arg=0, data=0):
        assert 0 <= arg < 1 << 24 and 0 <= data < 1 << 128
        self.ops.append(code << 152 | arg << 128 | data)

    def allow_irq(self, allowed):
        if allowed != self.irq_allowed:
            self.irq_allowed = allowed
            self.op(OP_IRQ_ALLOW, 1 if allowed else 0)

    # -------------------------------------------------------- registers
    def write(self, addr, data, strb=0xF, resp=None, posted=False, check=True, to_model=True):
        if to_model and addr == PERF_CLEAR and data & 1:
            for name in self.cleared:
                self.cleared[name] += self.model.counters[name]
        if to_model:
            got = self.model.reg_write(addr, data, strb)
            resp = got if resp is None else resp
        if addr == IRQ_STATUS:
            self.extra_status &= ~data
        if resp is None:
            resp = OKAY

        # An interrupt may rise before the response that enables it, and falls only after it
        allowed = self.irq_allowed
        if to_model:
            allowed = self.model.irq or bool(self.extra_status & self.model.irq_enable)
        if allowed:
            self.allow_irq(True)
        flags = (1 if posted else 0) | (0 if check else 2)
        self.op(OP_WRITE, flags, (addr & 0xFFF) | (data & M32) << 32 | strb << 64 | resp << 72)
        if not allowed and posted:
            self.irq_settles = True
        elif not allowed:
            self.allow_irq(False)

    def wait_b(self):
        self.op(OP_WAIT_B)
        if self.irq_settles:
            self.irq_settles = False
            self.allow_irq(False)

    def read(self, addr, expect=None, mask=M32, resp=None, posted=False):
        value, got = self.model.reg_read(addr)
        if expect is None:
            if value is None:
                raise RuntimeError('%s: register 0x%03x has no model value' % (self.name, addr))
            expect = value
            if addr == IRQ_STATUS:
                expect |= self.extra_status
        resp = got if resp is None else resp
        if resp != OKAY:
            mask = 0
        self.read_op(addr, READ_COMPARE, expect & mask, mask, resp, posted)

    def read_op(self, addr, mode, low, high, resp=OKAY, posted=False):
        arg = mode | (8 if posted else 0)
        self.op(OP_READ, arg, (addr & 0xFFF) | (low & M32) << 32 | (high & M32) << 64 | resp << 96)

    def read_range(self, addr, low, high):
        self.read_op(addr, READ_RANGE, low, high)

    def read_save(self, addr):
        self.read_op(addr, READ_SAVE, 0, 0)

    def read_delta(self, addr, low, high):
        self.read_op(addr, READ_DELTA, low, high)

    def read_show(self, addr):
        self.read_op(addr, READ_SHOW, 0, 0)

    def wait_r(self):
        self.op(OP_WAIT_R)

    def poll(self, addr, value, mask, polls=4000):
        self.op(OP_POLL, 0, (addr & 0xFFF) | value << 32 | mask << 64 | polls << 96)

    def program(self, base, wt, ht, table=None, irq_enable=1):
        self.write(FB_BASE_LO, base & 0xFFFFF000)
        self.write(FB_BASE_HI, (base >> 32) & 0xFF)
        self.write(SCREEN, (wt - 1) | (ht - 1) << 16)
        if table is not None:
            self.table(table)
        self.write(IRQ_ENABLE, irq_enable)

    def table(self, entries, strb=0xF):
        for n in range(8):
            word = 0
            for j in range(4):
                word |= (entries[4 * n + j] & 0xFF) << (8 * j)
            self.write(FALLOFF + 4 * n, word, strb)

    # ------------------------------------------------------------ link
    def pieces(self, word, base, wt, ht, group):
        info = setup(word, screen=(wt, ht), group=group)
        return [self.image.page(base + (ty * wt + tx) * PAGE) for tx, ty in info.get('tiles', [])]

    def word(self, word, gap=0, phase=None):
        m = self.model
        group = m.group if m.binned else None
        self.unsynced.update(self.pieces(word, m.core_base, m.core_width, m.core_height, group))
        m.link(word)

        # A dropped point can raise the interrupt with no register access
        if m.irq:
            self.allow_irq(True)
        self.point_op(word, gap, phase)

    def point_op(self, word, gap=0, phase=None):
        # With a phase, the word must be taken at the first edge offered,
        # on a reg_clk edge (1) or between two (0)
        flags = 0 if phase is None else 1 << 23 | phase << 22
        self.op(OP_POINT, flags | gap, word)

    def discarded(self, word, gap=0, phase=None):
        """A point that a core reset catches in setup: the model never sees it."""
        self.point_op(word, gap, phase)

    def ambiguous(self, word, configs, gap=0):
        """A word whose order against a command depends on timing: its tiles leave the comparison."""
        self.l2_exact = False
        for base, wt, ht, group in configs:
            self.excluded.update(self.pieces(word, base, wt, ht, group))
        self.op(OP_POINT, gap, word)

    def point(self, x, y, size, w=1.0, rgba=None, gap=0):
        self.word(point_word(x, y, size, w, rgba or self.colour()), gap)

    def marker(self, gx, gy, next_gx=0, next_gy=0, no_next=False, gap=0):
        self.word(marker_word(gx, gy, next_gx, next_gy, no_next), gap)

    def colour(self):
        return tuple(self.rng.randrange(256) for _ in range(4))

    # ---------------------------------------------------------- control
    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, (1 << 24) - 1)
            self.op(OP_IDLE, step)
            cycles -= step

    def quiet(self, cycles):
        self.op(OP_QUIET, cycles)

    def irq_level(self, level):
        self.op(OP_IRQ_LEVEL, level)

    def align(self, phase):
        self.op(OP_ALIGN, phase)

    def span(self, first, second, edges):
        self.op(OP_SPAN, first | second << 2, edges & M32)

    def irq_at(self, source, edges, before, after, posted=False):
        self.op(OP_IRQ_AT, source | int(posted) << 2 | before << 3 | after << 4, edges)

    def wait_irq(self, timeout=40000):
        assert self.irq_allowed, 'waiting for an interrupt that is not enabled'
        self.op(OP_WAIT_IRQ, 0, timeout)

    def wait_idle(self):
        self.idle(2)
        self.poll(STATUS, 0, 0x7)

    def flush_sync(self, timeout=40000, in_progress=False):
        self.write(FLUSH, 1)
        if in_progress:
            self.read(STATUS, 0x3, 0x3)
        if self.model.irq_enable & 1:
            self.wait_irq(timeout)
        else:
            self.poll(IRQ_STATUS, 1, 1)
        self.read(IRQ_STATUS)
        if self.model.irq_enable & 1:
            self.irq_level(1)
        self.write(IRQ_STATUS, 1)
        self.idle(8)
        self.irq_level(0)
        self.unsynced.clear()

    def check_counters(self, names=None):
        self.wait_idle()
        for addr, name in COUNTERS:
            if names is None or name in names:
                self.read(addr, self.model.counters[name])
        if self.l2_exact:
            loads, writes = (self.cleared[name] + self.model.counters[name]
                             for name in ('TILE_LOADS', 'TILE_WRITES'))
            self.op(OP_L2_COUNT, 0, loads | writes << 32)

    def check_chain(self, blends):
        self.op(OP_CHAIN, 0, blends)

    def check_first(self):
        self.op(OP_FIRST)

    def fill(self, addr, beats, value):
        self.image.fill(addr, beats, value)
        self.op(OP_FILL, 0, (addr & ((1 << 40) - 1)) | beats << 48 | (value & M32) << 96)

    def l2(self, rd_lat=24, rd_extra=0, ar_stall=0, r_gap=0, aw_stall=0, w_stall=0,
           b_lat=12, b_extra=0, reorder=False, interleave=False, b_reorder=False,
           err_read=0, err_beat=0, err_write=0, err_code=SLVERR):
        data = (rd_lat | rd_extra << 12 | ar_stall << 24 | r_gap << 32 | aw_stall << 40
                | w_stall << 48 | b_lat << 56 | b_extra << 68 | int(reorder) << 80
                | int(interleave) << 81 | int(b_reorder) << 82 | err_beat << 88
                | err_read << 96 | err_write << 104 | err_code << 112)
        self.op(OP_L2_CONFIG, 0, data)

    def core_reset_assert(self, trigger=TRIGGER_NOW, count=0, timeout=30000):
        self.excluded.update(self.unsynced)
        self.unsynced.clear()
        self.l2_exact = False
        self.model.core_reset_assert()
        self.op(OP_CRST_ASSERT, trigger, count | timeout << 32)

    def core_reset_release(self, hold=8):
        self.model.core_reset_release()
        self.op(OP_CRST_RELEASE, 0, hold)

    def reg_reset_assert(self):
        self.model.reg_reset_assert()
        self.extra_status = 0
        self.irq_allowed = False
        self.op(OP_RRST_ASSERT)

    def reg_reset_release(self, hold=8):
        self.model.reg_reset_release()
        self.op(OP_RRST_RELEASE, 0, hold)

    def figure(self, points):
        self.op(OP_FIGURE, 0, points)

    def compare(self):
        self.snapshots.append(self.snapshot())
        self.op(OP_COMPARE, len(self.snapshots) - 1)

    def finish(self, counters=True):
        self.flush_sync()
        if counters:
            self.check_counters()
        self.compare()
        self.op(OP_END)

    # ------------------------------------------------------------ files
    def snapshot(self):
        lines = []
        expected = None
        image = self.image
        for page in range(image.pages):
            start = page * PAGE
            if page in self.excluded:
                rows = [(page * 128 + k, 0, 0) for k in range(128)]
            elif image.data[start:start + PAGE] == image.initial[start:start + PAGE]:
                continue
            else:
                rows = []
                for k in range(128):
                    offset = start + k * BEAT
                    beat = image.data[offset:offset + BEAT]
                    if beat != image.initial[offset:offset + BEAT]:
                        rows.append((page * 128 + k, 0xFF, int.from_bytes(beat, 'little')))
            for index, mask, value in rows:
                if expected != index:
                    lines.append('@%x' % index)
                lines.append('%02x%064x' % (mask, value))
                expected = index + 1
        return lines

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            if old.endswith('.hex'):
                os.remove(os.path.join(folder, old))
        header = '// generated by tests/gen_cases.py (run %s, seed %d)' % (self.name, self.seed)

        cfg = [self.mem_base, self.mem_pages, self.seed & M32, self.watchdog, len(self.frames)]
        for base, wt, ht in (self.frames + [(0, 0, 0)] * 4)[:4]:
            page = (base >> 12) if wt else 0
            cfg.append(page | wt << 32 | ht << 40)
        cfg.append((self.seed * 2654435761) & M32 | 1)
        cfg.append(len(self.ops))
        write_lines(os.path.join(folder, 'cfg.hex'), header, ['%016x' % v for v in cfg])
        write_lines(os.path.join(folder, 'ops.hex'), header, ['%040x' % v for v in self.ops])
        for n, lines in enumerate(self.snapshots):
            write_lines(os.path.join(folder, 'exp%d.hex' % n), header, lines)


def write_lines(path, header, lines):
    with open(path, 'w') as handle:
        handle.write(header + '\n')
        for line in lines:
            handle.write(line + '\n')


# ==========================================================================
# Shared stimulus pieces
# ==========================================================================

def ramp_table(rng, falling=True):
    values = sorted((rng.randrange(256) for _ in range(32)), reverse=falling)
    return values


def groups_touched(word, wt, ht):
    info = setup(word, screen=(wt, ht))
    return sorted({(tx // 4, ty // 2) for tx, ty in info['tiles']}, key=lambda g: (g[1], g[0]))


def binned_stream(case, words, walk, wt, ht, gaps=None, check_after=()):
    """Markers in walk order, each followed by the words that touch its group."""
    listed = {group: [] for group in walk}
    for index, word in enumerate(words):
        for group in groups_touched(word, wt, ht):
            if group in listed:
                listed[group].append(index)
    for position, group in enumerate(walk):
        last = position == len(walk) - 1
        following = walk[position + 1] if not last else (0, 0)
        case.marker(group[0], group[1], following[0], following[1], no_next=last)
        for index in listed[group]:
            case.word(words[index], gaps[index] if gaps else 0)
        if position in check_after:
            case.check_counters()
    return sum(len(v) for v in listed.values())


def by_tile(words):
    return sorted(words, key=lambda w: ((w >> 16 & 0xFFFF) >> 9, (w & 0xFFFF) >> 9))


def blend_pixel(old, rgba, cov):
    k = div255(rgba[3] * cov)
    new = 0
    for lane in range(4):
        source = 255 if lane == 3 else rgba[lane]
        new |= div255(source * k + ((old >> (8 * lane)) & 0xFF) * (255 - k)) << (8 * lane)
    return new


def step_with(size_bits, w_bits, change):
    """STEP when the reciprocal of the size mantissa is off by change."""
    size_exp = (size_bits >> 23) & 0xFF
    w_exp = (w_bits >> 23) & 0xFF
    ds = mantissa_d(size_bits & 0x7FFFFF)
    dw = mantissa_d(w_bits & 0x7FFFFF)
    step_raw = shift_right(dw * (reciprocal(ds) + change), 15 + size_exp - w_exp)
    return min(max(step_raw, 2048), 65536)


def step_sensitive(case, word, change, table):
    """True when an error of change in rs changes a pixel that the point writes."""
    info = setup(word)
    if info['dropped'] or info['box_empty'] or not 256 <= info['S_raw'] <= 8192:
        return False
    other = step_with(word >> 32 & M32, word >> 64 & M32, change)
    if other == info['STEP']:
        return False
    px_min, px_max, py_min, py_max = info['bbox']
    columns = {step: norm_axis(info['x'], step, px_min, px_max) for step in (info['STEP'], other)}
    rows = {step: norm_axis(info['y'], step, py_min, py_max) for step in (info['STEP'], other)}
    for row in range(py_max - py_min + 1):
        for column in range(px_max - px_min + 1):
            written = []
            for step in (info['STEP'], other):
                dn2 = columns[step][column] + rows[step][row]
                written.append(table[dn2 >> 15] if dn2 < DN2_LIMIT else None)
            if written[0] != written[1]:
                old = case.model.pixel(px_min + column, py_min + row)
                seen = [old if cov is None else blend_pixel(old, info['rgba'], cov) for cov in written]
                if seen[0] != seen[1]:
                    return True
    return False


def fragile_size_points(case, table, window=512, cell=8, columns=48):
    """Size mantissas whose Newton product r0 x t lies within window of a
    multiple of 2^16, so that a small error in the product moves rs by one.
    Each is drawn once, in its own cell, with a w and a sub-pixel offset at
    which that error changes a written pixel."""
    rng = case.rng
    words = []
    missed = 0
    for fraction in range(1 << 15):
        d = 0x8000 | fraction
        r0 = SEED[(d >> 9) & 63]
        low = (r0 * ((1 << 17) - ((d * r0) >> 15))) & 0xFFFF
        if window <= low < 0x10000 - window:
            continue
        change = 1 if low >= window else -1
        centre_x = 16 * (cell * (len(words) % columns) + cell // 2)
        centre_y = 16 * (cell * (len(words) // columns) + cell // 2)
        rgba = (rng.randrange(256), rng.randrange(256), rng.randrange(256), 255)

        # Diameters of 2 to 7 pixels: size 4 to 8 over w 1 to 2
        found = None
        for _ in range(5000):
            size_bits = 129 << 23 | fraction << 8 | rng.randrange(256)
            w_bits = 127 << 23 | rng.randrange(1 << 23)
            word = point_word_raw(centre_x + rng.randrange(16), centre_y + rng.randrange(16),
                                  size_bits, w_bits, rgba)
            if setup(word)['S'] <= 256 * (cell - 2) and step_sensitive(case, word, change, table):
                found = word
                break
        if found is None:
            missed += 1
        else:
            words.append(found)
    return words, missed


def random_point(case, x_range, y_range, size, w=1.0):
    x = case.rng.randrange(x_range[0] * 16, x_range[1] * 16)
    y = case.rng.randrange(y_range[0] * 16, y_range[1] * 16)
    return point_word_raw(x, y, f32_bits(size), f32_bits(w), case.colour())


# ==========================================================================
# Runs
# ==========================================================================

def case_workload():
    base = 0x5C_1234_0000
    case = Case('workload', 101, [(base, 16, 4)], origin=base - 2 * PAGE, watchdog=120000)
    case.l2(rd_lat=40, b_lat=20)
    case.program(base, 16, 4)
    case.write(PERF_CLEAR, 1)

    words = [random_point(case, (0, 512), (0, 128), 8.0) for _ in range(8192)]
    walk = [(gx, gy) for gy in range(2) for gx in range(4)]
    binned_stream(case, words, walk, 16, 4)

    case.wait_idle()
    case.figure(8192)
    case.read_show(LINK_STALLS)

    # Both stamps hold while the block is idle, and LAST_WRITE stays behind CYCLES
    case.read_save(FIRST_ACCEPT)
    case.idle(200)
    case.read_delta(FIRST_ACCEPT, 0, 0)
    case.read_save(LAST_WRITE)
    case.idle(200)
    case.read_delta(LAST_WRITE, 0, 0)
    case.read_delta(CYCLES, 200, M32 >> 1)
    case.finish()
    return case


def case_straddle():
    base = 0x21_0000_0000
    case = Case('straddle', 102, [(base, 8, 4)], origin=base - 2 * PAGE)
    case.l2(rd_lat=30, r_gap=40, w_stall=40, b_lat=20, b_extra=30, b_reorder=True)
    case.program(base, 8, 4, table=ramp_table(case.rng))
    rng = case.rng

    # Points on the vertical and horizontal group edges and on the four-group corner
    words = []
    for _ in range(14):
        size = rng.choice((8.0, 32.0, 5.5, 17.0))
        x = 128 + rng.uniform(-size / 2 + 0.2, size / 2 - 0.2)
        words.append(point_word(x, rng.uniform(2, 126), size, 1.0, case.colour()))
    for _ in range(14):
        size = rng.choice((8.0, 32.0, 12.0))
        y = 64 + rng.uniform(-size / 2 + 0.2, size / 2 - 0.2)
        words.append(point_word(rng.uniform(2, 254), y, size, 1.0, case.colour()))
    for size in (8.0, 32.0, 3.0, 20.0):
        words.append(point_word(128 + rng.uniform(-1, 1), 64 + rng.uniform(-1, 1),
                                size, 1.0, case.colour()))
    for _ in range(24):
        words.append(random_point(case, (0, 256), (0, 128), rng.choice((8.0, 20.0))))
    rng.shuffle(words)

    # Unbinned points leave tiles resident, so the first marker must evict
    for tx, ty in ((0, 0), (2, 1), (5, 0), (6, 3), (3, 2), (1, 1)):
        case.point(32 * tx + rng.uniform(6, 26), 32 * ty + rng.uniform(6, 26), 6.0)

    # Row-major walk, every point listed in each group it touches. Every
    # marker with a next group loads it, so loads are counted group by group.
    walk = [(0, 0), (1, 0), (0, 1), (1, 1)]
    binned_stream(case, words, walk, 8, 4, check_after=(0, 1, 2))
    case.check_counters()
    case.flush_sync()

    # Column walk over the same points
    walk = [(0, 0), (0, 1), (1, 1), (1, 0)]
    binned_stream(case, words, walk, 8, 4, check_after=(1,))
    case.flush_sync()

    # Straddlers listed in one group only are clipped to it
    straddlers = [w for w in words if len(groups_touched(w, 8, 4)) > 1][:16]
    chosen = [groups_touched(w, 8, 4)[i % len(groups_touched(w, 8, 4))]
              for i, w in enumerate(straddlers)]
    for position, group in enumerate(walk):
        following = walk[(position + 1) % 4]
        case.marker(group[0], group[1], following[0], following[1], no_next=position == 3)
        for word, home in zip(straddlers, chosen):
            if home == group:
                case.word(word)
    case.finish()
    return case


def case_uncovered():
    base = 0x03_0040_0000
    case = Case('uncovered', 103, [(base, 4, 2)], origin=base - 2 * PAGE)
    case.l2(rd_lat=20, b_lat=10)
    case.program(base, 4, 2)
    case.write(PERF_CLEAR, 1)
    rng = case.rng

    def pixel(px, py, gap=0):
        case.point(px + 0.5, py + 0.5, 1.0, gap=gap)

    # Covered pixels of one quad, one after the other
    for first, second in (((12, 12), (13, 13)), ((12, 12), (13, 12)), ((12, 12), (12, 13)),
                          ((12, 12), (14, 12)), ((12, 12), (12, 14)), ((13, 13), (12, 12)),
                          ((44, 12), (45, 13)), ((77, 45), (76, 44))):
        pixel(*first)
        pixel(*second)
    case.idle(40)

    # Chains into one pixel and into the two halves of one word
    for px, py in ((20, 20), (51, 9), (100, 40)):
        for _ in range(6):
            pixel(px, py)
    for _ in range(4):
        pixel(24, 24)
        pixel(26, 24)
    for _ in range(4):
        pixel(30, 30)
        pixel(31, 31)
        pixel(30, 31)
    case.idle(40)

    # Overlapping points back to back
    for size in (8.0, 3.0, 2.2):
        cx, cy = rng.uniform(8, 120), rng.uniform(8, 56)
        for _ in range(4):
            case.point(cx, cy, size)
        for _ in range(4):
            case.point(cx + rng.uniform(-1.5, 1.5), cy + rng.uniform(-1.5, 1.5), size)

    # The same pixels with gaps of one to five cycles
    for gap in range(1, 6):
        pixel(60, 20)
        pixel(60, 20, gap=gap)

    case.wait_idle()
    case.read_range(LAT_REBLEND, 1, 4)
    case.finish()
    return case


def case_commands():
    base = 0x00_7FF0_0000
    case = Case('commands', 104, [(base, 4, 2)], origin=base - 2 * PAGE)
    case.l2(rd_lat=24, b_lat=16)
    case.program(base, 4, 2, table=ramp_table(case.rng))
    rng = case.rng

    # A large point, then the whole table rewritten behind it
    case.point(60.3, 30.6, 32.0)
    case.table(ramp_table(rng, falling=False))
    case.point(61.7, 33.2, 32.0)
    case.table([rng.randrange(256) for _ in range(32)])
    case.point(20.2, 41.9, 32.0)
    case.point(100.5, 20.1, 25.0)

    # Byte strobes on table words
    for n, strb in ((0, 0x1), (1, 0x6), (2, 0x8), (7, 0x5)):
        case.write(FALLOFF + 4 * n, rng.randrange(1 << 32), strb)
        case.point(rng.uniform(10, 118), rng.uniform(10, 54), 16.0)
    for n in range(8):
        case.read(FALLOFF + 4 * n)

    # A point on a tile corner, then a flush that must include it
    case.point(32.0, 32.0, 8.0)
    case.flush_sync()
    case.compare()
    case.point(96.0, 32.0, 32.0)
    case.flush_sync()
    case.compare()

    # A configuration write behind a large point drains it first
    case.point(64.0, 32.0, 32.0)
    case.write(SCREEN, 0x00010003)
    case.point(64.5, 31.5, 32.0)
    case.point(5.0, 5.0, 1.0)
    case.table([255] * 32)
    case.point(70.0, 40.0, 9.0)
    case.finish()
    return case


def case_phases():
    base = 0x10_0000_0000
    case = Case('phases', 105, [(base, 4, 2)], origin=base - 2 * PAGE)
    case.l2(rd_lat=16, b_lat=8)
    rng = case.rng

    # Reset values once the replay after reset is over, decode and byte strobes
    case.wait_idle()
    case.read(ID)
    for addr in (STATUS, IRQ_STATUS, IRQ_ENABLE, FB_BASE_LO, FB_BASE_HI, SCREEN):
        case.read(addr)
    for n in range(8):
        case.read(FALLOFF + 4 * n)
    for addr in (0x020, 0x03C, 0x060, 0x0BC, 0x100, 0x800, 0xFFC):
        case.read(addr, 0, resp=DECERR)
        case.write(addr, 0x12345678, resp=DECERR, to_model=False)
    case.write(ID, 0)
    case.read(ID)
    case.write(SCREEN, M32)
    case.read(SCREEN)
    case.write(FB_BASE_LO, M32)
    case.write(FB_BASE_HI, M32)
    case.read(FB_BASE_LO)
    case.read(FB_BASE_HI)
    case.write(FB_BASE_HI, 0x00, strb=0x2)
    case.read(FB_BASE_HI)
    case.write(SCREEN, 0x00070005, strb=0x4)
    case.read(SCREEN)
    case.write(IRQ_ENABLE, M32)
    case.read(IRQ_ENABLE)
    case.write(IRQ_ENABLE, 0, strb=0x2)
    case.read(IRQ_ENABLE)
    case.write(IRQ_ENABLE, 0)
    case.program(base, 4, 2, irq_enable=0)
    case.write(FB_BASE_LO, 0xABCDE000, strb=0x0)
    case.read(FB_BASE_LO)

    # Points accepted on both clk phases
    case.write(PERF_CLEAR, 1)
    for _ in range(48):
        case.word(random_point(case, (0, 128), (0, 64), rng.choice((1.0, 4.0, 8.0))),
                  gap=rng.randrange(4))
    case.check_counters()

    # Counters count clk cycles
    case.read_save(CYCLES)
    case.idle(400)
    case.read_delta(CYCLES, 400, 460)

    # A flush with its interrupt masked, then enabled
    case.write(FLUSH, 1)
    case.poll(IRQ_STATUS, 1, 1)
    case.quiet(100)
    case.write(IRQ_ENABLE, 1)
    case.idle(8)
    case.irq_level(1)
    case.write(IRQ_STATUS, 1)
    case.idle(8)
    case.irq_level(0)
    case.unsynced.clear()

    # One flush write gives exactly one flush
    case.write(PERF_CLEAR, 1)
    for _ in range(24):
        case.word(random_point(case, (0, 128), (0, 64), 6.0), gap=rng.randrange(3))
    case.write(FLUSH, 1)
    case.wait_irq()
    case.read(IRQ_STATUS)
    case.write(IRQ_STATUS, 1)
    case.quiet(600)
    case.read(IRQ_STATUS, 0)
    case.check_counters()
    case.write(FLUSH, 0)
    case.quiet(300)
    case.read(IRQ_STATUS, 0)

    # Clear, then count again
    case.write(PERF_CLEAR, 1)
    case.read_range(CYCLES, 1, 200)
    case.read(LINK_STALLS, 0)
    case.read(LAT_FIRST, 0)
    case.read(LAT_REBLEND, 0)
    case.check_counters()
    for _ in range(16):
        case.word(random_point(case, (0, 128), (0, 64), 3.0), gap=rng.randrange(2))
    case.check_counters()
    case.finish()
    return case


def case_core_reset():
    first = 0x3A_0010_0000
    second = first + 20 * PAGE
    frames = [(first, 8, 2), (second, 8, 4)]
    case = Case('core_reset', 106, frames, origin=first - 2 * PAGE, watchdog=150000)
    rng = case.rng
    case.l2(rd_lat=60, r_gap=0, w_stall=60, b_lat=40)
    case.program(first, 8, 2, table=ramp_table(rng))

    def rotation(tiles, rounds, size=6.0):
        for _ in range(rounds):
            for tx, ty in tiles:
                case.point(32 * tx + rng.uniform(8, 24), 32 * ty + rng.uniform(8, 24), size)

    # Demand swaps on partitions 0 and 5, then the reset 64 beats into a load
    rotation([(0, 0), (4, 0), (1, 1), (5, 1)], 6)
    case.core_reset_assert(TRIGGER_R_BEAT, 64)
    case.read(STATUS, 4, 0x7)
    case.write(FB_BASE_LO, second & 0xFFFFF000)
    case.write(FB_BASE_HI, second >> 32)
    case.write(SCREEN, 0x00030007)
    case.table(ramp_table(rng, falling=False))
    case.write(FLUSH, 1)
    case.read(IRQ_STATUS, 0)
    case.idle(10)
    case.core_reset_release()

    # A point in the first cycle pt_ready allows, and a read in the first reg_clk cycle
    case.write(IRQ_ENABLE, 1, posted=True)
    case.read(FALLOFF + 12, posted=True)
    case.point(40.5, 40.5, 12.0)
    case.wait_b()
    case.wait_r()
    for _ in range(6):
        case.point(rng.uniform(4, 124), rng.uniform(4, 124), 8.0)
    case.check_counters()
    case.flush_sync()
    case.compare()

    # Write-backs in flight, then the reset 40 beats into a write burst
    rotation([(0, 0), (4, 0), (0, 2), (1, 1), (5, 1), (1, 3)], 5)
    case.core_reset_assert(TRIGGER_W_BEAT, 40)
    case.write(FALLOFF + 8, 0x10204080)
    case.write(FLUSH, 1)
    case.write(FALLOFF + 16, 0xFF00FF00, strb=0x3)
    case.core_reset_release(hold=12)
    case.read(STATUS, posted=True, expect=0, mask=0)
    case.point(70.5, 10.5, 8.0)
    case.wait_r()
    for tx, ty in ((1, 0), (3, 0), (1, 2), (3, 2)):
        for _ in range(3):
            case.point(32 * tx + rng.uniform(6, 26), 32 * ty + rng.uniform(6, 26), 10.0)
    case.finish()
    return case


def case_reg_reset():
    old = 0x00_0005_0000
    frames = [(0, 16, 4), (old, 16, 4)]
    case = Case('reg_reset', 107, frames, origin=0, watchdog=150000)
    rng = case.rng
    case.l2(rd_lat=30, b_lat=20)
    case.program(old, 16, 4, table=ramp_table(rng))

    # Deterministic traffic on the left half, in tile order to keep swaps few
    for word in by_tile([random_point(case, (4, 124), (4, 60), 8.0) for _ in range(40)]):
        case.word(word)

    # A flush still writing back when the register reset arrives
    case.l2(rd_lat=30, b_lat=300)
    case.write(FLUSH, 1)
    case.unsynced.clear()
    case.allow_irq(False)
    case.write(FALLOFF + 12, 0x01020304, posted=True, check=False, to_model=False)
    case.reg_reset_assert()

    # Traffic during the reset on the right half: order against the reset values is free
    configs = [(old, 16, 4, None), (0, 16, 4, None)]
    for _ in range(24):
        word = random_point(case, (270, 380), (4, 60), 8.0)
        case.ambiguous(word, configs)
    case.reg_reset_release()

    # Accesses in the first reg_clk cycle after the reset
    case.write(FALLOFF, 0x80C0E0F0, posted=True)
    case.read(SCREEN, posted=True)
    case.wait_b()
    case.wait_r()
    for _ in range(4):
        case.ambiguous(random_point(case, (270, 380), (4, 60), 8.0), configs)
    case.read(FALLOFF)
    case.read(IRQ_ENABLE)

    # The flush completes after the reset and sets FLUSH_DONE as usual
    case.l2(rd_lat=30, b_lat=20)
    case.poll(IRQ_STATUS, 1, 1, polls=8000)
    case.irq_level(0)
    case.write(IRQ_STATUS, 1)
    case.write(IRQ_ENABLE, 1)
    case.flush_sync()

    # Reset values are in force: base 0, 16x4 tiles, and the new table word
    case.write(PERF_CLEAR, 1)
    for word in by_tile([random_point(case, (4, 124), (4, 60), 10.0) for _ in range(30)]):
        case.word(word)

    # A base change with tiles dirty writes them back to base 0
    case.write(FB_BASE_LO, old & 0xFFFFF000)
    for word in by_tile([random_point(case, (4, 124), (4, 60), 10.0) for _ in range(20)]):
        case.word(word)
    case.check_counters()

    # reg_rst_n alone with tiles dirty: they go back to the old base, and
    # what follows renders at base 0
    case.reg_reset_assert()
    case.reg_reset_release()
    case.read(FB_BASE_LO)
    case.read(SCREEN)
    case.idle(100)
    for word in by_tile([random_point(case, (4, 124), (4, 60), 10.0) for _ in range(10)]):
        case.word(word)
    case.finish()
    return case


def case_edges():
    small = 0x44_0000_0000
    wide = small + 24 * PAGE
    tall = wide + 72 * PAGE
    frames = [(small, 5, 3), (wide, 64, 1), (tall, 1, 64)]
    case = Case('edges', 108, frames, origin=small - 2 * PAGE, watchdog=150000)
    case.l2(rd_lat=20, b_lat=10)
    rng = case.rng

    def edge_points(width, height, offsets):
        words = []
        xs = [0, width // 2, width]
        ys = [0, height // 2, height]
        for x in xs:
            for y in ys:
                if x == width // 2 and y == height // 2:
                    continue
                for size in (1.0, 8.0, 32.0):
                    for dx, dy in offsets:
                        px, py = x + dx, y + dy
                        if -2048 <= px < 2048 and -2048 <= py < 2048:
                            words.append(point_word(px, py, size, 1.0, case.colour()))
        return words

    offsets = [(0.5, 0.5), (-0.5, -0.5), (3.2, -2.7), (-7.9, 7.6), (15.5, 15.5),
               (-16.5, -16.5), (-40, 5), (5, 40)]

    # Small screen, unbinned, then binned with groups beyond the screen
    case.program(small, 5, 3)
    words = edge_points(160, 96, offsets)
    words.append(point_word_raw(-0x8000, -0x8000, f32_bits(32.0), f32_bits(1.0), case.colour()))
    words.append(point_word_raw(0x7FFF, 0x7FFF, f32_bits(32.0), f32_bits(1.0), case.colour()))
    words.append(point_word_raw(0x7FFF, 0x0100, f32_bits(32.0), f32_bits(1.0), case.colour()))
    for word in words:
        case.word(word)
    case.check_counters()
    case.flush_sync()
    walk = [(0, 0), (1, 0), (0, 1), (1, 1)]
    for position, group in enumerate(walk):
        following = walk[position + 1] if position < 3 else (7, 7)
        case.marker(group[0], group[1], following[0], following[1])
        others = [w for w in words if group not in groups_touched(w, 5, 3)]
        for word in words:
            if group in groups_touched(word, 5, 3):
                case.word(word)
        for word in rng.sample(others, 8):
            case.word(word)
    case.marker(3, 3, 2, 2)
    for word in words[:12]:
        case.word(word)
    case.check_counters()
    case.flush_sync()

    # One row of 64 tiles: the right edge of the coordinate range
    case.program(wide, 64, 1)
    words = edge_points(2048, 32, [(0.5, 0.5), (-0.5, -0.5), (-3.3, 2.1), (-15.5, 9.5),
                                   (7.7, -7.7), (-30, 3)])
    words.append(point_word_raw(0x7FFF, 0x0080, f32_bits(32.0), f32_bits(1.0), case.colour()))
    for word in words:
        case.word(word)
    case.flush_sync()
    walk = [15, 14, 0]
    for position, gx in enumerate(walk):
        last = position == len(walk) - 1
        case.marker(gx, 0, 0 if last else walk[position + 1], 0, no_next=last)
        for word in words:
            if gx in {g[0] for g in groups_touched(word, 64, 1)}:
                case.word(word)
    case.flush_sync()

    # One column of 64 tiles: the bottom edge
    case.program(tall, 1, 64)
    words = edge_points(32, 2048, [(0.5, 0.5), (-0.5, -0.5), (2.1, -3.3), (9.5, -15.5),
                                   (-7.7, 7.7), (3, -30)])
    for word in words:
        case.word(word)
    case.finish()
    return case


def case_setup():
    base = 0x2B_CD00_0000
    sweep = base + 12 * PAGE
    case = Case('setup', 109, [(base, 4, 2), (sweep, 12, 4)], origin=base - 2 * PAGE)
    case.l2(rd_lat=20, b_lat=10)
    case.program(base, 4, 2, table=ramp_table(case.rng))
    rng = case.rng

    def raw(x, y, size_bits, w_bits):
        case.word(point_word_raw(int(x * 16), int(y * 16), size_bits, w_bits, case.colour()))

    one = f32_bits(1.0)
    eight = f32_bits(8.0)

    # w that drops the point
    for w_bits in (0x00000000, 0x80000000, f32_bits(-1.0), f32_bits(-1e-30), 0x7F800000,
                   0xFF800000, 0x7FC00000, 0x7F800001, 0xFFA50000, 0xFFA5FFFF, 0x7FA4FFFF,
                   0x00000001, 0x007FFFFF, 0x80000001):
        raw(rng.uniform(8, 120), rng.uniform(8, 56), eight, w_bits)

    # size that drops the point, or gives one pixel
    for size_bits in (0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF):
        raw(rng.uniform(8, 120), rng.uniform(8, 56), size_bits, one)
    for size_bits in (0x00000000, 0x80000000, f32_bits(-5.0), f32_bits(-1e30), 0x00000001,
                      0x007FFFFF, 0x80400000):
        raw(rng.uniform(8, 120), rng.uniform(8, 56), size_bits, one)

    # Clamping both ways, through size and through w
    for size, w in ((1e30, 1.0), (40.0, 1.0), (33.0, 1.0), (32.0, 1.0), (31.99, 1.0),
                    (8.0, 1e-30), (8.0, 0.2), (8.0, 0.25), (8.0, 0.26), (1.0, 1.0),
                    (0.999, 1.0), (1.001, 1.0), (0.5, 1.0), (1e-30, 1.0), (8.0, 1e30),
                    (8.0, 8.0), (8.0, 9.0), (3.0e-39, 1.0), (2.0 ** 23, 1.0), (1.0, 2.0 ** -23),
                    (2.0 ** -8, 2.0 ** -12), (2.0 ** 20, 2.0 ** 16), (32.0, 1.0000001)):
        raw(rng.uniform(16, 112), rng.uniform(16, 48), f32_bits(size), f32_bits(w))

    # Diameters just under 32 whose step falls under its lower clamp
    for size_bits, w_bits in ((0x42FDD9F3, 0x407DD9F1), (0x41EF23F0, 0x3F6F23EE),
                              (0x4375A7F9, 0x40F5A7F8), (0x409DB38B, 0x3E1DB38B),
                              (0x417F07A5, 0x3EFF07A8), (0x41209DA1, 0x3EA09DA2)):
        raw(rng.uniform(16, 112), rng.uniform(16, 48), size_bits, w_bits)

    # Random mantissas over the exponent range that stays within the clamps
    for _ in range(160):
        w = 2.0 ** rng.uniform(-6, 6)
        size = w * 2.0 ** rng.uniform(0, 5.1)
        raw(rng.uniform(0, 128), rng.uniform(0, 64), f32_bits(size), f32_bits(w))
    for _ in range(60):
        size_bits = rng.randrange(0x3F000000, 0x42400000)
        w_bits = rng.randrange(0x3E000000, 0x40800000)
        raw(rng.uniform(0, 128), rng.uniform(0, 64), size_bits, w_bits)

    # Diameter 1 on pixel corners (empty box) and centres, in sixteenths
    for fx in range(16):
        case.word(point_word_raw(16 * 70 + fx, 16 * 21 + (15 - fx), one, one, case.colour()))
    for fx in (0, 8, 15):
        for fy in (0, 8, 15):
            case.word(point_word_raw(16 * 90 + fx, 16 * 30 + fy, f32_bits(1.01), one,
                                     case.colour()))
    for fx in range(0, 16, 3):
        case.word(point_word_raw(16 * 40 + fx, 16 * 40 + fx, f32_bits(32.0), one, case.colour()))

    case.check_counters()
    case.flush_sync()
    case.compare()

    # Size mantissas where a small error in the size reciprocal shows, on a
    # falloff table whose entries all differ
    table = [255 - 8 * i for i in range(32)]
    case.program(sweep, 12, 4, table=table)
    words, missed = fragile_size_points(case, table)
    if missed:
        raise RuntimeError('setup: %d fragile size mantissas have no sensitive point' % missed)
    for word in by_tile(words):
        case.word(word)
    case.finish()
    return case


def case_demand():
    base = 0x0F_FFF0_0000
    case = Case('demand', 110, [(base, 12, 2)], origin=base - 2 * PAGE, watchdog=150000)
    case.program(base, 12, 2, irq_enable=3)
    rng = case.rng

    # Slow, reordered and interleaved L2 with one read beat and one write in error
    case.l2(rd_lat=60, rd_extra=80, ar_stall=90, r_gap=60, aw_stall=90, w_stall=90,
            b_lat=30, b_extra=90, reorder=True, interleave=True, b_reorder=True,
            err_read=3, err_beat=77, err_write=2)
    case.extra_status = 2
    case.allow_irq(True)

    # Three tiles of each of four partitions, in rotation
    tiles = {0: [(0, 0), (4, 0), (8, 0)], 3: [(3, 0), (7, 0), (11, 0)],
             5: [(1, 1), (5, 1), (9, 1)], 6: [(2, 1), (6, 1), (10, 1)]}
    for round_ in range(2):
        for index in range(3):
            for part in (0, 3, 5, 6):
                tx, ty = tiles[part][(index + round_) % 3]
                case.point(32 * tx + rng.uniform(6, 26), 32 * ty + rng.uniform(6, 26),
                           rng.choice((6.0, 10.0)))
    case.check_counters()
    case.read(IRQ_STATUS, 2, 2)
    case.write(IRQ_STATUS, 2)
    case.allow_irq(False)
    case.idle(8)
    case.irq_level(0)
    case.read(IRQ_STATUS, 0, 2)

    # A point straddling four tiles that all need a swap
    case.l2(rd_lat=20, rd_extra=40, r_gap=30, reorder=True, interleave=True, b_lat=10,
            b_extra=40, b_reorder=True)
    for _ in range(3):
        case.point(256.0 + rng.uniform(-2, 2), 32.0 + rng.uniform(-2, 2), 20.0)
        case.point(128.0 + rng.uniform(-2, 2), 32.0 + rng.uniform(-2, 2), 20.0)
        case.point(rng.uniform(10, 370), rng.uniform(10, 54), 12.0)
    case.check_counters()

    # Write-backs of partition 0 into a write channel that stalls at random,
    # so that the stream is held at every beat, the last one included
    case.l2(rd_lat=20, b_lat=10, w_stall=50)
    for _ in range(10):
        for tx in (0, 4, 8):
            case.point(32 * tx + rng.uniform(6, 26), rng.uniform(6, 26), 8.0)
    case.check_counters()
    case.finish()
    return case


def case_latency():
    base = 0x01_0000_0000
    case = Case('latency', 111, [(base, 4, 2)], origin=base - 2 * PAGE)
    case.l2(rd_lat=20, b_lat=10)
    case.program(base, 4, 2)

    # Make tiles resident, then measure from idle
    case.point(16.5, 16.5, 8.0)
    case.point(80.5, 48.5, 8.0)
    case.wait_idle()
    case.write(PERF_CLEAR, 1)
    case.idle(20)
    case.point(17.5, 15.5, 8.0)
    case.wait_idle()
    case.read_range(LAT_FIRST, 1, 28)
    case.idle(20)
    case.point(81.0, 47.0, 1.0)
    case.wait_idle()
    case.read_range(LAT_FIRST, 1, 28)

    # A point onto a tile still to be loaded counts the load, and STATUS shows it busy
    case.l2(rd_lat=300, b_lat=10)
    case.write(PERF_CLEAR, 1)
    case.point(40.5, 10.5, 4.0)
    case.read(STATUS, 1, 0x1)
    case.wait_idle()
    case.read_range(LAT_FIRST, 300 + 128, 600)

    # A point accepted while the core is busy is not measured, also when its
    # first sample waits for a tile load: one sample onto a resident tile from
    # idle, then one onto a tile still to be loaded, back to back
    case.write(PERF_CLEAR, 1)
    case.idle(20)
    case.point(16.5, 16.5, 1.0)
    case.point(112.5, 16.5, 1.0)
    case.wait_idle()
    case.read_range(LAT_FIRST, 1, 28)
    case.l2(rd_lat=20, b_lat=10)

    # Points that never meet on a sample leave LAT_REBLEND at 0
    case.write(PERF_CLEAR, 1)
    for n in range(12):
        case.point(4.5 + 10 * n, 4.5 + 4 * (n % 3), 1.0)
    for n in range(6):
        case.point(8.0 + 20 * n, 40.0, 8.0)
    case.wait_idle()
    case.read(LAT_REBLEND, 0)

    # A chain of one-sample blends into one pixel, accepted back to back from
    # idle, in each partition's tile
    for part in range(8):
        case.write(PERF_CLEAR, 1)
        case.idle(20)
        for _ in range(12):
            case.point(32 * (part % 4) + 16.5, 32 * (part // 4) + 16.5, 1.0)
        case.wait_idle()
        case.check_chain(12)

    # One sample from idle in each partition's tile: its write is the first
    # and the latest, so LAT_FIRST equals LAST_WRITE minus FIRST_ACCEPT
    for part in range(8):
        case.write(PERF_CLEAR, 1)
        case.idle(20)
        case.point(32 * (part % 4) + 8.5, 32 * (part // 4) + 24.5, 1.0)
        case.wait_idle()
        case.check_first()
        case.read_range(LAT_FIRST, 1, 28)

    # Busy points are not measured, and re-blends stay within 4 cycles
    case.write(PERF_CLEAR, 1)
    for _ in range(12):
        case.point(16.5, 16.5, 1.0)
    for _ in range(12):
        case.point(20.0, 20.0, 6.0)
    case.wait_idle()
    case.read_range(LAT_REBLEND, 1, 4)
    case.read_range(LAT_FIRST, 1, 28)
    case.finish()
    return case


def case_review():
    first = 0x6E_0000_0000
    second = first + 28 * PAGE
    frames = [(first, 12, 2), (second, 12, 2)]
    case = Case('review', 112, frames, origin=first - 2 * PAGE)
    case.l2(rd_lat=24, b_lat=16)
    case.program(first, 12, 2)
    walk = [(0, 0), (1, 0), (2, 0)]

    def scatter(count, size=8.0):
        return [random_point(case, (0, 384), (0, 64), size) for _ in range(count)]

    def listed(words, group, avoid=()):
        return [word for word in words if group in groups_touched(word, 12, 2)
                and not set(setup(word, screen=(12, 2))['tiles']) & set(avoid)]

    # Frame one ends with a marker whose next group opens frame two, and the
    # flush arrives while that tile is still loading from a slow L2
    words = scatter(60)
    for position, group in enumerate(walk):
        following = walk[(position + 1) % 3]
        if position == 2:
            case.l2(rd_lat=600, b_lat=200)
        case.marker(group[0], group[1], following[0], following[1])
        for word in listed(words, group):
            case.word(word)
    case.flush_sync(in_progress=True)
    case.l2(rd_lat=24, b_lat=16)
    case.compare()

    # L2 cleared behind the block, so frame two must load the cleared tiles
    case.fill(first, 24 * 128, 0x00000000)
    words = scatter(60)
    case.marker(0, 0, 1, 0)
    for word in listed(words, (0, 0), avoid=[(1, 0)]):
        case.word(word)

    # A one-quad point into a clean tile, and right behind it a marker that
    # evicts that tile and loads the next group's into its slot
    case.point(40.5, 8.5, 1.0)
    case.marker(1, 0, 2, 0)
    for word in listed(words, (1, 0), avoid=[(5, 1)]):
        case.word(word)
    case.point(176.5, 40.5, 1.0)
    case.marker(2, 0, 0, 0, no_next=True)
    for word in listed(words, (2, 0)):
        case.word(word)
    case.check_counters()
    case.flush_sync()
    case.compare()

    # A marker naming its own group as next, and one naming the current group again
    case.write(PERF_CLEAR, 1)
    case.marker(1, 0, 1, 0)
    case.point(150.5, 20.5, 8.0)
    case.marker(1, 0, 0, 0)
    case.point(151.5, 21.5, 8.0)
    case.marker(0, 0, 0, 0, no_next=True)
    case.point(20.5, 20.5, 8.0)
    case.check_counters()

    # Base change to the second buffer without a flush, with tiles dirty
    case.write(FB_BASE_LO, second & 0xFFFFF000)
    case.write(FB_BASE_HI, second >> 32)
    for word in scatter(12, 6.0):
        case.word(word)
    binned_stream(case, scatter(30), [(1, 0), (0, 0), (2, 0)], 12, 2)
    case.check_counters()

    # The second marker drops the next group while its tile still loads from
    # a slow L2, and the third renders that tile, which must become ready
    # when its load completes
    case.l2(rd_lat=300, b_lat=16)
    case.marker(0, 0, 1, 0)
    case.marker(0, 0, 0, 0)
    case.marker(1, 0, 0, 0, no_next=True)
    for tx in range(4, 8):
        for ty in range(2):
            case.point(32 * tx + 16.5, 32 * ty + 16.5, 8.0)
    case.check_counters()
    case.l2(rd_lat=24, b_lat=16)

    # A group wholly beyond the screen renders nothing, and every partition
    # loads its tile of the next group at once
    case.marker(3, 0, 2, 0)
    case.check_counters()
    case.marker(2, 0, 0, 0, no_next=True)
    for word in listed(scatter(12), (2, 0)):
        case.word(word)
    case.check_counters()
    case.finish()
    return case


# ==========================================================================
# Point-drop interrupt (IRQ_STATUS bit 2)
# ==========================================================================

POINT_DROPPED = 4


class Timeline:
    """Edges of clk as the bench places its operations, from an alignment on
    a reg_clk edge (edge 0). Valid until an operation that waits on the design."""

    def __init__(self, case):
        self.case = case
        case.align(1)
        self.now = 0

    @staticmethod
    def reg(edge):
        return edge % 2 == 0

    @staticmethod
    def next_reg(edge):
        return edge + 2 - edge % 2

    def point(self, word, at, kept=True):
        # Offered after edge at - 1, taken at edge at
        gap = at - self.now - 1
        assert gap >= 0
        if kept:
            self.case.model.link(word)
        self.case.point_op(word, gap, int(self.reg(at)))
        self.now = at

    def idle_to(self, edge):
        assert edge >= self.now
        if edge > self.now:
            self.case.idle(edge - self.now)
        self.now = edge

    def take_after(self):
        """Take edge of a write offered now."""
        return self.next_reg(self.now) + 2

    def release_after(self):
        """First edge with reg_rst_n sampled high, for a release issued now."""
        return self.next_reg(self.now) + 2


def dropped_at(accept):
    """reg_clk edge at which a drop sets POINT_DROPPED, for a point taken at accept."""
    return Timeline.next_reg(accept + 8)


def drop_word(case, reason='w zero'):
    size = {'size NaN': 0x7FC00000, 'size infinite': 0xFF800000}.get(reason, f32_bits(4.0))
    w = {'w zero': DROP_W, 'w negative': f32_bits(-2.0), 'w NaN': 0xFFC00001,
         'w infinite': 0x7F800000, 'w denormal': 0x00000010}.get(reason, f32_bits(1.0))
    x = case.rng.randrange(16 * 8, 16 * 120)
    y = case.rng.randrange(16 * 8, 16 * 56)
    return point_word_raw(x, y, size, w, case.colour())


def drops_against_clear(case, phase, count, distance):
    """count drops on consecutive edges from edge A, on a reg_clk edge when
    phase is 1, and a write of 1 to bit 2 of IRQ_STATUS taken at A + distance.
    POINT_DROPPED is set beforehand and IRQ_ENABLE bit 2 is set."""
    line = Timeline(case)
    first = 2 if phase else 1
    accepts = [first + n for n in range(count)]
    take = first + distance
    clear = Timeline.next_reg(take)
    for at in accepts:
        line.point(drop_word(case), at)
    line.idle_to(take - 3)
    assert line.take_after() == take
    case.write(IRQ_STATUS, POINT_DROPPED, posted=True, to_model=False, resp=OKAY)

    # The bit stays set if a drop comes at the clearing edge or later
    later = [dropped_at(at) for at in accepts if dropped_at(at) >= clear]
    if not later:
        case.irq_at(TAKE, clear + 2 - take, 1, 0, posted=True)
    elif later[0] == clear:
        case.irq_at(TAKE, clear + 6 - take, 1, 1, posted=True)
    else:
        case.irq_at(TAKE, clear + 2 - take, 1, 0, posted=True)
        case.irq_at(TAKE, later[0] + 2 - take, 0, 1)
    case.wait_b()
    case.span(ACCEPT, TAKE, take - accepts[-1])
    case.model.irq_status &= ~POINT_DROPPED
    if later:
        case.model.irq_status |= POINT_DROPPED
    case.idle(4)
    case.read(IRQ_STATUS)


def case_drop_events():
    base = 0x05_5000_0000
    case = Case('drop_events', 201, [(base, 4, 2)], origin=base - 2 * PAGE)
    case.l2(rd_lat=20, b_lat=10)
    case.read(IRQ_STATUS, 0)
    case.read(IRQ_ENABLE, 0)
    case.program(base, 4, 2, irq_enable=0)
    case.write(PERF_CLEAR, 1)
    one = f32_bits(1.0)

    # Points that setup keeps set nothing: rendered, culled and off screen
    case.point(20.5, 20.5, 8.0)
    empty = [word for word in (point_word_raw(16 * 70 + fx, 16 * 21 + 15 - fx, one, one, case.colour())
                               for fx in range(16)) if setup(word)['box_empty']]
    case.word(empty[0])
    case.point(-40.0, 20.0, 8.0)
    case.point(300.0, 20.0, 4.0)
    case.marker(0, 0, 0, 0, no_next=True)
    case.point(100.5, 40.5, 6.0)
    case.flush_sync()
    case.read(IRQ_STATUS, 0)
    case.check_counters(['POINTS_IN', 'POINTS_DROPPED', 'POINTS_CULLED'])

    # Every drop rule sets the bit, which only a 1 in bit 2 clears
    for reason in ('w zero', 'w negative', 'w NaN', 'w infinite', 'w denormal', 'size NaN',
                   'size infinite'):
        case.word(drop_word(case, reason))
        case.idle(12)
        case.read(IRQ_STATUS)
        case.write(IRQ_STATUS, M32 & ~POINT_DROPPED)
        case.read(IRQ_STATUS)
        case.write(IRQ_STATUS, POINT_DROPPED, strb=0x0)
        case.read(IRQ_STATUS)
    case.check_counters(['POINTS_IN', 'POINTS_DROPPED', 'POINTS_CULLED'])

    # Bits above 2 read 0 and ignore writes
    case.word(drop_word(case))
    case.idle(12)
    case.write(IRQ_STATUS, 0xFFFFFFF8)
    case.read(IRQ_STATUS, POINT_DROPPED)
    case.write(IRQ_ENABLE, M32)
    case.read(IRQ_ENABLE, 0x7)
    case.write(IRQ_ENABLE, 0)
    case.write(IRQ_STATUS, M32)
    case.read(IRQ_STATUS, 0)

    # irq rises one reg_clk cycle after the edge that sets the bit, from a
    # drop, two drops in one reg_clk cycle, and drops on consecutive edges
    case.write(IRQ_ENABLE, POINT_DROPPED)
    for phase, count in ((1, 1), (0, 1), (1, 2), (0, 2), (0, 3), (1, 5)):
        line = Timeline(case)
        first = 2 if phase else 1
        case.allow_irq(True)
        for n in range(count):
            line.point(drop_word(case), first + n)
        case.irq_at(ACCEPT, dropped_at(first) + 2 - (first + count - 1), 0, 1)
        case.read(IRQ_STATUS)
        case.write(IRQ_STATUS, POINT_DROPPED)
        case.quiet(20)
    case.check_counters(['POINTS_IN', 'POINTS_DROPPED', 'POINTS_CULLED'])
    case.finish()
    return case


def case_drop_clear():
    base = 0x05_6000_0000
    case = Case('drop_clear', 202, [(base, 4, 2)], origin=base - 2 * PAGE)
    case.l2(rd_lat=20, b_lat=10)
    case.program(base, 4, 2, irq_enable=POINT_DROPPED)
    case.write(PERF_CLEAR, 1)

    # Drops before, at and after the edge at which a write clears the bit:
    # single drops on both phases, pairs, triples and a run of six
    plans = ((1, 1, 6), (1, 1, 8), (1, 1, 10), (0, 1, 5), (0, 1, 7), (0, 1, 9),
             (1, 2, 8), (1, 2, 10), (0, 2, 7), (0, 2, 9), (0, 2, 11),
             (1, 3, 10), (0, 3, 9), (0, 3, 11), (1, 6, 12), (1, 6, 14))
    for phase, count, distance in plans:
        case.word(drop_word(case))
        case.idle(14)
        drops_against_clear(case, phase, count, distance)
        case.write(IRQ_STATUS, POINT_DROPPED)
        case.quiet(8)
    case.check_counters(['POINTS_IN', 'POINTS_DROPPED'])
    case.finish()
    return case


def case_drop_enable():
    base = 0x05_7000_0000
    case = Case('drop_enable', 203, [(base, 4, 2)], origin=base - 2 * PAGE)
    case.l2(rd_lat=20, b_lat=10)
    case.program(base, 4, 2, irq_enable=0)

    # Set and masked: irq stays low, also with bits 0 and 1 enabled
    case.word(drop_word(case))
    case.idle(12)
    case.quiet(20)
    case.write(IRQ_ENABLE, 0x3)
    case.quiet(20)
    case.read(IRQ_STATUS, POINT_DROPPED)

    # Enable and disable take effect two reg_clk cycles after the write is taken
    for value, before, after in ((0x7, 0, 1), (0x3, 1, 0), (0x4, 0, 1), (0x0, 1, 0)):
        case.allow_irq(True)
        case.write(IRQ_ENABLE, value, posted=True)
        case.irq_at(TAKE, 4, before, after, posted=True)
        case.wait_b()
        case.allow_irq(bool(after))
        case.read(IRQ_ENABLE, value)

    # A clear of bit 2 drops irq on the same timing
    case.write(IRQ_ENABLE, 0x4, posted=True)
    case.irq_at(TAKE, 4, 0, 1, posted=True)
    case.wait_b()
    case.write(IRQ_STATUS, POINT_DROPPED, posted=True)
    case.irq_at(TAKE, 4, 1, 0, posted=True)
    case.wait_b()
    case.allow_irq(False)
    case.quiet(20)

    # FLUSH_DONE under enable bit 2 alone leaves irq low, then bit 0 takes it
    case.write(FLUSH, 1)
    case.poll(IRQ_STATUS, 1, 1)
    case.quiet(30)
    case.read(IRQ_STATUS, 1)
    case.allow_irq(True)
    case.write(IRQ_ENABLE, 0x5, posted=True)
    case.irq_at(TAKE, 4, 0, 1, posted=True)
    case.wait_b()

    # A drop behind FLUSH_DONE keeps irq high when bit 0 is cleared
    case.word(drop_word(case))
    case.idle(12)
    case.write(IRQ_STATUS, 1, posted=True)
    case.irq_at(TAKE, 8, 1, 1, posted=True)
    case.wait_b()
    case.read(IRQ_STATUS, POINT_DROPPED)
    case.write(IRQ_STATUS, POINT_DROPPED, posted=True)
    case.irq_at(TAKE, 4, 1, 0, posted=True)
    case.wait_b()
    case.allow_irq(False)

    # Byte strobes select the enable bits, and bit 2 reads back
    case.write(IRQ_ENABLE, M32, strb=0x2)
    case.read(IRQ_ENABLE, 0x5)
    case.write(IRQ_ENABLE, 0x2, strb=0x1)
    case.read(IRQ_ENABLE, 0x2)
    case.finish()
    return case


def case_drop_core_reset():
    base = 0x05_8000_0000
    case = Case('drop_core_reset', 204, [(base, 8, 2)], origin=base - 2 * PAGE, watchdog=150000)
    rng = case.rng
    case.l2(rd_lat=150, b_lat=40)
    case.program(base, 8, 2, irq_enable=POINT_DROPPED)

    def traffic():
        for tx, ty in ((0, 0), (5, 0), (2, 1), (7, 1), (4, 0), (1, 1)):
            case.point(32 * tx + rng.uniform(8, 24), 32 * ty + rng.uniform(8, 24), 6.0)
        case.idle(6)

    # Drops taken from 7 edges before the reset on are still in setup and lost
    for phase in (1, 0):
        traffic()
        line = Timeline(case)
        first = 2 if phase else 1
        for n in range(7):
            line.point(drop_word(case), first + n, kept=False)
        case.core_reset_assert()
        case.span(ACCEPT, CRST, 1)
        case.quiet(30)
        case.read(IRQ_STATUS, 0)
        case.write(FALLOFF + 4 * phase, rng.randrange(1 << 32))
        case.read(IRQ_ENABLE, POINT_DROPPED)
        case.core_reset_release()
        case.read(IRQ_STATUS, posted=True)
        case.write(IRQ_STATUS, POINT_DROPPED, posted=True)
        case.wait_r()
        case.wait_b()
        case.quiet(20)
        case.check_counters(['POINTS_IN', 'POINTS_DROPPED'])

    # A drop taken 8 edges before it sets the bit, on the reg_clk edge after
    # the reset edge, and irq rises one reg_clk cycle later
    for phase in (1, 0):
        traffic()
        line = Timeline(case)
        first = 2 if phase else 1
        line.point(drop_word(case), first)
        for n in range(1, 8):
            line.point(drop_word(case), first + n, kept=False)
        case.allow_irq(True)
        case.core_reset_assert()
        case.span(ACCEPT, CRST, 1)
        reset_edge = first + 8
        case.irq_at(CRST, dropped_at(first) + 2 - reset_edge, 0, 1)
        case.read(IRQ_STATUS, POINT_DROPPED)
        case.core_reset_release()
        case.read(IRQ_STATUS, posted=True)
        case.write(IRQ_STATUS, POINT_DROPPED, posted=True)
        case.wait_r()
        case.wait_b()
        case.allow_irq(False)
        case.idle(8)
        case.irq_level(0)
        case.read(IRQ_STATUS, 0)
        case.read(IRQ_ENABLE, POINT_DROPPED)

    # The core drops points as before
    case.word(drop_word(case))
    case.idle(12)
    case.read(IRQ_STATUS, POINT_DROPPED)
    case.write(IRQ_STATUS, POINT_DROPPED)
    case.allow_irq(False)
    case.check_counters(['POINTS_IN', 'POINTS_DROPPED'])
    case.finish()
    return case


def case_drop_reg_reset():
    case = Case('drop_reg_reset', 205, [(0, 16, 4)], origin=0, watchdog=150000)
    rng = case.rng
    case.l2(rd_lat=100, b_lat=40)
    case.program(0, 16, 4, irq_enable=POINT_DROPPED)
    case.write(PERF_CLEAR, 1)

    def traffic():
        for _ in range(6):
            case.point(rng.uniform(8, 504), rng.uniform(8, 120), 6.0)

    # Set and pending before the reset, lost with it; drops during the reset
    # and on the edge before its end are counted but set nothing
    case.word(drop_word(case))
    case.idle(12)
    case.irq_level(1)
    traffic()
    case.reg_reset_assert()
    for _ in range(3):
        case.word(drop_word(case), gap=rng.randrange(4))
    case.idle(20)
    line = Timeline(case)
    line.point(drop_word(case), 1)
    line.idle_to(6)
    assert line.release_after() == 10
    case.reg_reset_release()
    case.span(ACCEPT, RRST, 9)
    case.read(IRQ_STATUS, posted=True)
    case.write(IRQ_ENABLE, POINT_DROPPED, posted=True)
    case.wait_r()
    case.wait_b()
    case.quiet(30)
    case.read(IRQ_STATUS, 0)
    case.read(IRQ_ENABLE, POINT_DROPPED)
    case.check_counters(['POINTS_IN', 'POINTS_DROPPED'])

    # A drop at the first edge after the reset sets the bit as usual
    traffic()
    case.reg_reset_assert()
    case.idle(20)
    line = Timeline(case)
    case.model.reg_reset_release()
    line.point(drop_word(case), 2)
    line.idle_to(6)
    assert line.release_after() == 10
    case.op(OP_RRST_RELEASE, 0, 8)
    case.span(ACCEPT, RRST, 8)
    case.read(IRQ_ENABLE, posted=True)
    case.write(IRQ_ENABLE, POINT_DROPPED, posted=True)
    case.wait_r()
    case.wait_b()
    case.idle(8)
    case.irq_level(1)
    case.read(IRQ_STATUS, POINT_DROPPED)
    case.write(IRQ_STATUS, POINT_DROPPED)
    case.idle(8)
    case.irq_level(0)
    case.check_counters(['POINTS_IN', 'POINTS_DROPPED'])
    case.finish()
    return case


# ==========================================================================
# Configuration changes between partitions
# ==========================================================================

def tile_points(case, tiles, offsets, size, jitter=0.0):
    """A point at each offset within each tile, tile after tile, at full rate."""
    rng = case.rng
    for tx, ty in tiles:
        for dx, dy in offsets:
            case.point(32 * tx + dx + rng.uniform(-jitter, jitter),
                       32 * ty + dy + rng.uniform(-jitter, jitter), size)


def case_config_alias():
    base = 0x00_0004_0000
    case = Case('config_alias', 206, [(base, 16, 4), (base, 4, 4)], origin=base - 2 * PAGE)
    rng = case.rng

    # Idle cycles place the first points at about edge 238 of the case and
    # the screen change at about edge 554
    case.idle(77)
    case.write(FB_BASE_LO, base)
    case.write(FB_BASE_HI, 0)
    case.write(SCREEN, 0x0003000F)
    case.table(ramp_table(rng))

    # m_axi_wready in about one cycle in five, responses 100 to 200 cycles late
    case.l2(w_stall=205, b_lat=100, b_extra=100)
    case.idle(1)
    offsets = [(rng.uniform(6, 26), rng.uniform(6, 26)) for _ in range(6)]
    tile_points(case, [(4, 0), (8, 0)], offsets, 6.0)

    # Under 4x4 tiles, tile (0, 1) of partition 4 lies where tile (4, 0) of
    # partition 0 did, and tile (0, 2) where tile (8, 0) did. Partition 0
    # writes both back through the slow write channel while partition 4 has
    # nothing to write.
    case.idle(301)
    case.write(SCREEN, 0x00030003)
    tile_points(case, [(0, 1), (0, 2)], offsets, 6.0, jitter=1.0)
    case.write(IRQ_ENABLE, 1)
    case.finish()
    return case


def case_config_overlap():
    old = 0x00_0005_0000
    new = old + PAGE
    frames = [(0, 16, 4), (0, 4, 4), (old, 16, 4), (new, 16, 4)]
    case = Case('config_overlap', 207, frames, origin=0, watchdog=150000)
    rng = case.rng
    case.program(old, 16, 4, table=ramp_table(rng))
    case.l2(w_stall=205, b_lat=100, b_extra=100)

    # Every partition holds two dirty tiles of the old buffer, and large
    # points leave corners of four tiles dirty in four partitions
    offsets = [(rng.uniform(6, 26), rng.uniform(6, 26)) for _ in range(3)]
    tile_points(case, [(tx, ty) for ty in range(2) for tx in range(1, 9)], offsets, 6.0)
    for x, y in ((64.0, 32.0), (160.0, 32.0), (224.0, 32.0)):
        case.point(x + rng.uniform(-2, 2), y + rng.uniform(-2, 2), 32.0)

    # One page up, tile (tx, ty) of the new buffer lies where tile (tx + 1, ty)
    # of the old one did, which the next partition owns
    case.write(FB_BASE_LO, new)
    tile_points(case, [(tx, ty) for ty in range(2) for tx in range(8)], offsets, 6.0, jitter=1.0)
    for x, y in ((32.0, 32.0), (128.0, 32.0), (192.0, 32.0)):
        case.point(x + rng.uniform(-2, 2), y + rng.uniform(-2, 2), 32.0)
    case.flush_sync()
    case.check_counters()
    case.compare()

    # A 4x4 screen at base 0 leaves tiles dirty when reg_rst_n replays base 0
    # with 16x4 tiles. Tiles (0, 1), (1, 1), (2, 1), (3, 1), (0, 3) and
    # (1, 3) of partitions 4 to 7 lie where tiles (4, 0), (5, 0), (6, 0),
    # (7, 0), (12, 0) and (13, 0) of partitions 0 to 3 will.
    case.program(0, 4, 4, table=ramp_table(rng))
    tiles = [(0, 1), (1, 1), (2, 1), (3, 1), (0, 3), (1, 3)]
    tile_points(case, tiles, offsets, 6.0)
    case.reg_reset_assert()
    case.reg_reset_release()

    # The write waits until the core has taken the replay, so the points
    # follow it in the stream
    case.write(IRQ_ENABLE, 1)
    tile_points(case, [(4 * ty + tx, 0) for tx, ty in tiles], offsets, 6.0, jitter=1.0)
    case.finish()
    return case


CASES = {
    'workload':   case_workload,
    'straddle':   case_straddle,
    'uncovered':  case_uncovered,
    'commands':   case_commands,
    'phases':     case_phases,
    'core_reset': case_core_reset,
    'reg_reset':  case_reg_reset,
    'edges':      case_edges,
    'setup':      case_setup,
    'demand':     case_demand,
    'latency':    case_latency,
    'review':     case_review,
    'drop_events':     case_drop_events,
    'drop_clear':      case_drop_clear,
    'drop_enable':     case_drop_enable,
    'drop_core_reset': case_drop_core_reset,
    'drop_reg_reset':  case_drop_reg_reset,
    'config_alias':    case_config_alias,
    'config_overlap':  case_config_overlap,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('names', nargs='*', help='runs to generate (default: all)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    args = parser.parse_args()
    for name in args.names or CASES:
        case = CASES[name]()
        case.write_files(os.path.join(args.out, name))
        points = sum(1 for op in case.ops if op >> 152 == OP_POINT)
        print('%-15s %6d ops %5d link words %3d pages %d images, %d pages excluded'
              % (name, len(case.ops), points, case.mem_pages, len(case.snapshots),
                 len(case.excluded)))


if __name__ == '__main__':
    main()
