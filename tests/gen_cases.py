#!/usr/bin/env python3
"""Writes the testbench's case files under tests/cases/ from the reference model."""

import argparse
import dataclasses
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from cdf_model import (  # noqa: E402
    COST_SLOTS, COUNTER_CLEAR, FRAME_END, FRAME_START, LARGE_SLOTS, MIN_GAP, PROB_ONE, REG_ARRAY,
    REG_COMMAND, REG_COUNTER, REG_ID, REG_READ_DATA, REG_STAGING, REG_STATUS, RESULT_ABORTED,
    RESULT_OK, RESULT_REFUSED, SMALL_SLOTS, SNAPSHOT, STATUS_BUSY, STATUS_CORE_RESET,
    STATUS_FRAME_ACTIVE, STATUS_HOLDS_UPDATE, STATUS_OPEN, STATUS_PROTOCOL_ERROR, STATUS_RESULT,
    STATUS_SAVE_SKIPPED, TABLE_READ, TABLE_WRITE, ModelError, Step, Symbol, adapt, adapt_rate,
    is_small, pack_context, resolve_case)

CASES_DIR = ROOT / "tests" / "cases"
# Folders of hand-written inputs for the flow scripts' own tests
HAND_WRITTEN = {"gate", "busplan"}
SEGMENT_MARK = "--"
STATUS_FLAGS = (STATUS_HOLDS_UPDATE[0] | STATUS_HOLDS_UPDATE[1] | STATUS_PROTOCOL_ERROR[0]
                | STATUS_PROTOCOL_ERROR[1] | STATUS_SAVE_SKIPPED)
STATUS_LANES_OPEN = STATUS_OPEN[0] | STATUS_OPEN[1]
BOTH_LANES = (True, True)


def frame_start_word(lanes=BOTH_LANES):
    return FRAME_START | int(lanes[0]) << 8 | int(lanes[1]) << 9


def frame_end_word(update):
    return FRAME_END | int(update) << 12


# tables and traffic

class Arrays:
    """Arrays a case uses, with their alphabet sizes and default tables."""

    def __init__(self, rng, specs):
        self.rng = rng
        self.alphabet = dict(specs)
        self.favourite = {index: rng.randrange(size) for index, size in specs}
        self.tables = {index: self.default_word(index, size) for index, size in specs}

    def default_word(self, index, alphabet):
        slots = SMALL_SLOTS if is_small(index) else LARGE_SLOTS
        cuts = sorted(self.rng.sample(range(1, PROB_ONE), alphabet - 1), reverse=True)
        # A nonzero count in the table checks that every load clears it.
        return pack_context(index, cuts + [0] * (slots - len(cuts)), self.rng.randint(0, 32))

    @property
    def indexes(self):
        return list(self.alphabet)

    def symbol(self, index):
        size = self.alphabet[index]
        value = self.favourite[index] if self.rng.random() < 0.5 else self.rng.randrange(size)
        return Symbol(index, value, size)


def mixed_arrays(rng, small, large):
    """Small arrays cycle alphabets 2 to 4; large ones cover 2 to 16, then random."""
    specs = [(index, 2 + n % 3) for n, index in enumerate(small)]
    specs += [(index, 2 + n if n < 15 else rng.randint(2, 16)) for n, index in enumerate(large)]
    return Arrays(rng, specs)


def traffic(arrays, length):
    """Symbols with same-array runs at distance 1, 2 and 3 and scattered ones."""
    rng = arrays.rng
    pool = arrays.indexes
    indexes = []
    while len(indexes) < length:
        pattern = rng.choice(("run", "pair", "triple", "scatter"))
        if pattern == "run":
            indexes += [rng.choice(pool)] * rng.randint(2, 12)
        elif pattern == "pair":
            indexes += rng.sample(pool, 2) * rng.randint(2, 6)
        elif pattern == "triple":
            indexes += rng.sample(pool, 3) * rng.randint(2, 5)
        else:
            indexes += [rng.choice(pool) for _ in range(rng.randint(3, 10))]
    return [arrays.symbol(index) for index in indexes[:length]]


def tile(symbols, update=False, last=False):
    symbols = list(symbols)
    symbols[0] = dataclasses.replace(symbols[0], tile_start=True)
    symbols[-1] = dataclasses.replace(symbols[-1], tile_end=True, update_tile=update,
                                      last_tile=last)
    return symbols


# cost sweep

SWEEP_ALPHABET = COST_SLOTS
SWEEP_RATE = adapt_rate(0, SWEEP_ALPHABET)
# The coded symbol's own gap keeps at least this much, so that every entry has an exact preimage.
SWEEP_REMAINDER = PROB_ONE >> SWEEP_RATE


def gap_class(gap):
    """What the cost generator's first stage makes of a gap: a clamp, or exponent and mantissa."""
    if gap < MIN_GAP:
        return "below"
    if gap >= PROB_ONE:
        return "above"
    exponent = gap.bit_length() - 1
    return exponent, (gap << (14 - exponent)) >> 8 & 0x3F


def value_before(after, toward_one):
    """The icdf value that one update at SWEEP_RATE takes to after.

    The update is monotone in the old value and moves in steps of 0 or 1, so bisection finds
    an exact preimage wherever one exists.
    """
    def step(value):
        if toward_one:
            return value + ((PROB_ONE - value) >> SWEEP_RATE)
        return value - (value >> SWEEP_RATE)

    low, high = 0, PROB_ONE - 1
    while low < high:
        middle = (low + high) // 2
        if step(middle) < after:
            low = middle + 1
        else:
            high = middle
    return low


