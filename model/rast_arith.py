# ==========================================================================
# rast_arith.py : setup, coverage, blend and tile layout arithmetic
# ==========================================================================

import struct

MARKER_TAG = 0x7FA5

S_MIN      = 256
S_MAX      = 8192
STEP_MIN   = 2048
STEP_MAX   = 65536
DN2_LIMIT  = 1 << 20
NORM_LIMIT = 2047

TILE_BYTES  = 4096
TILE_PIXELS = 1024


# ==========================================================================
# Field access
# ==========================================================================

def f32_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def f32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def s16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def is_marker(word):
    return (word >> 80) & 0xFFFF == MARKER_TAG


# ==========================================================================
# Reciprocal unit
# ==========================================================================

SEED = tuple((1 << 23) // (129 + 2 * i) for i in range(64))


def mantissa_d(fraction):
    return (0x800000 | fraction) >> 8


def reciprocal(d):
    r0 = SEED[(d >> 9) & 63]
    t = (1 << 17) - ((d * r0) >> 15)
    return (r0 * t) >> 16


# ==========================================================================
# Setup
# ==========================================================================

def drop_reason(size_bits, w_bits):
    w_sign, w_exp, w_frac = f32_fields(w_bits)
    size_sign, size_exp, size_frac = f32_fields(size_bits)
    if w_exp == 255:
        return 'w is NaN' if w_frac else 'w is infinite'
    if w_exp == 0:
        return 'w is zero'
    if w_sign:
        return 'w is negative'
    if size_exp == 255:
        return 'size is NaN' if size_frac else 'size is infinite'
    return None


def shift_right(value, shift):
    # Shift of zero or below means the result is beyond every clamp, so a
    # left shift keeps the ordering the clamps test.
    if shift >= 32:
        return 0
    if shift <= 0:
        return value << -shift
    return value >> shift


def size_and_step(size_bits, w_bits):
    size_sign, size_exp, size_frac = f32_fields(size_bits)
    w_sign, w_exp, w_frac = f32_fields(w_bits)

    if size_exp == 0 or size_sign:
        return S_MIN, STEP_MAX, None, None

    ds = mantissa_d(size_frac)
    dw = mantissa_d(w_frac)
    exp_diff = size_exp - w_exp

    s_raw = shift_right(ds * reciprocal(dw), 23 - exp_diff)
    step_raw = shift_right(dw * reciprocal(ds), 15 + exp_diff)

    if s_raw < S_MIN:
        return S_MIN, STEP_MAX, s_raw, step_raw
    if s_raw > S_MAX:
        return S_MAX, STEP_MIN, s_raw, step_raw
    return s_raw, min(max(step_raw, STEP_MIN), STEP_MAX), s_raw, step_raw


# ==========================================================================
# Bounding box
# ==========================================================================

def box_axis(centre, radius):
    low = ((centre - radius - 8) >> 4) + 1
    high = -((8 - centre - radius) >> 4) - 1
    return low, high


def norm_axis(centre, step, first, last):
    squares = []
    for pixel in range(first, last + 1):
        n = ((16 * pixel + 8 - centre) * step) >> 9
        if n > NORM_LIMIT:
            n = NORM_LIMIT
        elif n < -NORM_LIMIT:
            n = -NORM_LIMIT
        squares.append(n * n)
    return squares


# ==========================================================================
# Blend
# ==========================================================================

def div255(v):
    return (v + 128 + ((v + 128) >> 8)) >> 8


DIV255 = tuple(div255(v) for v in range(255 * 255 + 1))


# ==========================================================================
# Tile layout
# ==========================================================================

def pixel_offset(local_x, local_y):
    quad = 16 * (local_y >> 1) + (local_x >> 1)
    position = (local_x & 1) + 2 * (local_y & 1)
    return 32 * (quad >> 1) + 8 * position + 4 * (quad & 1)


# Word of the stored tile that holds local pixel 32 ly + lx
WORD_INDEX = tuple(pixel_offset(i & 31, i >> 5) >> 2 for i in range(TILE_PIXELS))

TILE_FORMAT = struct.Struct('<1024I')


def tile_address(base, screen_width, tx, ty):
    return (base + (ty * screen_width + tx) * TILE_BYTES) & ((1 << 40) - 1)


def partition_of(tx, ty):
    return (tx & 3) + 4 * (ty & 1)
