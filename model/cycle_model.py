#!/usr/bin/env python3
# ==========================================================================
# cycle_model.py : throughput cycle model of the raster stage
# ==========================================================================

import argparse
import multiprocessing
import random
import statistics
import struct
import sys
from collections import deque

# --------------------------------------------------------------------------
# Sizes and latencies
# --------------------------------------------------------------------------

PARTITIONS      = 8
QUEUE_DEPTH     = 16
FRONT_STAGES    = 9      # link register, setup, binner
SETUP_LATENCY   = 8      # acceptance to the binner stage
BUS_LATENCY     = 3      # two slices and the partition input register
CREDIT_LATENCY  = 3      # pt_ready back to the binner's counter
QUEUE_LATENCY   = 1
STEPPER_LATENCY = 3
STEPPER_DEPTH   = 3      # pieces in set-up behind the one being stepped
WRITE_LATENCY   = 8      # quad issue to its sample write
REBLEND_MIN     = 3      # issue distance for a second blend of one sample
TILE_BEATS      = 128

SCREEN_TX = 16
SCREEN_TY = 4
GROUP_TX  = 4
GROUP_TY  = 2


# ==========================================================================
# Setup and coverage (interface document, sections 3.2 to 3.4)
# ==========================================================================

SEED = tuple((1 << 23) // (129 + 2 * i) for i in range(64))


def f32_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def reciprocal(d):
    r0 = SEED[(d >> 9) & 63]
    t = (1 << 17) - ((d * r0) >> 15)
    return (r0 * t) >> 16


def shifted(value, shift):
    if shift >= 32:
        return 0
    if shift <= 0:
        return 1 << 40
    return value >> shift


def setup(size, w):
    size_bits = f32_bits(size)
    w_bits = f32_bits(w)
    size_exp = (size_bits >> 23) & 0xFF
    w_exp = (w_bits >> 23) & 0xFF
    size_d = (0x800000 | (size_bits & 0x7FFFFF)) >> 8
    w_d = (0x800000 | (w_bits & 0x7FFFFF)) >> 8
    exp_diff = size_exp - w_exp
    s_raw = shifted(size_d * reciprocal(w_d), 23 - exp_diff)
    step_raw = shifted(w_d * reciprocal(size_d), 15 + exp_diff)
    if size_exp == 0 or size < 0 or s_raw < 256:
        return 256, 65536
    if s_raw > 8192:
        return 8192, 2048
    return s_raw, min(max(step_raw, 2048), 65536)


def bounds(centre, radius):
    low = (centre - radius - 8) // 16 + 1
    high = -((-(centre + radius - 8)) // 16) - 1
    return low, high


def norm(delta, step):
    value = (delta * step) >> 9
    return max(-2047, min(2047, value))


def point_pieces(x, y, diameter, step):
    """Pieces of one point: tile -> quads of the box as (index, mask)."""
    radius = diameter >> 5
    px_min, px_max = bounds(x, radius)
    py_min, py_max = bounds(y, radius)
    px_min = max(px_min, 0)
    py_min = max(py_min, 0)
    px_max = min(px_max, SCREEN_TX * 32 - 1)
    py_max = min(py_max, SCREEN_TY * 32 - 1)
    pieces = {}
    if px_min > px_max or py_min > py_max:
        return pieces

    covered = set()
    for py in range(py_min, py_max + 1):
        ny = norm(16 * py + 8 - y, step)
        for px in range(px_min, px_max + 1):
            nx = norm(16 * px + 8 - x, step)
            if nx * nx + ny * ny < (1 << 20):
                covered.add((px, py))

    for ty in range(py_min >> 5, (py_max >> 5) + 1):
        for tx in range(px_min >> 5, (px_max >> 5) + 1):
            quads = []
            qy_low = max(py_min, 32 * ty) >> 1
            qy_high = min(py_max, 32 * ty + 31) >> 1
            qx_low = max(px_min, 32 * tx) >> 1
            qx_high = min(px_max, 32 * tx + 31) >> 1
            for qy in range(qy_low, qy_high + 1):
                for qx in range(qx_low, qx_high + 1):
                    mask = 0
                    for position in range(4):
                        if (2 * qx + (position & 1), 2 * qy + (position >> 1)) in covered:
                            mask |= 1 << position
                    index = 16 * (qy - 16 * ty) + (qx - 16 * tx)
                    quads.append((index, mask))
            pieces[(tx, ty)] = quads
    return pieces


def owner(tile):
    return (tile[0] % 4) + 4 * (tile[1] % 2)


# ==========================================================================
# Workload
# ==========================================================================

class Item:
    __slots__ = ('kind', 'point', 'targets', 'quads', 'tiles', 'next_tiles')

    def __init__(self, kind):
        self.kind = kind
        self.point = -1
        self.targets = ()
        self.quads = {}
        self.tiles = {}
        self.next_tiles = {}


def group_tiles(gx, gy):
    tiles = {}
    for ty in range(GROUP_TY * gy, GROUP_TY * gy + GROUP_TY):
        for tx in range(GROUP_TX * gx, GROUP_TX * gx + GROUP_TX):
            tiles[owner((tx, ty))] = (tx, ty)
    return tiles


def make_workload(seed, count, box_quads, diameter=8.0):
    rng = random.Random(seed)
    s_fixed, step = setup(diameter, 1.0)
    groups = [(gx, gy) for gy in range(SCREEN_TY // GROUP_TY)
              for gx in range(SCREEN_TX // GROUP_TX)]
    listed = {group: [] for group in groups}
    stats = {'pixels': 0, 'quads': 0, 'box': 0, 'tiles': 0}

    for number in range(count):
        x = rng.randrange(SCREEN_TX * 32 * 16)
        y = rng.randrange(SCREEN_TY * 32 * 16)
        rng.getrandbits(32)     # colour, no effect on timing
        pieces = point_pieces(x, y, s_fixed, step)
        stats['tiles'] += len(pieces)
        for tile, quads in pieces.items():
            stats['box'] += len(quads)
            if not box_quads:
                quads = [quad for quad in quads if quad[1]]
            stats['quads'] += sum(1 for quad in quads if quad[1])
            stats['pixels'] += sum(bin(mask).count('1') for _, mask in quads)
            group = (tile[0] // GROUP_TX, tile[1] // GROUP_TY)
            listed[group].append((number, tile, quads))

    stream = []
    for index, group in enumerate(groups):
        marker = Item('marker')
        marker.targets = tuple(range(PARTITIONS))
        marker.tiles = group_tiles(*group)
        if index + 1 < len(groups):
            marker.next_tiles = group_tiles(*groups[index + 1])
        stream.append(marker)

        # pieces of one point in one group form one bus item
        current = None
        for number, tile, quads in listed[group]:
            if current is None or current.point != number:
                current = Item('point')
                current.point = number
                stream.append(current)
            current.quads[owner(tile)] = quads

    for item in stream:
        if item.kind == 'point':
            item.targets = tuple(sorted(item.quads))

    stats['points'] = count
    stats['s_fixed'] = s_fixed
    stats['step'] = step
    return stream, stats


# ==========================================================================
# AXI4 master and L2
# ==========================================================================

class Memory:
    """Read and write bursts served in request order, one beat per cycle."""

    def __init__(self, read_latency, write_latency):
        self.read_latency = read_latency
        self.write_latency = write_latency
        self.read_end = -1
        self.write_end = -1
        self.read_beats = 0
        self.write_beats = 0

    def read(self, cycle):
        start = max(cycle + self.read_latency, self.read_end + 1)
        self.read_end = start + TILE_BEATS - 1
        self.read_beats += TILE_BEATS
        return self.read_end + 1

    def write(self, cycle):
        start = max(cycle + 1, self.write_end + 1)
        self.write_end = start + TILE_BEATS - 1
        self.write_beats += TILE_BEATS
        return self.write_end + 1, self.write_end + self.write_latency


# ==========================================================================
# Partition
# ==========================================================================

INVALID, WRITE_QUEUED, WRITING, LOAD_QUEUED, LOADING, VALID = range(6)


class Slot:
    __slots__ = ('state', 'tile', 'old_tile', 'dirty', 'ready', 'next_tile')

    def __init__(self):
        self.state = INVALID
        self.tile = None
        self.old_tile = None
        self.dirty = False
        self.ready = 0
        self.next_tile = None


class Partition:
    def __init__(self, number, lanes, gap):
        self.number = number
        self.lanes = lanes
        self.gap = gap
        self.queue = deque()
        self.setup = deque()
        self.item = None
        self.quads = None
        self.position = 0
        self.busy_until = 0
        self.recent = deque(maxlen=REBLEND_MIN)
        self.last_write = -1
        self.slots = [Slot(), Slot()]
        self.render = 0
        self.read_open = False
        self.write_open = False
        self.write_tiles = {}
        self.quads_blended = 0
        self.stall_load = 0
        self.stall_hazard = 0
        self.stall_marker = 0

    # slot targets
    def target(self, slot):
        if slot.state == INVALID:
            return None
        if slot.state in (WRITE_QUEUED, WRITING):
            return slot.next_tile
        return slot.tile

    def retarget(self, slot, tile):
        if slot.state == VALID and slot.dirty:
            slot.state = WRITE_QUEUED
            slot.old_tile = slot.tile
            slot.next_tile = tile
        elif slot.state in (VALID, INVALID, LOAD_QUEUED):
            slot.state = LOAD_QUEUED if tile is not None else INVALID
            slot.tile = tile
            slot.dirty = False
        elif slot.state in (WRITE_QUEUED, WRITING):
            slot.next_tile = tile
        else:
            raise RuntimeError('marker retargets a slot with a load open')

    def marker_waits(self, marker):
        wanted = (marker.tiles.get(self.number), marker.next_tiles.get(self.number))
        return any(slot.state == LOADING and slot.tile not in wanted
                   for slot in self.slots)

    def act_on_marker(self, marker):
        tile = marker.tiles.get(self.number)
        next_tile = marker.next_tiles.get(self.number)
        if next_tile == tile:
            next_tile = None
        slots = self.slots

        render = None
        for index in (0, 1):
            if self.target(slots[index]) == tile:
                render = index
        if render is None:
            holds_next = [self.target(slot) == next_tile and next_tile is not None
                          for slot in slots]
            if holds_next[0]:
                render = 1
            elif holds_next[1]:
                render = 0
            elif slots[0].state == INVALID:
                render = 0
            elif slots[1].state == INVALID:
                render = 1
            else:
                render = 1 - self.render
            self.retarget(slots[render], tile)
        self.render = render

        other = slots[1 - render]
        if next_tile is not None and self.target(other) != next_tile:
            self.retarget(other, next_tile)
        elif next_tile is None and other.state == VALID and other.dirty:
            self.retarget(other, None)

    # tile moves
    def step_slots(self, cycle, memory, requests):
        for slot in self.slots:
            if slot.state == WRITING and cycle >= slot.ready:
                slot.state = LOAD_QUEUED if slot.next_tile is not None else INVALID
                slot.tile = slot.next_tile
                slot.dirty = False
            elif slot.state == LOADING and cycle >= slot.ready:
                slot.state = VALID
                self.read_open = False

        for tile, done in list(self.write_tiles.items()):
            if cycle >= done:
                del self.write_tiles[tile]
                self.write_open = False

        for slot in self.slots:
            if slot.state == WRITE_QUEUED and not self.write_open and requests['write']:
                requests['write'] = False
                self.write_open = True
                slot.state = WRITING
                slot.ready, response = memory.write(cycle)
                self.write_tiles[slot.old_tile] = response

        # the rendering slot loads first, and a read waits for a write-back
        # of the same tile, queued or open, and for its write response
        for index in (self.render, 1 - self.render):
            slot = self.slots[index]
            other = self.slots[1 - index]
            if (slot.state == LOAD_QUEUED and not self.read_open and requests['read']
                    and slot.tile not in self.write_tiles
                    and not (other.state in (WRITE_QUEUED, WRITING)
                             and other.old_tile == slot.tile)):
                requests['read'] = False
                self.read_open = True
                slot.state = LOADING
                slot.ready = memory.read(cycle)

    # queue, stepper and blend issue
    def step(self, cycle):
        credit = False
        if self.queue and len(self.setup) < STEPPER_DEPTH and self.queue[0][1] <= cycle:
            item = self.queue.popleft()[0]
            self.setup.append((item, cycle + STEPPER_LATENCY))
            credit = True
        if cycle < self.busy_until:
            return credit

        while self.item is None:
            if not self.setup or self.setup[0][1] > cycle:
                return credit
            item = self.setup.popleft()[0]
            if item.kind == 'point':
                quads = item.quads[self.number]
                if quads:
                    self.item = item
                    self.quads = quads
                    self.position = 0
            else:
                self.item = item

        item = self.item
        if item.kind == 'marker':
            if cycle <= self.last_write or self.marker_waits(item):
                self.stall_marker += 1
                return credit
            self.act_on_marker(item)
            self.item = None
            self.busy_until = cycle + 1
            return credit

        slot = self.slots[self.render]
        if slot.state != VALID:
            self.stall_load += 1
            return credit

        index, mask = self.quads[self.position]
        if not mask:
            self.busy_until = cycle + 1
            self.position += 1
            if self.position == len(self.quads):
                self.item = None
                self.busy_until += self.gap
            return credit

        for issued, slot_number, other_index, other_mask in self.recent:
            if (cycle - issued < REBLEND_MIN and slot_number == self.render
                    and other_index == index and other_mask & mask):
                self.stall_hazard += 1
                return credit

        lanes_needed = bin(mask).count('1')
        cycles = (lanes_needed + self.lanes - 1) // self.lanes
        self.recent.append((cycle + cycles - 1, self.render, index, mask))
        self.last_write = cycle + cycles - 1 + WRITE_LATENCY
        self.busy_until = cycle + cycles
        slot.dirty = True
        self.quads_blended += 1
        self.position += 1
        if self.position == len(self.quads):
            self.item = None
            self.busy_until += self.gap
        return credit

    def idle(self):
        return not self.queue and not self.setup and self.item is None


# ==========================================================================
# Top: link, setup, binner, broadcast and credits
# ==========================================================================

def simulate(seed, lanes, gap, count, read_latency, write_latency, box_quads,
             queue_depth=QUEUE_DEPTH):
    stream, stats = make_workload(seed, count, box_quads)
    memory = Memory(read_latency, write_latency)
    parts = [Partition(number, lanes, gap) for number in range(PARTITIONS)]
    credits = [queue_depth] * PARTITIONS
    returns = deque()
    front = deque()
    bus = deque()
    next_word = 0
    first_accept = None
    binner_stalls = 0
    cycle = 0

    while True:
        # credit returns and bus arrivals
        while returns and returns[0][0] <= cycle:
            credits[returns.popleft()[1]] += 1
        while bus and bus[0][0] <= cycle:
            _, item = bus.popleft()
            for number in item.targets:
                queue = parts[number].queue
                queue.append((item, cycle + QUEUE_LATENCY))
                if len(queue) > queue_depth:
                    raise RuntimeError('queue overflow in partition %d' % number)

        # tile moves, one read and one write request taken per cycle
        requests = {'read': True, 'write': True}
        for offset in range(PARTITIONS):
            parts[(cycle + offset) % PARTITIONS].step_slots(cycle, memory, requests)

        # partitions
        for part in parts:
            if part.step(cycle):
                returns.append((cycle + CREDIT_LATENCY, part.number))

        # binner
        if front and front[0][1] <= cycle:
            item = front[0][0]
            if all(credits[number] for number in item.targets):
                front.popleft()
                for number in item.targets:
                    credits[number] -= 1
                bus.append((cycle + BUS_LATENCY, item))
            else:
                binner_stalls += 1

        # link acceptance
        if next_word < len(stream) and len(front) < FRONT_STAGES:
            front.append((stream[next_word], cycle + SETUP_LATENCY))
            next_word += 1
            if first_accept is None:
                first_accept = cycle

        cycle += 1
        if (next_word == len(stream) and not front and not bus
                and all(part.idle() for part in parts)):
            break

    last_write = max(part.last_write for part in parts)
    window = last_write - first_accept + 1
    return {
        'seed': seed,
        'lanes': lanes,
        'gap': gap,
        'window': window,
        'rate': count / window,
        'quads': sum(part.quads_blended for part in parts),
        'stall_load': max(part.stall_load for part in parts),
        'stall_hazard': sum(part.stall_hazard for part in parts),
        'stall_marker': sum(part.stall_marker for part in parts),
        'binner_stalls': binner_stalls,
        'read_beats': memory.read_beats,
        'write_beats': memory.write_beats,
        'stats': stats,
    }


def run_case(case):
    return simulate(*case)


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description='Throughput cycle model')
    parser.add_argument('--seed', type=int, nargs='+', default=[1, 2, 3, 4, 5])
    parser.add_argument('--lanes', type=int, nargs='+', default=[2, 3, 4])
    parser.add_argument('--gap', type=int, nargs='+', default=[0, 1, 2])
    parser.add_argument('--points', type=int, default=8192)
    parser.add_argument('--read-latency', type=int, default=100)
    parser.add_argument('--write-latency', type=int, default=100)
    parser.add_argument('--queue-depth', type=int, default=QUEUE_DEPTH)
    parser.add_argument('--box-quads', action='store_true',
                        help='step every quad of the box, covered or not')
    parser.add_argument('--detail', action='store_true', help='list every run')
    parser.add_argument('--require', type=float,
                        help='fail when a row falls below this many points per cycle')
    parser.add_argument('--jobs', type=int, default=2)
    args = parser.parse_args()

    cases = [(seed, lanes, gap, args.points, args.read_latency, args.write_latency,
              args.box_quads, args.queue_depth)
             for lanes in args.lanes for gap in args.gap for seed in args.seed]
    jobs = max(1, min(args.jobs, 2))
    if jobs > 1 and len(cases) > 1:
        with multiprocessing.Pool(jobs) as pool:
            results = pool.map(run_case, cases)
    else:
        results = [run_case(case) for case in cases]

    stats = results[0]['stats']
    points = stats['points']
    print('workload: %d points, S %d, STEP %d, seeds %s' % (
        points, stats['s_fixed'], stats['step'], ' '.join(map(str, args.seed))))
    print('  covered pixels per point  %6.2f' % (stats['pixels'] / points))
    print('  covered quads per point   %6.2f' % (stats['quads'] / points))
    print('  box quads per point       %6.2f' % (stats['box'] / points))
    print('  tiles per point           %6.2f' % (stats['tiles'] / points))
    print()
    if args.detail:
        print('%-6s %-4s %-5s %8s %7s %10s %8s %8s %8s' % (
            'lanes', 'gap', 'seed', 'cycles', 'rate', 'load wait', 'hazard',
            'marker', 'binner'))
        for r in results:
            print('%-6d %-4d %-5d %8d %7.3f %10d %8d %8d %8d' % (
                r['lanes'], r['gap'], r['seed'], r['window'], r['rate'],
                r['stall_load'], r['stall_hazard'], r['stall_marker'],
                r['binner_stalls']))
        print()
    print('%-6s %-4s %10s %10s %10s %12s' % (
        'lanes', 'gap', 'mean', 'min', 'max', 'cycles'))
    failed = False
    for lanes in args.lanes:
        for gap in args.gap:
            rows = [r for r in results if r['lanes'] == lanes and r['gap'] == gap]
            rates = [r['rate'] for r in rows]
            cycles = statistics.mean(r['window'] for r in rows)
            print('%-6d %-4d %10.3f %10.3f %10.3f %12.0f' % (
                lanes, gap, statistics.mean(rates), min(rates), max(rates), cycles))
            if any(r['quads'] != r['stats']['quads'] for r in rows):
                print('error: quads blended differ from quads listed')
                failed = True
            if args.require is not None and min(rates) < args.require:
                print('error: below %.3f points per cycle' % args.require)
                failed = True
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