class CostSweep:
    """Sixteen-symbol tables whose first update gives chosen gaps in every cost slot.

    Each table is coded once after a load, with the symbol whose slot takes what the other
    slots leave of 32768. Tables are added until every slot has seen every mantissa, every
    exponent and the lower clamp, and slot 0 the upper clamp.
    """

    def __init__(self, rng):
        self.rng = rng
        self.mantissas = [set(range(64)) for _ in range(COST_SLOTS)]
        self.exponents = [set(range(2, 15)) for _ in range(COST_SLOTS)]
        self.clamps = [{"below"} for _ in range(COST_SLOTS)]
        self.clamps[0].add("above")
        self.tables = 0

    def done(self):
        return not any(self.mantissas + self.exponents + self.clamps)

    def missing(self):
        return {slot: (sorted(self.mantissas[slot]), sorted(self.exponents[slot]),
                       sorted(self.clamps[slot]))
                for slot in range(COST_SLOTS) if self.mantissas[slot] or self.exponents[slot]
                or self.clamps[slot]}

    def cover(self, gaps):
        for slot, gap in enumerate(gaps):
            kind = gap_class(gap)
            if isinstance(kind, str):
                self.clamps[slot].discard(kind)
            else:
                self.exponents[slot].discard(kind[0])
                self.mantissas[slot].discard(kind[1])

    def slot_gap(self, slot, budget):
        rng = self.rng
        if "below" in self.clamps[slot] and rng.random() < 0.2:
            return rng.randrange(1 if slot == 0 else 0, MIN_GAP)
        mantissas = sorted(self.mantissas[slot])
        mantissa = rng.choice(mantissas) if mantissas else rng.randrange(64)
        exponents = sorted(e for e in self.exponents[slot] if (2 << e) - 1 <= budget)
        if not exponents or (mantissas and rng.random() < 0.5):
            exponents = [e for e in (6, 7, 8) if (2 << e) - 1 <= budget]
        if not exponents:
            return rng.randrange(1 if slot == 0 else 0, MIN_GAP)
        exponent = rng.choice(exponents)
        if exponent < 6:
            return (64 + mantissa) >> (6 - exponent)
        return (64 + mantissa) << (exponent - 6) | rng.randrange(1 << (exponent - 6))

    def plan(self):
        """Gaps after the update, and the coded symbol."""
        if "above" in self.clamps[0]:
            return [PROB_ONE] + [0] * (COST_SLOTS - 1), 0
        coded = self.tables % COST_SLOTS
        others = [slot for slot in range(COST_SLOTS) if slot != coded]
        budget = PROB_ONE - SWEEP_REMAINDER - MIN_GAP * COST_SLOTS
        gaps = [0] * COST_SLOTS
        for slot in self.rng.sample(others, len(others)):
            gaps[slot] = self.slot_gap(slot, budget)
            budget -= gaps[slot]
        gaps[coded] = PROB_ONE - sum(gaps)
        return gaps, coded

    def table(self, index, gaps, coded):
        after = [PROB_ONE - sum(gaps[:slot + 1]) for slot in range(LARGE_SLOTS)]
        before = [value_before(value, slot < coded) for slot, value in enumerate(after)]
        if adapt(before, 0, coded, SWEEP_ALPHABET)[0] != after:
            raise SystemExit(f"cost sweep: no table for array {index} reaches {after}")
        return pack_context(index, before, self.rng.randint(0, 32))

    def build(self, indexes):
        """Tables and coded symbols on as many of indexes as the sweep needs."""
        tables = {}
        symbols = []
        for index in indexes:
            if self.done():
                break
            gaps, coded = self.plan()
            tables[index] = self.table(index, gaps, coded)
            symbols.append(Symbol(index, coded, SWEEP_ALPHABET))
            self.tables += 1
            self.cover(gaps)
        if not self.done():
            raise SystemExit(f"cost sweep: {len(indexes)} arrays leave {self.missing()}")
        return tables, symbols


# A reload writes arrays 0, 1 and 512 first and 511 and 639 last.
TILE_END_ARRAYS = (511, 639, 2, 512, 1, 0)
TILE_START_ARRAYS = (0, 1, 512, 2)


def arrays_in_order(arrays, order):
    return [arrays.symbol(index) for index in order if index in arrays.alphabet]


