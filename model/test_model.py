# ==========================================================================
# test_model.py : self-tests of the reference model
# ==========================================================================

import math
import random
import struct
import time

import pytest

from rast_arith import (
    SEED, box_axis, div255, mantissa_d, reciprocal, size_and_step,
)
from rast_model import (
    DECERR, OKAY, SLVERR, L2, RastModel, f32_bits, marker_word, point_word,
    point_word_raw, setup,
)

# Worst reciprocal error over every d, in units of 2^-16, and relative
RECIPROCAL_ABS_LIMIT = 4.70
RECIPROCAL_REL_LIMIT = 2.0 ** -13

WHITE = (255, 255, 255, 255)
RED   = (200, 10, 20, 255)
BLUE  = (5, 30, 220, 160)


# ==========================================================================
# Reference arithmetic written from the rendering rules
# ==========================================================================

def round_div255(v):
    return (2 * v + 255) // 510


def reference_blend(old, rgba, cov):
    k = round_div255(rgba[3] * cov)
    channels = [(old >> (8 * lane)) & 0xFF for lane in range(4)]
    new = [round_div255(rgba[lane] * k + channels[lane] * (255 - k)) for lane in range(3)]
    new.append(round_div255(255 * k + channels[3] * (255 - k)))
    return new[0] | new[1] << 8 | new[2] << 16 | new[3] << 24


def reference_offset(px, py):
    quad = 16 * ((py & 31) // 2) + (px & 31) // 2
    position = (px % 2) + 2 * (py % 2)
    position_bytes = {0: 0, 1: 8, 2: 16, 3: 24}[position]
    return 32 * (quad // 2) + position_bytes + 4 * (quad % 2)


def reference_frame(stream, width=16, height=4, falloff=None, frame=None):
    """Pixels of the screen after the stream, each point blended pixel by pixel."""
    falloff = falloff or [255] * 32
    frame = dict(frame or {})
    group = None
    for word in stream:
        if (word >> 80) & 0xFFFF == 0x7FA5:
            group = (word & 0xFF, (word >> 8) & 0xFF)
            continue
        info = setup(word, (width, height), group)
        if info['dropped'] or info['culled']:
            continue
        cx, cy = info['x'], info['y']
        radius = info['S'] >> 5
        step = info['STEP']
        for py in range(-64, 32 * height + 64):
            if not cy - radius < 16 * py + 8 < cy + radius:
                continue
            for px in range(-64, 32 * width + 64):
                if not cx - radius < 16 * px + 8 < cx + radius:
                    continue
                if not (0 <= px < 32 * width and 0 <= py < 32 * height):
                    continue
                if group and (px // 128 != group[0] or py // 64 != group[1]):
                    continue
                nx = max(-2047, min(2047, math.floor((16 * px + 8 - cx) * step / 512)))
                ny = max(-2047, min(2047, math.floor((16 * py + 8 - cy) * step / 512)))
                dn2 = nx * nx + ny * ny
                if dn2 < 1 << 20:
                    frame[(px, py)] = reference_blend(frame.get((px, py), 0),
                                                      info['rgba'], falloff[dn2 >> 15])
    return frame


def l2_frame(l2, base=0, width=16, height=4):
    frame = {}
    for ty in range(height):
        for tx in range(width):
            tile = l2.read(base + (ty * width + tx) * 4096, 4096)
            if not any(tile):
                continue
            for ly in range(32):
                for lx in range(32):
                    offset = reference_offset(lx, ly)
                    value = int.from_bytes(tile[offset:offset + 4], 'little')
                    if value:
                        frame[(32 * tx + lx, 32 * ty + ly)] = value
    return frame


def nonzero(frame):
    return {pixel: value for pixel, value in frame.items() if value}


def walk_stream(points, width=16, height=4):
    """Points binned by group in row-major walk order, listed in every group they touch."""
    groups = [(gx, gy) for gy in range((height + 1) // 2) for gx in range((width + 3) // 4)]
    listed = {group: [] for group in groups}
    for word in points:
        info = setup(word, (width, height))
        for group in sorted({(tx // 4, ty // 2) for tx, ty in info['tiles']}):
            listed[group].append(word)
    stream = []
    for i, group in enumerate(groups):
        last = i + 1 == len(groups)
        following = (0, 0) if last else groups[i + 1]
        stream.append(marker_word(*group, *following, no_next=last))
        stream += listed[group]
    return stream


def run(stream, model=None):
    model = model or RastModel()
    for word in stream:
        model.link(word)
    return model


def random_points(rng, count, width=16, height=4, sizes=(1.0, 40.0)):
    points = []
    for _ in range(count):
        x = rng.uniform(-20, 32 * width + 20)
        y = rng.uniform(-20, 32 * height + 20)
        colour = tuple(rng.randrange(256) for _ in range(4))
        points.append(point_word(x, y, rng.uniform(*sizes), rng.uniform(0.5, 2.0), colour))
    return points


# ==========================================================================
# Arithmetic
# ==========================================================================

def test_seed_table():
    assert len(SEED) == 64
    assert SEED[0] == 65027
    assert SEED[63] == 32896


def test_reciprocal_every_d():
    worst_abs = 0.0
    worst_rel = 0.0
    for d in range(1 << 15, 1 << 16):
        r = reciprocal(d)
        exact = 2.0 ** 31 / d
        assert 0 < r < 1 << 16
        worst_abs = max(worst_abs, abs(r - exact))
        worst_rel = max(worst_rel, abs(r - exact) / exact)
    assert worst_abs <= RECIPROCAL_ABS_LIMIT
    assert worst_rel <= RECIPROCAL_REL_LIMIT
    assert worst_abs > 4.0


def test_reciprocal_of_one():
    assert reciprocal(mantissa_d(0)) == 65532


def size_step_bound(true_value):
    # Seed and Newton error 2^-13, truncation of both d values 2^-15 each,
    # and the final floor of one unit.
    return true_value * (2.0 ** -13 + 2.0 ** -14) + 1.0


def test_size_and_step_against_float():
    rng = random.Random(11)
    checked = 0
    for _ in range(20000):
        size = struct.unpack('<f', struct.pack('<f', rng.uniform(0.3, 60.0)))[0]
        w = struct.unpack('<f', struct.pack('<f', math.exp(rng.uniform(-3.0, 3.0))))[0]
        s, step, s_raw, step_raw = size_and_step(f32_bits(size), f32_bits(w))
        true_s = 256.0 * size / w
        true_step = 65536.0 * w / size
        if 300 <= true_s <= 8000:
            assert abs(s_raw - true_s) <= size_step_bound(true_s)
            assert abs(step_raw - true_step) <= size_step_bound(true_step)
            assert s == s_raw
            assert step == step_raw
            checked += 1
    assert checked > 5000


def test_clamp_at_one_pixel():
    assert size_and_step(f32_bits(1.0), f32_bits(1.0))[:2] == (256, 65536)
    assert size_and_step(f32_bits(0.25), f32_bits(1.0))[:2] == (256, 65536)
    assert size_and_step(f32_bits(1.0), f32_bits(3.0))[:2] == (256, 65536)
    assert size_and_step(f32_bits(1e-30), f32_bits(1e30))[:2] == (256, 65536)
    size, step = size_and_step(f32_bits(1.01), f32_bits(1.0))[:2]
    assert size == 258
    assert abs(step - 65536 / 1.01) <= size_step_bound(65536 / 1.01)


def test_clamp_at_thirty_two_pixels():
    assert size_and_step(f32_bits(32.0), f32_bits(1.0))[:2] == (8191, 2048)
    assert size_and_step(f32_bits(33.0), f32_bits(1.0))[:2] == (8192, 2048)
    assert size_and_step(f32_bits(4.0), f32_bits(0.01))[:2] == (8192, 2048)
    assert size_and_step(f32_bits(1e30), f32_bits(1e-30))[:2] == (8192, 2048)


def test_drop_rules():
    nan = 0x7FC00000
    inf = 0x7F800000
    cases = {
        'w is NaN': (f32_bits(4.0), nan),
        'w is infinite': (f32_bits(4.0), inf),
        'w is negative': (f32_bits(4.0), f32_bits(-1.0)),
        'size is NaN': (nan, f32_bits(1.0)),
        'size is infinite': (inf, f32_bits(1.0)),
    }
    model = RastModel()
    for reason, (size_bits, w_bits) in cases.items():
        word = point_word_raw(160, 160, size_bits, w_bits, WHITE)
        assert setup(word)['drop'] == reason
        model.link(word)
    for w_bits in (0, 0x80000000, 1, 0x007FFFFF, inf | 0x80000000, 0x80000001):
        word = point_word_raw(160, 160, f32_bits(4.0), w_bits, WHITE)
        assert setup(word)['dropped']
        model.link(word)
    for size_bits in (inf | 0x80000000, nan | 0x80000000):
        model.link(point_word_raw(160, 160, size_bits, f32_bits(1.0), WHITE))
    assert model.counters['POINTS_IN'] == 13
    assert model.counters['POINTS_DROPPED'] == 13
    assert model.counters['POINTS_CULLED'] == 0
    assert model.counters['TILE_LOADS'] == 0


def test_zero_negative_and_denormal_size_is_one_pixel():
    for size_bits in (0, 0x80000000, 1, 0x007FFFFF, 0x807FFFFF, f32_bits(-5.0)):
        info = setup(point_word_raw(168, 168, size_bits, f32_bits(1.0), WHITE))
        assert not info['dropped']
        assert (info['S'], info['STEP']) == (256, 65536)
        assert info['bbox'] == (10, 10, 10, 10)


def test_denormal_w_is_dropped():
    info = setup(point_word_raw(168, 168, f32_bits(4.0), 0x00000010, WHITE))
    assert info['drop'] == 'w is zero'


def test_box_spans_and_tiles():
    for s in list(range(256, 8193, 7)) + [8192]:
        radius = s >> 5
        for centre in range(0, 64):
            low, high = box_axis(centre + 1000, radius)
            inside = [p for p in range(40, 120) if centre + 1000 - radius < 16 * p + 8 < centre + 1000 + radius]
            if inside:
                assert (low, high) == (inside[0], inside[-1])
            else:
                assert low > high
            assert high - low + 1 <= 32
            if low <= high:
                assert (high >> 5) - (low >> 5) <= 1


def test_empty_box_is_culled():
    model = RastModel()
    word = point_word(10.0, 10.0, 1.0, 1.0, WHITE)
    assert setup(word)['box_empty']
    model.link(word)
    assert model.counters['POINTS_CULLED'] == 1
    assert model.counters['SAMPLES'] == 0


def test_div255_is_rounded_division():
    for v in range(255 * 255 + 1):
        assert div255(v) == math.floor(v / 255 + 0.5)


# ==========================================================================
# Coverage, blend and tile layout
# ==========================================================================

def test_tile_layout_offsets():
    model = RastModel()
    expected = {(0, 0): 0, (1, 0): 8, (0, 1): 16, (1, 1): 24, (2, 0): 4,
                (3, 1): 28, (0, 2): 256, (31, 31): 4092}
    for (px, py), offset in expected.items():
        model.link(point_word(px + 0.5, py + 0.5, 1.0, 1.0, WHITE))
    model.flush()
    tile = model.l2.read(0, 4096)
    words = struct.unpack('<1024I', tile)
    written = sorted(4 * i for i, value in enumerate(words) if value)
    assert written == sorted(expected.values())
    assert words[0] == 0xFFFFFFFF
    assert model.counters['SAMPLES'] == 8
    assert model.counters['QUADS'] == 8


def test_pixel_channel_order():
    model = RastModel()
    model.link(point_word(32.5, 0.5, 1.0, 1.0, (0x11, 0x22, 0x33, 0xFF)))
    model.flush()
    assert model.l2.read(4096, 4) == bytes((0x11, 0x22, 0x33, 0xFF))
    assert model.pixel(32, 0) == 0xFF332211


def test_image_against_reference_unbinned():
    rng = random.Random(3)
    points = random_points(rng, 150)
    model = run(points)
    model.flush()
    assert nonzero(l2_frame(model.l2)) == nonzero(reference_frame(points))


def test_image_over_background_with_programmed_falloff():
    rng = random.Random(8)
    l2 = L2()
    for tile in range(64):
        l2.write(tile * 4096, bytes(rng.randrange(256) for _ in range(4096)))
    background = l2_frame(l2)
    falloff = [255 - 8 * i for i in range(32)]
    model = RastModel(l2)
    for n in range(8):
        word = sum(falloff[4 * n + j] << (8 * j) for j in range(4))
        assert model.reg_write(0x040 + 4 * n, word) == OKAY
    points = random_points(rng, 120)
    run(points, model)
    model.flush()
    frame = l2_frame(model.l2)
    assert frame != background
    assert frame == reference_frame(points, falloff=falloff, frame=background)


def test_image_against_reference_binned():
    rng = random.Random(4)
    points = random_points(rng, 150)
    stream = walk_stream(points)
    model = run(stream)
    model.flush()
    frame = nonzero(l2_frame(model.l2))
    assert frame == nonzero(reference_frame(stream))
    assert frame == nonzero(reference_frame(points))


def test_coverage_of_a_four_pixel_point():
    model = RastModel()
    model.link(point_word(8.0, 8.0, 4.0, 1.0, RED))
    model.flush()
    covered = {(px, py) for px in range(4, 12) for py in range(4, 12) if model.pixel(px, py)}
    assert (7, 7) in covered and (8, 8) in covered
    assert (6, 8) in covered and (9, 7) in covered
    assert (6, 6) not in covered and (9, 9) not in covered
    assert (5, 8) not in covered
    assert len(covered) == 12
    assert model.pixel(7, 7) == reference_blend(0, RED, 255)


def test_falloff_write_is_ordered_with_points():
    model = RastModel()
    model.link(point_word(8.0, 8.0, 16.0, 1.0, RED))
    centre_before = model.counters['SAMPLES']
    assert model.reg_write(0x040, 0x00000000, strb=0x3) == OKAY
    assert model.reg_read(0x040) == (0xFFFF0000, OKAY)
    assert model.falloff[:4] == [0, 0, 255, 255]
    model.link(point_word(8.0, 8.0, 16.0, 1.0, BLUE))
    model.flush()
    assert model.counters['SAMPLES'] == 2 * centre_before
    assert model.pixel(7, 7) == reference_blend(0, RED, 255)
    assert model.pixel(1, 7) == reference_blend(reference_blend(0, RED, 255), BLUE, 255)


# ==========================================================================
# Binning
# ==========================================================================

def test_screen_clamp_keeps_tiles_on_screen():
    model = RastModel()
    corners = [(0.0, 0.0), (512.0, 0.0), (0.0, 128.0), (512.0, 128.0), (-15.9, 60.0), (530.0, 60.0)]
    for x, y in corners:
        model.link(point_word(x, y, 32.0, 1.0, WHITE))
    model.flush()
    assert model.counters['POINTS_CULLED'] == 2
    assert max(model.l2.written_pages()) < 64 * 4096
    assert model.counters['TILE_WRITES'] == 4
    assert model.pixel(0, 0) and model.pixel(511, 127)


def test_group_clip_culls_points_outside_the_group():
    model = RastModel()
    model.link(marker_word(1, 0, 2, 0))
    model.link(point_word(20.0, 20.0, 8.0, 1.0, WHITE))
    model.link(point_word(140.0, 20.0, 8.0, 1.0, WHITE))
    assert model.counters['POINTS_CULLED'] == 1
    assert model.counters['MARKERS'] == 1
    assert model.counters['POINTS_IN'] == 2


def test_straddling_point_blends_each_pixel_once():
    word = point_word(128.0, 40.0, 8.0, 1.0, BLUE)
    assert setup(word)['tiles'] == [(3, 1), (4, 1)]
    binned = run([marker_word(0, 0, 1, 0), word, marker_word(1, 0, 0, 0, no_next=True), word])
    binned.flush()
    frame = nonzero(l2_frame(binned.l2))
    assert frame == nonzero(reference_frame([word]))
    assert set(frame.values()) == {reference_blend(0, BLUE, 255)}
    assert len(frame) == binned.counters['SAMPLES']
    assert {px for px, py in frame} == set(range(124, 132))


# ==========================================================================
# Tile residency
# ==========================================================================

def test_flush_writes_back_and_invalidates():
    model = RastModel()
    model.reg_write(0x00C, 1)
    model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    assert model.l2.read(0, 4096) == bytes(4096)
    model.flush()
    assert model.pixel(16, 16) == reference_blend(0, RED, 255)
    assert model.resident() == [[None, None]] * 8
    assert model.reg_read(0x008) == (1, OKAY)
    assert model.irq

    # the next frame must start from what L2 holds after the flush
    model.l2.write(0, bytes(4096))
    model.link(point_word(16.0, 16.0, 8.0, 1.0, BLUE))
    model.flush()
    assert model.pixel(16, 16) == reference_blend(0, BLUE, 255)
    assert model.counters['TILE_LOADS'] == 2
    assert model.counters['TILE_WRITES'] == 2

    assert model.reg_write(0x008, 1) == OKAY
    assert model.reg_read(0x008) == (0, OKAY)
    assert not model.irq


def test_flush_of_clean_tiles_writes_nothing():
    model = RastModel()
    model.link(marker_word(0, 0, 1, 0))
    model.flush()
    assert model.counters['TILE_LOADS'] == 16
    assert model.counters['TILE_WRITES'] == 0


def test_marker_naming_its_own_group_loads_once():
    model = RastModel()
    model.link(marker_word(0, 0, 0, 0))
    assert model.counters['TILE_LOADS'] == 8
    model.link(point_word(20.0, 20.0, 8.0, 1.0, WHITE))
    model.link(marker_word(0, 0, 0, 0))
    assert model.counters['TILE_LOADS'] == 8
    assert model.counters['TILE_WRITES'] == 0
    model.link(marker_word(0, 0, 1, 0))
    assert model.counters['TILE_LOADS'] == 16
    assert model.counters['TILE_WRITES'] == 0


def test_walk_loads_each_tile_once():
    rng = random.Random(5)
    model = run(walk_stream(random_points(rng, 400, sizes=(4.0, 12.0))))
    assert model.counters['MARKERS'] == 8
    assert model.counters['TILE_LOADS'] == 64
    assert model.counters['TILE_WRITES'] == 56
    model.flush()
    assert model.counters['TILE_WRITES'] == 64


def test_marker_for_a_group_partly_off_screen():
    model = RastModel()
    model.reg_write(0x018, (3 << 16) | 13)
    model.link(marker_word(3, 0, 3, 1))
    assert model.counters["TILE_LOADS"] == 8
    model.link(point_word(470.0, 10.0, 8.0, 1.0, WHITE))
    assert model.counters['POINTS_CULLED'] == 1
    model.link(point_word(420.0, 10.0, 8.0, 1.0, WHITE))
    assert model.counters['POINTS_CULLED'] == 1
    assert model.counters['SAMPLES'] > 0


def test_unbinned_eviction_order():
    model = RastModel()
    tiles = {tx: tx * 4096 for tx in (0, 4, 8)}
    model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    model.link(point_word(144.0, 16.0, 8.0, 1.0, RED))
    model.link(point_word(16.0, 16.0, 8.0, 1.0, BLUE))
    assert model.resident()[0] == [(tiles[0], True), (tiles[4], True)]
    model.link(point_word(272.0, 16.0, 8.0, 1.0, RED))
    assert model.resident()[0] == [(tiles[0], True), (tiles[8], True)]
    assert model.counters['TILE_WRITES'] == 1
    assert model.pixel(144, 16) == reference_blend(0, RED, 255)
    assert model.pixel(16, 16) == 0
    model.link(point_word(144.0, 16.0, 8.0, 1.0, BLUE))
    assert model.resident()[0] == [(tiles[4], True), (tiles[8], True)]
    model.flush()
    twice = reference_blend(reference_blend(0, RED, 255), BLUE, 255)
    assert model.pixel(16, 16) == twice
    assert model.pixel(144, 16) == twice
    assert model.counters['TILE_LOADS'] == 4


def test_config_change_writes_back_to_old_base():
    model = RastModel()
    old_base, new_base = 0x0100000, 0x0200000
    model.reg_write(0x010, old_base)
    model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    model.link(marker_word(0, 0, 1, 0))
    model.reg_write(0x010, new_base)
    assert model.counters['TILE_WRITES'] == 1
    assert model.resident() == [[None, None]] * 8
    assert model.l2.read(old_base, 4096) != bytes(4096)
    assert model.l2.read(new_base, 4096) == bytes(4096)
    assert model.reg_read(0x008) == (0, OKAY)
    model.link(point_word(16.0, 16.0, 8.0, 1.0, BLUE))
    assert model.resident()[0] == [(new_base, True), None]
    model.flush()
    assert model.pixel(16, 16) == reference_blend(0, BLUE, 255)


# ==========================================================================
# Registers and resets
# ==========================================================================

def test_register_reset_values():
    model = RastModel()
    expected = {0x000: 0x52415354, 0x004: 0, 0x008: 0, 0x00C: 0, 0x010: 0, 0x014: 0,
                0x018: 0x0003000F, 0x01C: 0, 0x080: 0, 0x098: 0, 0x0AC: 0}
    for offset in range(0x040, 0x060, 4):
        expected[offset] = 0xFFFFFFFF
    for offset, value in expected.items():
        assert model.reg_read(offset) == (value, OKAY)
    for offset in (0x020, 0x03C, 0x060, 0x07C, 0x0BC, 0xFFC):
        assert model.reg_read(offset) == (0, DECERR)
        assert model.reg_write(offset, 1) == DECERR
    assert model.reg_read(0x0B0) == (None, OKAY)


def test_register_strobes_and_reserved_bits():
    model = RastModel()
    assert model.reg_write(0x010, 0xFFFFFFFF, strb=0x2) == OKAY
    assert model.reg_read(0x010) == (0x0000F000, OKAY)
    assert model.reg_write(0x014, 0x12345678) == OKAY
    assert model.reg_read(0x014) == (0x78, OKAY)
    assert model.core_base == (0x78 << 32) | 0xF000
    assert model.reg_write(0x018, 0xFFFFFFFF, strb=0x4) == OKAY
    assert model.reg_read(0x018) == (0x003F000F, OKAY)
    assert model.core_height == 64
    assert model.reg_write(0x000, 0) == OKAY
    assert model.reg_read(0x000) == (0x52415354, OKAY)
    assert model.reg_write(0x01C, 0) == OKAY
    assert model.reg_read(0x008) == (0, OKAY)


def test_perf_clear():
    model = RastModel()
    model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    assert model.reg_read(0x080) == (1, OKAY)
    assert model.reg_read(0x098) == (1, OKAY)
    model.reg_write(0x0AC, 0)
    assert model.reg_read(0x080) == (1, OKAY)
    model.reg_write(0x0AC, 1)
    assert model.reg_read(0x080) == (0, OKAY)
    assert model.reg_read(0x094) == (0, OKAY)


def test_core_reset_drops_tiles_and_replays_configuration():
    model = RastModel()
    model.reg_write(0x010, 0x0300000)
    model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    model.core_reset_assert()
    assert model.reg_read(0x004) == (4, OKAY)
    assert model.reg_write(0x01C, 1) == SLVERR
    assert model.reg_write(0x010, 0x0400000) == OKAY
    assert model.reg_write(0x044, 0) == OKAY
    with pytest.raises(RuntimeError):
        model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    model.core_reset_release()
    assert model.reg_read(0x004) == (0, OKAY)
    assert model.l2.written_pages() == []
    assert model.counters == {name: 0 for name in model.counters}
    assert model.core_base == 0x0400000
    assert model.falloff[4:8] == [0] * 4
    model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    model.flush()
    assert model.l2.written_pages() == [0x0400000]


def test_core_reset_alone_keeps_registers():
    model = RastModel()
    model.reg_write(0x00C, 3)
    model.flush()
    model.core_reset()
    assert model.reg_read(0x008) == (1, OKAY)
    assert model.reg_read(0x00C) == (3, OKAY)
    assert model.irq


def test_register_reset_writes_back_to_old_base():
    model = RastModel()
    model.reg_write(0x010, 0x0500000)
    model.reg_write(0x018, (1 << 16) | 7)
    model.reg_write(0x05C, 0)
    model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    model.reg_reset()
    assert model.l2.written_pages() == [0x0500000]
    assert model.reg_read(0x010) == (0, OKAY)
    assert model.reg_read(0x018) == (0x0003000F, OKAY)
    assert model.reg_read(0x05C) == (0xFFFFFFFF, OKAY)
    assert model.falloff == [255] * 32
    assert model.resident() == [[None, None]] * 8
    assert (model.core_base, model.core_width, model.core_height) == (0, 16, 4)
    assert model.counters['TILE_WRITES'] == 1
    model.link(point_word(16.0, 16.0, 8.0, 1.0, RED))
    model.flush()
    assert model.l2.written_pages() == [0, 0x0500000]



# ==========================================================================
# Point-drop interrupt
# ==========================================================================

def test_every_drop_sets_point_dropped():
    nan = 0x7FC00000
    inf = 0x7F800000
    drops = [(f32_bits(4.0), w) for w in (0, 0x80000000, 0x00000010, nan, inf, f32_bits(-1.0))]
    drops += [(nan, f32_bits(1.0)), (inf | 0x80000000, f32_bits(1.0))]
    model = RastModel()
    for count, (size_bits, w_bits) in enumerate(drops, 1):
        model.link(point_word_raw(160, 160, size_bits, w_bits, WHITE))
        assert model.reg_read(0x008) == (4, OKAY)
        assert model.reg_read(0x084) == (count, OKAY)
        model.reg_write(0x008, 4)
        assert model.reg_read(0x008) == (0, OKAY)


def test_kept_points_leave_point_dropped_clear():
    model = RastModel()
    model.link(point_word(16.5, 16.5, 8.0, 1.0, RED))
    model.link(point_word(-40.0, 16.0, 8.0, 1.0, RED))
    model.link(point_word_raw(16 * 70, 16 * 21 + 15, f32_bits(1.0), f32_bits(1.0), RED))
    model.link(point_word(16.5, 16.5, 0.0, 1.0, RED))
    model.link(marker_word(0, 0, 0, 0, no_next=True))
    model.flush()
    assert model.counters['POINTS_CULLED'] == 2
    assert model.counters['POINTS_DROPPED'] == 0
    assert model.reg_read(0x008) == (1, OKAY)


def test_point_dropped_clear_enable_and_reserved_bits():
    model = RastModel()
    model.flush()
    model.link(point_word_raw(160, 160, f32_bits(4.0), 0, WHITE))
    assert model.reg_read(0x008) == (5, OKAY)
    model.reg_write(0x008, 0xFFFFFFFB, strb=0x0)
    assert model.reg_read(0x008) == (4, OKAY)
    assert not model.irq
    model.reg_write(0x00C, 0xFFFFFFFF)
    assert model.reg_read(0x00C) == (7, OKAY)
    assert model.irq
    model.reg_write(0x00C, 0, strb=0x2)
    assert model.reg_read(0x00C) == (7, OKAY)
    model.reg_write(0x00C, 3)
    assert not model.irq
    model.reg_write(0x00C, 4)
    model.reg_write(0x008, 4, strb=0x0)
    assert model.reg_read(0x008) == (0, OKAY)
    assert not model.irq


def test_point_dropped_and_resets():
    model = RastModel()
    drop = point_word_raw(160, 160, f32_bits(4.0), 0, WHITE)
    model.reg_write(0x00C, 4)
    model.link(drop)
    model.core_reset()
    assert model.reg_read(0x008) == (4, OKAY)
    assert model.reg_read(0x00C) == (4, OKAY)
    assert model.irq
    model.reg_reset_assert()
    assert model.reg_read(0x008) == (0, OKAY)
    assert model.reg_read(0x00C) == (0, OKAY)
    model.link(drop)
    model.reg_reset_release()
    assert model.reg_read(0x008) == (0, OKAY)
    assert model.reg_read(0x084) == (1, OKAY)
    model.link(drop)
    assert model.reg_read(0x008) == (4, OKAY)
    assert model.reg_read(0x084) == (2, OKAY)


# ==========================================================================
# Sustained workload
# ==========================================================================

def test_sustained_workload():
    rng = random.Random(2027)
    points = []
    for _ in range(8192):
        colour = tuple(rng.randrange(256) for _ in range(4))
        points.append(point_word(rng.uniform(0, 512), rng.uniform(0, 128), 8.0, 1.0, colour))
    stream = walk_stream(points)
    start = time.perf_counter()
    binned = run(stream)
    binned.flush()
    elapsed = time.perf_counter() - start
    assert elapsed < 30.0
    assert binned.counters['POINTS_IN'] == len(stream) - 8
    assert len(stream) - 8 > 8192
    assert binned.counters['POINTS_CULLED'] == 0
    assert binned.counters['TILE_LOADS'] == 64
    assert binned.counters['TILE_WRITES'] == 64

    unbinned = run(points)
    unbinned.flush()
    assert unbinned.counters['SAMPLES'] == binned.counters['SAMPLES']
    assert unbinned.counters['QUADS'] == binned.counters['QUADS']
    assert unbinned.l2.pages == binned.l2.pages