# case builder

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.rng = random.Random(seed)
        self.summary = summary
        self.steps = []
        self.model_steps = set()
        self.idles = []
        self.streams = [[[]], [[]]]
        self.outstanding = False
        self.poll(0, STATUS_CORE_RESET | STATUS_BUSY)

    # symbol streams

    def offer(self, lane, symbols):
        self.streams[lane][-1].extend(symbols)

    def offered(self, lane):
        return sum(len(segment) for segment in self.streams[lane])

    def new_segment(self):
        for lane in (0, 1):
            self.streams[lane].append([])

    def offer_with_idles(self, lane, symbols, idles):
        """Symbols with one idle cycle on the port before each place in idles, counted in symbols."""
        start = self.offered(lane)
        self.offer(lane, symbols)
        self.idles += [(lane, start + place) for place in idles]

    # host steps

    def add(self, kind, **fields):
        self.steps.append(Step(kind, **fields))

    def comment(self, text):
        self.add("#", text=text)

    def write(self, address, data):
        self.add("W", address=address, data=data)

    def error(self, address, data):
        self.add("E", address=address, data=data)

    def read(self, address, mask=0xFFFFFFFF):
        self.add("R", address=address, mask=mask)

    def poll(self, data, mask, address=REG_STATUS):
        self.add("P", address=address, data=data, mask=mask)

    def release(self, lane, count):
        self.add("G", lane=lane, count=count)

    def wait_messages(self, lane, count):
        self.add("M", lane=lane, count=count)

    def delay(self, cycles):
        self.add("D", count=cycles)

    def reset(self, domain, cycles):
        self.add("X", domain=domain, count=cycles)
        if domain == "fabric":
            self.outstanding = False

    def fabric_reset_after_capture(self, captured, cycles):
        """Fabric reset while the core runs a frame command that STATUS shows it has taken.

        A command the core has taken runs to its end, but the model cannot cut a frame command
        with a fabric reset. It is given the command's end just before the reset instead, which
        no register that the case reads can tell apart.
        """
        self.poll(captured, captured)
        self.model_steps.add(len(self.steps))
        self.poll(0, STATUS_BUSY)
        self.reset("fabric", cycles)

    # commands

    def post(self, word):
        self.finish()
        self.write(REG_COMMAND, word)
        self.outstanding = True

    def finish(self, result=RESULT_OK):
        if self.outstanding:
            self.poll(0, STATUS_BUSY)
            self.read(REG_STATUS, STATUS_RESULT)
            self.steps[-1].data = result << 1
            self.outstanding = False

    def stage(self, array, word):
        for i in range(2 if is_small(array) else 8):
            self.write(REG_STAGING + 4 * i, word >> (32 * i) & 0xFFFFFFFF)
        self.write(REG_ARRAY, array)

    def load_tables(self, tables):
        """TABLE_WRITEs back to back, each array staged while the last one runs."""
        for array, word in tables.items():
            self.stage(array, word)
            self.post(TABLE_WRITE)
        self.finish()

    def read_back(self, arrays):
        for array in arrays:
            self.write(REG_ARRAY, array)
            self.post(TABLE_READ)
            self.finish()
            for i in range(2 if is_small(array) else 8):
                self.read(REG_READ_DATA + 4 * i)

    def snapshot(self, counters=range(8)):
        self.post(SNAPSHOT)
        self.finish()
        for i in counters:
            self.read(REG_COUNTER + 4 * i)

    def frame_start(self, lanes=BOTH_LANES):
        self.post(frame_start_word(lanes))
        self.finish()

    def frame_end(self, update=True, wait=True):
        self.post(frame_end_word(update))
        if wait:
            self.finish()
            self.poll(0, STATUS_FRAME_ACTIVE)

    def drain(self):
        """Wait for every message offered so far; only before any core reset."""
        for lane in (0, 1):
            self.wait_messages(lane, self.offered(lane))

    # output

    def resolve(self):
        self.finish()
        streams = [[[symbol.pack() for symbol in segment] for segment in lane]
                   for lane in self.streams]
        messages, reads = resolve_case(self.steps, streams)
        values = iter(reads)
        for step in self.steps:
            if step.kind == "R":
                step.data = next(values)
        return streams, messages

    def files(self):
        streams, messages = self.resolve()
        files = {}
        for lane in (0, 1):
            files[f"lane{lane}_symbols.hex"] = segmented(streams[lane], lambda word: f"{word:06x}")
            files[f"lane{lane}_messages.hex"] = segmented(messages[lane], lambda m: m.hex())
        lines = [f"# {self.name}: {self.summary}"]
        if self.idles:
            lines.append("# one idle cycle on the symbol port before these symbols")
            lines += [f"I {lane} {count}" for lane, count in self.idles]
        lines += [step.line() for number, step in enumerate(self.steps)
                  if number not in self.model_steps]
        files["host.txt"] = "\n".join(lines) + "\n"
        return files

    def counts(self):
        return [sum(len(segment) for segment in lane) for lane in self.streams]


def segmented(segments, show):
    lines = []
    for number, segment in enumerate(segments):
        if number:
            lines.append(SEGMENT_MARK)
        lines += [show(item) for item in segment]
    return "\n".join(lines) + "\n" if lines else ""


# cases

def case_workload():
    case = Case("workload", 101, "sustained traffic on both lanes within one frame")
    rng = case.rng
    small = [0, 1, 2, 3, 4, 5, 6, 7, 130, 131, 255, 256, 300, 509, 510, 511]
    large = [512, 513, 514, 530, 545, 560, 575, 576, 590, 600, 610, 620, 630, 637, 638, 639]
    arrays = mixed_arrays(rng, small, large)

    case.comment("tables: only the arrays that the streams use are written")
    case.load_tables(arrays.tables)

    case.comment("one tile a lane, lane 0 carries the context-update tile")
    case.offer(0, tile(traffic(arrays, 2000), update=True, last=True))
    case.offer(1, tile(traffic(arrays, 2000), last=True))
    case.frame_start()
    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[0], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.drain()
    case.snapshot()
    case.read_back([0, 511, 512, 639])
    return case


def case_backpressure():
    case = Case("backpressure", 202, "two tiles a lane under random stalls on both ports")
    rng = case.rng
    small = [0, 1, 2, 3, 8, 9, 64, 65, 200, 511]
    large = list(range(512, 527)) + [639]
    arrays = mixed_arrays(rng, small, large)
    case.load_tables(arrays.tables)

    for lane in (0, 1):
        case.offer(lane, tile(traffic(arrays, 180)))
        case.offer(lane, tile(traffic(arrays, 180), update=lane == 1, last=True))
    case.frame_start()
    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[1], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.drain()
    case.snapshot()
    case.read_back([3, 520])
    return case


def case_source_drops():
    case = Case("source_drops", 1313, "three tiles a lane offered from reset, for sources that drop their words")
    rng = case.rng
    small = [0, 1, 2, 3, 12, 13, 100, 101, 400, 511]
    large = list(range(512, 527)) + [600, 639]
    arrays = mixed_arrays(rng, small, large)
    case.load_tables(arrays.tables)

    for lane in (0, 1):
        case.offer(lane, tile(traffic(arrays, 120)))
        case.offer(lane, tile(traffic(arrays, 120)))
        case.offer(lane, tile(traffic(arrays, 120), update=lane == 0, last=True))
    case.frame_start()
    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[0], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.drain()
    case.snapshot()
    case.read_back([2, 600])
    return case


def case_frames():
    case = Case("frames", 303, "frames of several tiles, reloads, early commands and saves")
    rng = case.rng
    small = [0, 1, 2, 3, 7, 40, 41, 300, 508, 509, 510, 511]
    large = [512, 513, 514, 515, 560, 600, 601, 620, 636, 637, 638, 639]
    arrays = mixed_arrays(rng, small, large)

    # Array 7 has two symbols but keeps values in icdf[1], icdf[2] and the
    # unused bits; updates never touch the first two, and loads clear the bits.
    arrays.tables[7] = pack_context(7, [21000, 1234, 567], 5) | 0x1ABC << 51

    def tile_into_reload(length):
        ending = arrays_in_order(arrays, TILE_END_ARRAYS)
        return tile(traffic(arrays, length - len(ending)) + ending)

    def tile_after_reload(length, **markers):
        opening = arrays_in_order(arrays, TILE_START_ARRAYS)
        return tile(opening + traffic(arrays, length - len(opening)), **markers)

    case.release(0, 0)
    case.release(1, 0)
    case.load_tables(arrays.tables)
    case.read_back([7])

    case.comment("frame 1: two tiles a lane, reloads together, update tile on lane 1")
    first_tiles = [tile_into_reload(100), tile_into_reload(100)]
    case.offer(0, first_tiles[0] + tile_after_reload(100, last=True))
    case.offer(1, first_tiles[1] + tile_after_reload(100, update=True, last=True))
    case.release(0, len(first_tiles[0]) - 3)
    case.release(1, len(first_tiles[1]) - 3)
    case.frame_start()
    case.comment("FRAME_END waits while both lanes still need their reloads")
    case.frame_end(update=True, wait=False)
    case.error(REG_COMMAND, SNAPSHOT)
    frame_one = [case.offered(0), case.offered(1)]

    case.comment("frame 2: lane 1 idle, its frame 3 symbols are offered early")
    case.offer(0, tile_into_reload(80) + tile_after_reload(80, update=True, last=True))
    frame_three_first = [tile_into_reload(60), tile_into_reload(60)]
    case.offer(0, frame_three_first[0])
    case.offer(1, frame_three_first[1])
    case.release(0, case.offered(0) - 3)
    case.release(1, case.offered(1) - 3)
    case.finish()
    case.poll(0, STATUS_FRAME_ACTIVE)
    case.poll(STATUS_HOLDS_UPDATE[1], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.wait_messages(0, frame_one[0])
    case.wait_messages(1, frame_one[1])
    case.snapshot()
    case.read_back([0, 7, 511, 512, 639, 40])

    case.frame_start((True, False))
    case.poll(0, STATUS_OPEN[1])
    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[0], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.read_back([1, 7, 600, 638])

    case.comment("frame 3: no FRAME_END, frame 4's FRAME_START posted while tiles run")
    case.offer(0, tile_after_reload(60, update=True, last=True))
    case.offer(1, tile_after_reload(60, last=True))
    case.frame_start()
    case.post(frame_start_word())
    case.error(REG_COMMAND, TABLE_READ)
    case.read(REG_STATUS, STATUS_BUSY)

    case.comment("frame 4: three tiles on lane 0, no update tile, so the save is skipped")
    case.offer(0, tile_into_reload(40) + tile_into_reload(40) + tile_after_reload(40, last=True))
    case.offer(1, tile(traffic(arrays, 80), last=True))
    case.release(0, case.offered(0))
    case.release(1, case.offered(1))
    case.finish()
    case.frame_end(update=True)
    case.poll(STATUS_SAVE_SKIPPED, STATUS_FLAGS | STATUS_LANES_OPEN)
    case.drain()
    case.snapshot()
    case.read_back([1, 600])

    case.comment("frame 5: update tile on lane 0, FRAME_END without update enable")
    case.offer(0, tile(traffic(arrays, 30), update=True, last=True))
    case.offer(1, tile(traffic(arrays, 30), last=True))
    case.release(0, case.offered(0))
    case.release(1, case.offered(1))
    case.frame_start()
    case.frame_end(update=False)
    case.poll(STATUS_HOLDS_UPDATE[0], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.read_back([1, 600])
    case.drain()
    return case


def case_host():
    case = Case("host", 404, "registers, every ERROR answer and every command")
    rng = case.rng
    arrays = mixed_arrays(rng, [0, 5, 6, 257, 511], [512, 513, 520, 639])

    case.comment("reset values and plain registers")
    case.read(REG_ID)
    for address in (REG_COMMAND, REG_ARRAY, REG_STAGING, REG_STAGING + 28, REG_READ_DATA,
                    REG_READ_DATA + 28, REG_COUNTER, REG_COUNTER + 28):
        case.read(address)
    case.read(REG_STATUS, STATUS_BUSY | STATUS_RESULT)
    case.write(REG_ARRAY, 0xFFFFFFFF)
    case.read(REG_ARRAY)
    for i, pattern in enumerate((0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000001,
                                 0x80000000, 0x12345678, 0x9ABCDEF0, 0x0F0F0F0F)):
        case.write(REG_STAGING + 4 * i, pattern)
    for i in range(8):
        case.read(REG_STAGING + 4 * i)

    case.comment("ERROR answers: read-only, unmapped and unaligned addresses")
    for address in (0x000, 0x00C, 0x040, 0x05C, 0x060, 0x07C):
        case.error(address, 0xFFFFFFFF)
    for address in (0x010, 0x014, 0x018, 0x01C, 0x080, 0x0FC, 0x100, 0x800, 0xFFC):
        case.error(address, 0x00000001)
    for address in (0x005, 0x009, 0x00A, 0x00B, 0x022, 0x03F):
        case.error(address, 0x00000155)
    case.read(REG_ARRAY)
    case.read(REG_STAGING)
    case.read(REG_STAGING + 28)
    case.read(REG_ID)

    case.comment("ERROR answers: ops that do not exist")
    for op in (0, 7, 8, 15):
        case.error(REG_COMMAND, op | 0x1300)
    case.read(REG_COMMAND)
    case.read(REG_STATUS, STATUS_BUSY | STATUS_RESULT)

    case.comment("back-to-back TABLE_WRITEs, then read back")
    case.load_tables(arrays.tables)
    case.read_back(arrays.indexes)
    case.comment("all bits as written, including the unused ones")
    odd_word = pack_context(6, [30000, 20000, 10000], 0) | 0x3F << 45 | 0x1FFF << 51
    odd_large = (1 << 256) - 1
    case.load_tables({6: odd_word, 513: odd_large})
    case.read_back([6, 513])
    case.load_tables({6: arrays.tables[6], 513: arrays.tables[513]})

    case.comment("REFUSED: ARRAY beyond the last array")
    case.stage(640, 0x1111)
    case.post(TABLE_WRITE)
    case.finish(RESULT_REFUSED)
    case.write(REG_ARRAY, 1023)
    case.post(TABLE_READ)
    case.finish(RESULT_REFUSED)
    for i in range(8):
        case.read(REG_READ_DATA + 4 * i)
    case.read_back([640 - 1])

    case.comment("SNAPSHOT and COUNTER_CLEAR on a quiet block")
    case.snapshot()

    case.comment("FRAME_START with no lane: FRAME_ACTIVE only")
    case.frame_start((False, False))
    case.poll(STATUS_FRAME_ACTIVE, STATUS_FRAME_ACTIVE | STATUS_LANES_OPEN)
    case.stage(5, 0x42)
    case.error(REG_COMMAND, TABLE_WRITE)
    case.frame_end(update=False)

    case.comment("a frame: TABLE_WRITE answers ERROR, TABLE_READ runs")
    case.release(0, 0)
    case.release(1, 0)
    case.offer(0, tile(traffic(arrays, 40), update=True, last=True))
    case.offer(1, tile(traffic(arrays, 20)) + tile(traffic(arrays, 20), last=True))
    case.release(0, 30)
    case.release(1, 10)
    case.frame_start()
    case.stage(5, 0x42)
    case.error(REG_COMMAND, TABLE_WRITE)
    case.read(REG_COMMAND)
    case.read_back([512])

    case.comment("a waiting FRAME_END makes every COMMAND write answer ERROR")
    case.post(frame_end_word(True))
    for word in (TABLE_WRITE, TABLE_READ, frame_start_word(), frame_end_word(False), SNAPSHOT,
                 COUNTER_CLEAR):
        case.error(REG_COMMAND, word)
    case.read(REG_STATUS, STATUS_BUSY)
    case.read(REG_COMMAND)
    case.release(0, case.offered(0))
    case.release(1, case.offered(1))
    case.finish()
    case.poll(STATUS_HOLDS_UPDATE[0], STATUS_FLAGS | STATUS_LANES_OPEN | STATUS_FRAME_ACTIVE)
    case.drain()
    case.snapshot()

    case.comment("COUNTER_CLEAR leaves the COUNTER registers until the next SNAPSHOT")
    case.post(COUNTER_CLEAR)
    case.finish()
    case.read(REG_COUNTER)
    case.snapshot()

    case.comment("tables again after the frame")
    case.read_back([0, 512])
    case.load_tables({5: arrays.tables[0]})
    case.read_back([5])
    return case


def case_invalid():
    case = Case("invalid", 505, "every invalid field combination among valid traffic")
    rng = case.rng
    arrays = mixed_arrays(rng, [0, 5, 9, 100, 511], [512, 600, 639])
    case.load_tables(arrays.tables)

    bad = [Symbol(640, 0, 4), Symbol(641, 1, 2), Symbol(1000, 3, 16), Symbol(2047, 15, 31),
           Symbol(5, 0, 0), Symbol(5, 0, 1), Symbol(600, 0, 1), Symbol(600, 1, 0),
           Symbol(600, 0, 17), Symbol(600, 16 - 1, 31), Symbol(5, 2, 17),
           Symbol(5, 0, 5), Symbol(9, 4, 8), Symbol(511, 15, 16),
           Symbol(5, 2, 2), Symbol(5, 4, 4), Symbol(9, 3, 3), Symbol(600, 15, 15),
           Symbol(639, 9, 9), Symbol(512, 2, 2),
           Symbol(700, 5, 5), Symbol(5, 7, 5), Symbol(2000, 1, 1)]

    def mixed(count):
        symbols = []
        for invalid in rng.sample(bad, count):
            neighbour = invalid.index
            if neighbour not in arrays.alphabet:
                neighbour = rng.choice(arrays.indexes)
            before, after = arrays.symbol(neighbour), arrays.symbol(neighbour)
            pattern = rng.choice(((before, invalid, after), (before, after, invalid),
                                  (invalid, before, before)))
            symbols += list(pattern) + traffic(arrays, rng.randint(0, 3))
        return symbols

    case.comment("lane 0: invalid symbols next to valid ones on the same index")
    case.offer(0, tile(mixed(len(bad)) + [Symbol(2047, 15, 31)]))
    case.offer(0, tile(mixed(12) + [Symbol(600, 3, 2)], last=True))
    case.comment("lane 1: a tile ends on invalid symbols, the last one holds the update")
    case.offer(1, tile(mixed(12) + [Symbol(5, 9, 4)]))
    case.offer(1, tile(mixed(12) + [Symbol(640, 0, 4)], update=True, last=True))
    case.frame_start()
    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[1], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.drain()
    case.snapshot()
    case.read_back([5, 9, 600, 639])
    return case


def case_saturation():
    case = Case("saturation", 606, "same-symbol runs to the minimum gap and count 32")
    arrays = Arrays(case.rng, [(0, 4), (1, 4), (2, 2), (3, 3), (512, 16), (513, 16), (514, 8)])
    arrays.tables[0] = pack_context(0, [24576, 16384, 8192], 0)
    arrays.tables[1] = pack_context(1, [24576, 16384, 8192], 0)
    arrays.tables[2] = pack_context(2, [30000, 0, 0], 0)
    arrays.tables[512] = pack_context(512, [32768 - 256 * (i + 1) for i in range(15)], 0)
    case.load_tables(arrays.tables)

    def run(index, value, length):
        return [Symbol(index, value, arrays.alphabet[index]) for _ in range(length)]

    # A, B, one idle cycle, B: the second B is read while the first B's update is written, and only
    # the write-stage copy holds it.
    def across_idle_cycle(pairs):
        symbols = []
        idles = []
        for first, second in pairs:
            symbols += [Symbol(first, 1, arrays.alphabet[first]), Symbol(second, 0, arrays.alphabet[second])]
            idles.append(len(symbols))
            symbols.append(Symbol(second, 1, arrays.alphabet[second]))
        return symbols, idles

    case.comment("both lanes open with A, B, an idle cycle and B again, on both classes of array")
    case.comment("lane 0: array 0 reaches a gap below 4 at update 624")
    lane_zero = run(0, 0, 660) + run(1, 3, 60) + run(2, 1, 80)
    lane_zero += run(1, 0, 35) + run(1, 3, 35) + run(3, 2, 40)
    opening, idles = across_idle_cycle(((1, 3), (513, 514), (2, 514), (513, 1)))
    case.offer_with_idles(0, tile(opening + lane_zero, update=True, last=True), idles)
    case.comment("lane 1: array 512 reaches a gap below 4 at update 152, then distance 2 runs")
    lane_one = run(512, 15, 200) + run(512, 0, 40)
    for _ in range(40):
        lane_one += run(513, 7, 1) + run(514, 7, 1)
    lane_one += run(513, 15, 100) + run(2, 0, 60)
    opening, idles = across_idle_cycle(((3, 1), (514, 513), (513, 2), (1, 514)))
    case.offer_with_idles(1, tile(opening + lane_one, last=True), idles)
    case.frame_start()
    case.frame_end(update=True)
    case.drain()
    case.read_back([0, 1, 2, 3])

    case.comment("frame 2: every mantissa, exponent and clamp in every cost slot of both lanes")
    sweep_tables, sweep_symbols = CostSweep(case.rng).build(range(515, 640))
    case.load_tables(sweep_tables)
    case.comment("four-symbol tables written after the sixteen-symbol ones must leave them intact")
    small = Arrays(case.rng, [(index, 4) for index in range(16, 24)])
    case.load_tables(small.tables)
    case.read_back([528, 535])
    small_symbols = [small.symbol(index) for index in small.indexes]
    case.offer(0, tile(sweep_symbols + small_symbols, last=True))
    case.offer(1, tile(small_symbols + sweep_symbols[::-1], last=True))
    case.frame_start()
    case.frame_end(update=False)
    case.drain()
    case.read_back([515, 528, 16])
    return case


def case_protocol():
    case = Case("protocol", 707, "update marker without the last-tile marker, then recovery")
    rng = case.rng
    arrays = mixed_arrays(rng, [0, 1, 2, 3, 12, 13, 511], [512, 520, 530, 639])
    case.release(0, 0)
    case.release(1, 0)
    case.load_tables(arrays.tables)

    case.comment("frame 1: lane 0 ends a tile as the update tile without the last-tile marker")
    case.offer(0, tile(traffic(arrays, 80), update=True))
    case.offer(1, tile(traffic(arrays, 50)) + tile(traffic(arrays, 50), last=True))
    case.release(0, case.offered(0))
    case.release(1, case.offered(1))
    case.frame_start()
    case.poll(STATUS_PROTOCOL_ERROR[0] | STATUS_HOLDS_UPDATE[0],
              STATUS_PROTOCOL_ERROR[0] | STATUS_HOLDS_UPDATE[0] | STATUS_OPEN[0])
    case.frame_end(update=True)
    case.poll(STATUS_PROTOCOL_ERROR[0] | STATUS_HOLDS_UPDATE[0], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.drain()
    case.snapshot()
    case.read_back([0, 12, 512])

    case.comment("frame 2: FRAME_START clears the flags, lane 1 now breaks the rule")
    case.offer(0, tile(traffic(arrays, 60), last=True))
    case.offer(1, tile(traffic(arrays, 40)) + tile(traffic(arrays, 40), update=True))
    case.release(0, case.offered(0) - 5)
    case.release(1, case.offered(1) - 45)
    case.frame_start()
    case.poll(0, STATUS_FLAGS)
    case.release(0, case.offered(0))
    case.release(1, case.offered(1))
    case.frame_end(update=True)
    case.poll(STATUS_PROTOCOL_ERROR[1] | STATUS_HOLDS_UPDATE[1], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.read_back([1, 520])

    case.comment("frame 3: both lanes hold an update tile, lane 0's is saved")
    case.offer(0, tile(traffic(arrays, 40), update=True, last=True))
    case.offer(1, tile(traffic(arrays, 40), update=True, last=True))
    case.release(0, case.offered(0))
    case.release(1, case.offered(1))
    case.frame_start()
    case.frame_end(update=True)
    both = STATUS_HOLDS_UPDATE[0] | STATUS_HOLDS_UPDATE[1]
    case.poll(both, STATUS_FLAGS | STATUS_LANES_OPEN)
    case.drain()
    case.snapshot()
    case.read_back([2, 530, 639])
    return case


def case_reset_core():
    case = Case("reset_core", 808, "core reset in mid-traffic, twice, and frames after it")
    rng = case.rng
    arrays = mixed_arrays(rng, [0, 1, 2, 3, 50, 51, 400, 511], [512, 513, 540, 639])
    case.load_tables(arrays.tables)

    case.comment("segment 1: a frame cut by core reset")
    for lane in (0, 1):
        case.offer(lane, tile(traffic(arrays, 120)) + tile(traffic(arrays, 120), last=True))
    case.frame_start()
    case.wait_messages(0, 80)
    case.reset("core", 8)
    case.new_segment()
    case.comment("first cycle after the reset: CORE_RESET still refuses COMMAND")
    case.error(REG_COMMAND, frame_start_word())
    case.write(REG_ARRAY, 0x155)
    case.read(REG_ARRAY)
    case.read(REG_ID)
    case.poll(0, STATUS_CORE_RESET | STATUS_FRAME_ACTIVE | STATUS_LANES_OPEN | STATUS_FLAGS)
    case.snapshot()

    case.comment("segment 2: FRAME_START again, a short core reset in mid-traffic")
    for lane in (0, 1):
        case.offer(lane, tile(traffic(arrays, 80)) + tile(traffic(arrays, 80), last=True))
    case.frame_start()
    case.delay(20)
    case.reset("core", 4)
    case.new_segment()
    case.poll(0, STATUS_CORE_RESET)

    case.comment("segment 3: a whole frame with its save")
    case.offer(0, tile(traffic(arrays, 60)) + tile(traffic(arrays, 60), last=True))
    case.offer(1, tile(traffic(arrays, 80), update=True, last=True))
    case.frame_start()
    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[1], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.snapshot([0, 2, 4, 5, 6, 7])
    case.read_back([0, 51, 513, 639])
    return case


def case_reset_fabric():
    case = Case("reset_fabric", 909, "fabric resets in mid-traffic and mid-handshake")
    rng = case.rng
    arrays = mixed_arrays(rng, [0, 1, 2, 3, 77, 300, 511], [512, 550, 600, 639])
    tables = dict(arrays.tables)
    first = next(iter(tables))

    case.comment("a TABLE_WRITE cut by fabric reset, then redone")
    case.stage(first, tables[first])
    case.post(TABLE_WRITE)
    case.reset("fabric", 4)
    case.comment("first access after the reset, checked below")
    case.write(REG_STAGING, tables[first] & 0xFFFFFFFF)
    for address in (REG_ARRAY, REG_COMMAND, REG_STAGING + 4, REG_READ_DATA, REG_COUNTER):
        case.read(address)
    case.read(REG_STATUS, STATUS_RESULT)
    case.read(REG_STAGING)
    case.poll(0, STATUS_BUSY)
    case.stage(first, tables[first])
    case.post(TABLE_WRITE)
    case.load_tables(tables)

    case.comment("fabric reset in mid-traffic, lanes keep running")
    for lane in (0, 1):
        case.offer(lane, tile(traffic(arrays, 150)) + tile(traffic(arrays, 150), update=lane == 0,
                                                             last=True))
    case.frame_start()
    case.wait_messages(0, 60)
    case.reset("fabric", 6)
    case.comment("BUSY is still set in the first cycle after the reset")
    case.error(REG_COMMAND, TABLE_READ)
    case.write(REG_ARRAY, 600)
    case.read(REG_ARRAY)
    case.read(REG_STATUS, STATUS_RESULT)
    case.read(REG_COMMAND)
    case.poll(STATUS_FRAME_ACTIVE, STATUS_FRAME_ACTIVE | STATUS_CORE_RESET | STATUS_BUSY)

    case.comment("TABLE_READ and SNAPSHOT cut by fabric reset, then redone")
    case.post(TABLE_READ)
    case.reset("fabric", 4)
    case.read(REG_READ_DATA)
    case.poll(0, STATUS_BUSY)
    case.read_back([600])
    case.wait_messages(1, 150)
    case.post(SNAPSHOT)
    case.reset("fabric", 5)
    case.read(REG_COUNTER)
    case.read(REG_COUNTER + 24)
    case.poll(0, STATUS_BUSY)

    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[0], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.drain()
    case.snapshot()
    case.read_back([0, 77, 550, 639])

    case.comment("fabric reset while a FRAME_START that the core has taken still loads the lanes")
    case.offer(0, tile(traffic(arrays, 40), last=True))
    case.offer(1, tile(traffic(arrays, 40), update=True, last=True))
    case.post(frame_start_word())
    case.fabric_reset_after_capture(STATUS_FRAME_ACTIVE, 4)
    case.error(REG_COMMAND, frame_end_word(True))
    case.comment("BUSY holds until the load ends, so its acknowledge cannot answer FRAME_END")
    case.poll(0, STATUS_BUSY)
    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[1], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.comment("the TABLE_WRITE after them runs")
    table = arrays.default_word(300, arrays.alphabet[300])
    case.load_tables({300: table})
    case.read_back([300, 550])
    return case


def case_abort():
    case = Case("abort", 1010, "core reset ends a waiting FRAME_START, nothing replays")
    rng = case.rng
    arrays = mixed_arrays(rng, [0, 1, 4, 5, 6, 511], [512, 600, 639])
    case.load_tables(arrays.tables)

    case.comment("segment 1: lane 0 never sends its last tile, so FRAME_START waits")
    case.offer(0, tile(traffic(arrays, 60)) + tile(traffic(arrays, 60)))
    case.offer(1, tile(traffic(arrays, 60), last=True))
    case.frame_start()
    case.wait_messages(0, 120)
    case.wait_messages(1, 60)
    case.snapshot()
    case.write(REG_COMMAND, frame_start_word())
    case.read(REG_STATUS, STATUS_BUSY)
    case.reset("core", 4)
    case.new_segment()
    case.poll(RESULT_ABORTED << 1, STATUS_BUSY | STATUS_RESULT)
    case.poll(0, STATUS_CORE_RESET | STATUS_FRAME_ACTIVE | STATUS_LANES_OPEN)

    case.comment("no replay: counters stay zero while segment 2 waits at closed lanes")
    case.delay(300)
    case.snapshot()
    case.read(REG_COMMAND)
    case.poll(0, STATUS_FRAME_ACTIVE | STATUS_LANES_OPEN)

    case.comment("segment 2: a fresh frame")
    case.offer(0, tile(traffic(arrays, 60), update=True, last=True))
    case.offer(1, tile(traffic(arrays, 60), last=True))
    case.frame_start()
    case.frame_end(update=True)
    case.poll(STATUS_HOLDS_UPDATE[0], STATUS_FLAGS | STATUS_LANES_OPEN)
    case.read_back([0, 600])
    return case


CASES = [case_workload, case_backpressure, case_frames, case_host, case_invalid,
         case_saturation, case_protocol, case_reset_core, case_reset_fabric, case_abort,
         case_source_drops]


# writing and checking

def build(selected):
    built = {}
    for make in CASES:
        case = make()
        if selected and case.name not in selected:
            continue
        try:
            built[case.name] = (case, case.files())
        except ModelError as error:
            raise SystemExit(f"case {case.name}: {type(error).__name__}: {error}")
    return built


def differences(built, every_case):
    problems = []
    if every_case:
        for folder in sorted(CASES_DIR.iterdir()):
            if folder.is_dir() and folder.name not in built and folder.name not in HAND_WRITTEN:
                problems.append(f"{folder.relative_to(ROOT)}: no such case in the generator")
    for name, (_, files) in built.items():
        folder = CASES_DIR / name
        for filename, text in files.items():
            path = folder / filename
            if not path.exists():
                problems.append(f"{path.relative_to(ROOT)}: missing")
            elif path.read_text() != text:
                problems.append(f"{path.relative_to(ROOT)}: differs from the generator")
        if folder.is_dir():
            for path in sorted(folder.iterdir()):
                if path.name not in files:
                    problems.append(f"{path.relative_to(ROOT)}: not written by the generator")
    return problems


def write(built):
    for name, (_, files) in built.items():
        folder = CASES_DIR / name
        folder.mkdir(parents=True, exist_ok=True)
        for path in folder.iterdir():
            if path.name not in files:
                path.unlink()
        for filename, text in files.items():
            (folder / filename).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare the committed cases with the generator and write nothing")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    known = {make.__name__.removeprefix("case_") for make in CASES}
    unknown = set(arguments.cases) - known
    if unknown:
        parser.error("unknown case " + ", ".join(sorted(unknown)))

    built = build(set(arguments.cases))
    for name, (case, files) in built.items():
        symbols = case.counts()
        messages = [files[f"lane{lane}_messages.hex"].count("\n")
                    - files[f"lane{lane}_messages.hex"].count(SEGMENT_MARK) for lane in (0, 1)]
        steps = sum(1 for step in case.steps if step.kind != "#")
        print(f"{name:14} symbols {symbols[0]:5} {symbols[1]:5}  messages {messages[0]:5} "
              f"{messages[1]:5}  host steps {steps}")

    if arguments.check:
        problems = differences(built, not arguments.cases)
        for problem in problems:
            print(problem)
        if problems:
            print(f"{len(problems)} case files differ; run python3 tests/gen_cases.py")
            return 1
        print(f"{len(built)} cases match the generator")
        return 0
    write(built)
    return 0


if __name__ == "__main__":
    sys.exit(main())
