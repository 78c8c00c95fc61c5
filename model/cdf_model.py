"""Bit-exact reference model of the cdf_emulator block."""

import math
from dataclasses import dataclass

SMALL_ARRAYS = 512
LARGE_ARRAYS = 128
ARRAY_COUNT = SMALL_ARRAYS + LARGE_ARRAYS
SMALL_SLOTS = 3
LARGE_SLOTS = 15
PROB_BITS = 15
PROB_ONE = 1 << PROB_BITS
COUNT_BITS = 6
COUNT_LIMIT = 32
MIN_GAP = 4
COST_BITS = 12
COST_SLOTS = 16
MESSAGE_BITS = 204
SMALL_WORD_BITS = 64
LARGE_WORD_BITS = 256

# register map
ID_VALUE = 0x43444601
REG_ID = 0x000
REG_COMMAND = 0x004
REG_ARRAY = 0x008
REG_STATUS = 0x00C
REG_STAGING = 0x020
REG_READ_DATA = 0x040
REG_COUNTER = 0x060
COMMAND_MASK = 0x130F
ARRAY_MASK = 0x3FF

# command ops
TABLE_WRITE = 1
TABLE_READ = 2
FRAME_START = 3
FRAME_END = 4
SNAPSHOT = 5
COUNTER_CLEAR = 6
FRAME_COMMANDS = (FRAME_START, FRAME_END)

# command results
RESULT_OK = 0
RESULT_REFUSED = 1
RESULT_ABORTED = 2

# status bits
STATUS_BUSY = 1 << 0
STATUS_RESULT = 3 << 1
STATUS_FRAME_ACTIVE = 1 << 3
STATUS_OPEN = (1 << 4, 1 << 5)
STATUS_HOLDS_UPDATE = (1 << 6, 1 << 7)
STATUS_PROTOCOL_ERROR = (1 << 8, 1 << 9)
STATUS_SAVE_SKIPPED = 1 << 10
STATUS_CORE_RESET = 1 << 11
STATUS_FABRIC_BITS = STATUS_BUSY | STATUS_RESULT
STATUS_CORE_BITS = 0xFF8


class ModelError(Exception):
    """An input for which the model has no defined answer."""


# symbol word

@dataclass(frozen=True)
class Symbol:
    index: int
    symbol: int
    alphabet: int
    tile_start: bool = False
    tile_end: bool = False
    update_tile: bool = False
    last_tile: bool = False

    def pack(self):
        if not (0 <= self.index < 1 << 11 and 0 <= self.symbol < 16 and 0 <= self.alphabet < 32):
            raise ModelError(f"symbol field out of range: {self}")
        return (self.index
                | self.symbol << 11
                | self.alphabet << 15
                | int(self.tile_start) << 20
                | int(self.tile_end) << 21
                | int(self.update_tile) << 22
                | int(self.last_tile) << 23)

    @classmethod
    def unpack(cls, word):
        return cls(index=word & 0x7FF,
                   symbol=word >> 11 & 0xF,
                   alphabet=word >> 15 & 0x1F,
                   tile_start=bool(word >> 20 & 1),
                   tile_end=bool(word >> 21 & 1),
                   update_tile=bool(word >> 22 & 1),
                   last_tile=bool(word >> 23 & 1))

    @property
    def valid(self):
        if self.index >= ARRAY_COUNT:
            return False
        if not 2 <= self.alphabet <= 16:
            return False
        if self.alphabet > 4 and self.index < SMALL_ARRAYS:
            return False
        return self.symbol < self.alphabet


# context words

def is_small(index):
    return index < SMALL_ARRAYS


def context_slots(index):
    return SMALL_SLOTS if is_small(index) else LARGE_SLOTS


def count_lsb(index):
    return PROB_BITS * context_slots(index)


def word_bits(index):
    return SMALL_WORD_BITS if is_small(index) else LARGE_WORD_BITS


def unpack_context(index, word):
    icdf = [word >> (PROB_BITS * i) & (PROB_ONE - 1) for i in range(context_slots(index))]
    count = word >> count_lsb(index) & ((1 << COUNT_BITS) - 1)
    return icdf, count


def pack_context(index, icdf, count):
    if len(icdf) != context_slots(index) or not 0 <= count <= COUNT_LIMIT:
        raise ModelError(f"bad context for array {index}")
    word = count << count_lsb(index)
    for i, value in enumerate(icdf):
        if not 0 <= value < PROB_ONE:
            raise ModelError(f"probability {value} out of range")
        word |= value << (PROB_BITS * i)
    return word


def loaded_word(index, word):
    """A saved word as a lane load leaves it: count and unused bits cleared."""
    return word & ((1 << count_lsb(index)) - 1)


# adaptation

def adapt_rate(count, alphabet):
    return 3 + (count > 15) + (count > 31) + min(alphabet.bit_length() - 1, 2)


def adapt(icdf, count, symbol, alphabet):
    rate = adapt_rate(count, alphabet)
    updated = list(icdf)
    for i in range(alphabet - 1):
        target = PROB_ONE if i < symbol else 0
        if target < updated[i]:
            updated[i] -= (updated[i] - target) >> rate
        else:
            updated[i] += (target - updated[i]) >> rate
    return updated, min(count + 1, COUNT_LIMIT)


# cost

LOG2_TABLE = tuple(math.floor(256 * math.log2(1 + m / 64) + 0.5) for m in range(64))


def gap_cost(gap):
    gap = min(max(gap, MIN_GAP), PROB_ONE - 1)
    exponent = gap.bit_length() - 1
    mantissa = (gap << (14 - exponent)) >> 8 & 0x3F
    return (15 - exponent) * 256 - LOG2_TABLE[mantissa]


def symbol_costs(icdf, alphabet):
    bounds = [PROB_ONE] + list(icdf[:alphabet - 1]) + [0]
    costs = [gap_cost(bounds[k] - bounds[k + 1]) for k in range(alphabet)]
    return tuple(costs + [0] * (COST_SLOTS - alphabet))


# cost message

@dataclass(frozen=True)
class Message:
    index: int
    costs: tuple
    last: bool

    def pack(self):
        word = self.index & 0x7FF
        for k, cost in enumerate(self.costs):
            if not 0 <= cost < 1 << COST_BITS:
                raise ModelError(f"cost {cost} out of range")
            word |= cost << (11 + COST_BITS * k)
        return word | int(self.last) << 203

    @classmethod
    def unpack(cls, word):
        costs = tuple(word >> (11 + COST_BITS * k) & 0xFFF for k in range(COST_SLOTS))
        return cls(index=word & 0x7FF, costs=costs, last=bool(word >> 203 & 1))

    def hex(self):
        return f"{self.pack():051x}"


def update_context(store, symbol):
    """Adapt one array of a lane's store and return its message."""
    if not symbol.valid:
        return Message(symbol.index, (0,) * COST_SLOTS, symbol.tile_end)
    word = store[symbol.index]
    if word is None:
        raise ModelError(f"array {symbol.index} used but never written by TABLE_WRITE")
    icdf, count = unpack_context(symbol.index, word)
    icdf, count = adapt(icdf, count, symbol.symbol, symbol.alphabet)
    store[symbol.index] = pack_context(symbol.index, icdf, count)
    return Message(symbol.index, symbol_costs(icdf, symbol.alphabet), symbol.tile_end)


# core side

class Counters:
    def __init__(self):
        self.clear()

    def clear(self):
        self.accepted = [0, 0]
        self.messages = [0, 0]
        self.invalid = [0, 0]
        self.tiles_ended = [0, 0]
        self.protocol_errors = [0, 0]
        self.frames_started = 0
        self.frames_ended = 0

    def words(self):
        def pair(low, high):
            return (low & 0xFFFF) | (high & 0xFFFF) << 16

        return [self.accepted[0] & 0xFFFFFFFF,
                self.messages[0] & 0xFFFFFFFF,
                self.accepted[1] & 0xFFFFFFFF,
                self.messages[1] & 0xFFFFFFFF,
                pair(*self.invalid),
                pair(*self.tiles_ended),
                pair(self.frames_started, self.frames_ended),
                pair(*self.protocol_errors)]


class Lane:
    def __init__(self):
        self.store = [None] * ARRAY_COUNT
        self.open = False
        self.holds_update = False
        self.protocol_error = False

    def load(self, saved):
        self.store = [None if word is None else loaded_word(index, word)
                      for index, word in enumerate(saved)]


class Core:
    """Lanes, saved store, flags and counters.

    The saved store holds None for a word that no TABLE_WRITE has given a
    value, because the memories have no reset.
    """

    def __init__(self):
        self.saved = [None] * ARRAY_COUNT
        self.lanes = [Lane(), Lane()]
        self.counters = Counters()
        self.frame_active = False
        self.save_skipped = False

    def reset(self):
        for lane in self.lanes:
            lane.open = False
            lane.holds_update = False
            lane.protocol_error = False
        self.counters.clear()
        self.frame_active = False
        self.save_skipped = False

    def lanes_closed(self):
        return not any(lane.open for lane in self.lanes)

    # symbols

    def accept(self, lane_index, word):
        lane = self.lanes[lane_index]
        if not lane.open:
            raise ModelError(f"lane {lane_index} is closed")
        symbol = Symbol.unpack(word)
        message = update_context(lane.store, symbol)
        self.counters.accepted[lane_index] += 1
        self.counters.messages[lane_index] += 1
        if not symbol.valid:
            self.counters.invalid[lane_index] += 1
        if symbol.tile_end:
            self.end_tile(lane_index, symbol)
        return message

    def end_tile(self, lane_index, symbol):
        lane = self.lanes[lane_index]
        self.counters.tiles_ended[lane_index] += 1
        if symbol.update_tile and not symbol.last_tile:
            lane.protocol_error = True
            self.counters.protocol_errors[lane_index] += 1
        if symbol.update_tile or symbol.last_tile:
            lane.holds_update = symbol.update_tile
            lane.open = False
        else:
            lane.load(self.saved)

    # commands, each returning its result

    def table_write(self, array, staging):
        if array >= ARRAY_COUNT:
            return RESULT_REFUSED
        if self.frame_active:
            return RESULT_REFUSED
        self.saved[array] = staging & ((1 << word_bits(array)) - 1)
        return RESULT_OK

    def table_read(self, array):
        if array >= ARRAY_COUNT:
            return RESULT_REFUSED, None
        word = self.saved[array]
        if word is None:
            raise ModelError(f"saved array {array} read but never written")
        return RESULT_OK, word

    def frame_start(self, enables):
        self.counters.frames_started += 1
        self.save_skipped = False
        for lane, enable in zip(self.lanes, enables):
            lane.holds_update = False
            lane.protocol_error = False
            if enable:
                lane.load(self.saved)
                lane.open = True
        return RESULT_OK

    def frame_end(self, update):
        if update:
            holders = [lane for lane in self.lanes if lane.holds_update]
            if holders:
                self.saved = list(holders[0].store)
            else:
                self.save_skipped = True
        self.frame_active = False
        self.counters.frames_ended += 1
        return RESULT_OK

    def status(self):
        bits = STATUS_FRAME_ACTIVE if self.frame_active else 0
        for index, lane in enumerate(self.lanes):
            bits |= STATUS_OPEN[index] if lane.open else 0
            bits |= STATUS_HOLDS_UPDATE[index] if lane.holds_update else 0
            bits |= STATUS_PROTOCOL_ERROR[index] if lane.protocol_error else 0
        return bits | (STATUS_SAVE_SKIPPED if self.save_skipped else 0)


# host side

def words_to_int(words):
    return sum(word << (32 * i) for i, word in enumerate(words))


def int_to_words(value, count=8):
    return [value >> (32 * i) & 0xFFFFFFFF for i in range(count)]


@dataclass(frozen=True)
class Command:
    word: int
    array: int
    staging: int

    @property
    def op(self):
        return self.word & 0xF

    @property
    def enables(self):
        return (bool(self.word >> 8 & 1), bool(self.word >> 9 & 1))

    @property
    def update(self):
        return bool(self.word >> 12 & 1)


class CdfEmulator:
    """Registers, command crossing and core, without cycle timing.

    An accepted COMMAND write waits in `pending` until `service` runs it, and
    a frame command stays there until both lanes are closed. After a reset
    ends, power-up included, STATUS.CORE_RESET (core reset) or BUSY (fabric
    reset) stays set for some cycles. `core_reset_seen` and `reset_busy`
    stand for that until the host has polled the bit low.
    """

    def __init__(self):
        self.core = Core()
        self.fabric_reset()
        self.core_reset_seen = True

    def fabric_reset(self):
        self.command = 0
        self.array = 0
        self.staging = [0] * 8
        self.read_data = [0] * 8
        self.counter_bank = [0] * 8
        self.result = RESULT_OK
        self.pending = None
        self.reset_busy = True

    def core_reset(self):
        self.core.reset()
        self.core_reset_seen = True
        if self.pending is not None:
            self.pending = None
            self.result = RESULT_ABORTED

    @property
    def busy(self):
        return self.pending is not None or self.reset_busy

    # AHB

    def write(self, address, data):
        """One word write; True for OKAY, False for ERROR."""
        if address & 3:
            return False
        if address == REG_COMMAND:
            return self.write_command(data)
        if address == REG_ARRAY:
            self.array = data & ARRAY_MASK
            return True
        if REG_STAGING <= address < REG_STAGING + 32:
            self.staging[(address - REG_STAGING) >> 2] = data & 0xFFFFFFFF
            return True
        return False

    def read(self, address):
        """One word read; None for ERROR."""
        if address & 3:
            return None
        if address == REG_ID:
            return ID_VALUE
        if address == REG_COMMAND:
            return self.command
        if address == REG_ARRAY:
            return self.array
        if address == REG_STATUS:
            return self.status()
        for base, bank in ((REG_STAGING, self.staging),
                           (REG_READ_DATA, self.read_data),
                           (REG_COUNTER, self.counter_bank)):
            if base <= address < base + 32:
                return bank[(address - base) >> 2]
        return None

    def status(self):
        bits = int(self.busy) | self.result << 1 | self.core.status()
        return bits | (STATUS_CORE_RESET if self.core_reset_seen else 0)

    # commands

    def write_command(self, data):
        op = data & 0xF
        if self.busy or self.core_reset_seen:
            return False
        if op not in range(TABLE_WRITE, COUNTER_CLEAR + 1):
            return False
        if op == TABLE_WRITE and self.core.frame_active:
            return False
        self.pending = Command(data, self.array, words_to_int(self.staging))
        self.command = data & COMMAND_MASK
        if op == FRAME_START:
            self.core.frame_active = True
        return True

    def service(self):
        """Run the pending command if the core can take it now and return it."""
        command = self.pending
        if command is None:
            return None
        if command.op in FRAME_COMMANDS and not self.core.lanes_closed():
            return None
        self.pending = None
        self.result = self.run(command)
        return command

    def run(self, command):
        core = self.core
        if command.op == TABLE_WRITE:
            return core.table_write(command.array, command.staging)
        if command.op == TABLE_READ:
            result, word = core.table_read(command.array)
            if result == RESULT_OK:
                self.read_data = int_to_words(word)
            return result
        if command.op == FRAME_START:
            return core.frame_start(command.enables)
        if command.op == FRAME_END:
            return core.frame_end(command.update)
        if command.op == SNAPSHOT:
            self.counter_bank = core.counters.words()
        else:
            core.counters.clear()
        return RESULT_OK


# case runs

class TimingDependent(ModelError):
    """A host step whose outcome would depend on cycle timing."""


@dataclass
class Step:
    kind: str
    address: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    lane: int = 0
    count: int = 0
    domain: str = ""
    text: str = ""

    def line(self):
        if self.kind in "WE":
            return f"{self.kind} {self.address:03x} {self.data:08x}"
        if self.kind in "RP":
            return f"{self.kind} {self.address:03x} {self.data:08x} {self.mask:08x}"
        if self.kind in "GM":
            return f"{self.kind} {self.lane} {self.count}"
        if self.kind == "D":
            return f"D {self.count}"
        if self.kind == "X":
            return f"X {self.domain} {self.count}"
        return f"# {self.text}"


class CaseRun:
    """Host steps and two symbol streams under one schedule.

    The eager schedule lets the lanes and a waiting command run as far as
    they can before every host step. The lazy one moves them only while the
    host waits (P, M) and at the end. A step whose outcome would still depend
    on timing (a synchronizer's lag, a command not yet seen finished, a
    counter with messages in flight) raises TimingDependent.
    """

    def __init__(self, steps, streams, eager):
        self.steps = steps
        self.streams = streams
        self.eager = eager
        self.emulator = CdfEmulator()
        self.segment = 0
        self.position = [0, 0]
        self.released = [None, None]
        self.messages = [[[]], [[]]]
        self.produced = [0, 0]
        self.delivered = [0, 0]
        self.drained = [True, True]
        self.cleared_in_flight = [False, False]
        self.after_core_reset = False
        self.first_after_reset = False
        self.unobserved = None
        self.uncertain = None
        self.traffic_stale = 0
        self.command_stale = 0
        self.unsettled_counters = set()
        self.reads = []

    def run(self):
        actions = {"W": self.write, "E": self.write, "R": self.read, "P": self.poll,
                   "G": self.release, "M": self.wait_messages, "D": self.ignore,
                   "X": self.reset, "#": self.ignore}
        for number, step in enumerate(self.steps, 1):
            if self.eager:
                self.settle()
            try:
                actions[step.kind](step)
            except ModelError as error:
                raise type(error)(f"host step {number} ({step.line()}): {error}") from None
            if step.kind not in "X#":
                self.first_after_reset = False
        self.settle()
        self.check_finished()
        return self

    # progress

    def symbols(self, lane):
        return self.streams[lane][self.segment]

    def can_accept(self, lane):
        limit = len(self.symbols(lane))
        if self.released[lane] is not None:
            limit = min(limit, self.released[lane])
        return self.emulator.core.lanes[lane].open and self.position[lane] < limit

    def advance(self, lanes=(0, 1)):
        core = self.emulator.core
        before = core.status()
        command = self.emulator.service()
        if command is not None:
            self.command_ran(command, before ^ core.status())
            return True
        for lane in lanes:
            if self.can_accept(lane):
                word = self.symbols(lane)[self.position[lane]]
                self.position[lane] += 1
                self.messages[lane][-1].append(core.accept(lane, word))
                self.produced[lane] += 1
                self.drained[lane] = False
                self.traffic_stale |= before ^ core.status()
                return True
        return False

    def settle(self):
        while self.advance():
            pass

    def command_ran(self, command, changed):
        self.command_stale |= changed
        if command.op in FRAME_COMMANDS:
            # The job waited for both lanes to close and empty, so their
            # flags are through the synchronizers before BUSY falls.
            self.drained = [True, True]
            self.command_stale |= self.traffic_stale
            self.traffic_stale = 0
        if command.op == SNAPSHOT:
            self.unsettled_counters = self.counters_in_flight()
        if command.op == COUNTER_CLEAR:
            for lane in (0, 1):
                self.cleared_in_flight[lane] |= self.in_flight(lane)

    def in_flight(self, lane):
        return self.produced[lane] > self.delivered[lane] and not self.drained[lane]

    def counters_in_flight(self):
        unsettled = set()
        for lane in (0, 1):
            if self.produced[lane] > self.delivered[lane] or self.cleared_in_flight[lane]:
                unsettled.add(1 + 2 * lane)
            if self.in_flight(lane) or self.cleared_in_flight[lane]:
                unsettled.update({2 * lane, 4, 5, 7})
        return unsettled

    # host steps

    def write(self, step):
        if step.address == REG_COMMAND:
            self.check_command()
        okay = self.emulator.write(step.address, step.data)
        if okay != (step.kind == "W"):
            raise ModelError("the model answers " + ("OKAY" if okay else "ERROR"))
        if okay and step.address == REG_COMMAND:
            self.unobserved = self.emulator.pending
            self.check_redo(self.emulator.pending)

    def check_command(self):
        emulator = self.emulator
        if self.unobserved is not None and not emulator.busy:
            raise TimingDependent("COMMAND written before BUSY was seen low")
        if emulator.core_reset_seen and not self.first_after_reset:
            raise TimingDependent("COMMAND written before CORE_RESET was seen low")
        if emulator.reset_busy and not self.first_after_reset:
            raise TimingDependent("COMMAND written before BUSY was seen low after reset")

    def check_redo(self, command):
        if self.uncertain is None:
            return
        if command != self.uncertain:
            raise TimingDependent("a TABLE_WRITE cut by fabric reset must be redone first")
        self.uncertain = None

    def read(self, step):
        self.check_read(step.address, step.mask)
        value = self.emulator.read(step.address)
        if value is None:
            raise ModelError("the model answers ERROR to this read")
        self.reads.append(value & step.mask)

    def check_read(self, address, mask):
        finished = self.unobserved is not None and not self.emulator.busy
        if address == REG_STATUS:
            if mask & STATUS_FABRIC_BITS and finished:
                raise TimingDependent("STATUS read before BUSY was seen low")
            if mask & STATUS_BUSY and self.emulator.reset_busy and not self.first_after_reset:
                raise TimingDependent("BUSY read before it was seen low after reset")
            stale = mask & (self.traffic_stale | self.command_stale | STATUS_CORE_RESET)
            if stale:
                raise TimingDependent(f"STATUS bits {stale:03x} may lag; poll them")
        reply = {REG_READ_DATA: TABLE_READ, REG_COUNTER: SNAPSHOT}.get(address & ~0x1F)
        if reply is not None and self.unobserved is not None and self.unobserved.op == reply:
            raise TimingDependent("reply read before BUSY was seen low")
        if address & ~0x1F == REG_COUNTER and mask:
            if (address - REG_COUNTER) >> 2 in self.unsettled_counters:
                raise TimingDependent("SNAPSHOT taken with symbols in flight")

    def poll(self, step):
        while not self.poll_holds(step):
            if self.eager or not self.advance():
                raise ModelError("poll never completes")
        if step.address == REG_STATUS:
            if step.mask & STATUS_BUSY and not step.data & STATUS_BUSY:
                self.unobserved = None
                self.command_stale = 0
            self.traffic_stale &= ~step.mask
            self.command_stale &= ~step.mask

    def poll_holds(self, step):
        emulator = self.emulator
        if step.address == REG_STATUS:
            if step.mask & STATUS_CORE_RESET and not step.data & STATUS_CORE_RESET:
                emulator.core_reset_seen = False
            if step.mask & STATUS_BUSY and not step.data & STATUS_BUSY:
                emulator.reset_busy = False
        value = emulator.read(step.address)
        if value is None:
            raise ModelError("the model answers ERROR to this poll")
        return value & step.mask == step.data

    def release(self, step):
        if self.after_core_reset:
            raise ModelError("G after a core reset")
        self.released[step.lane] = step.count

    def wait_messages(self, step):
        if self.after_core_reset:
            raise ModelError("M after a core reset")
        other = 1 - step.lane
        while self.produced[step.lane] < step.count:
            if self.eager or not self.advance((step.lane, other)):
                raise ModelError(f"lane {step.lane} never sends {step.count} messages")
        self.delivered[step.lane] = max(self.delivered[step.lane], step.count)

    def ignore(self, step):
        pass

    def reset(self, step):
        if step.domain == "core":
            self.core_reset()
        elif step.domain == "fabric":
            self.fabric_reset()
        else:
            raise ModelError(f"unknown reset domain {step.domain}")

    def core_reset(self):
        if self.unobserved is not None and not self.emulator.busy:
            raise TimingDependent("core reset before a finished command was seen")
        self.emulator.core_reset()
        self.after_core_reset = True
        self.first_after_reset = True
        self.traffic_stale = STATUS_CORE_BITS
        self.produced = [0, 0]
        self.delivered = [0, 0]
        self.drained = [True, True]
        self.cleared_in_flight = [False, False]
        self.segment += 1
        self.position = [0, 0]
        for lane in (0, 1):
            if self.segment >= len(self.streams[lane]):
                raise ModelError(f"lane {lane} has no symbol segment after the core reset")
            self.messages[lane].append([])

    def fabric_reset(self):
        pending = self.emulator.pending
        if pending is not None and pending.op in FRAME_COMMANDS:
            raise TimingDependent("fabric reset with a frame command waiting")
        if pending is not None:
            self.advance()
        command = self.unobserved
        if command is not None:
            if command.op == TABLE_WRITE:
                self.uncertain = command
            elif command.op not in (TABLE_READ, SNAPSHOT):
                raise TimingDependent("fabric reset may cut a command that changes the core")
        self.emulator.fabric_reset()
        self.first_after_reset = True
        self.unobserved = None
        self.unsettled_counters = set()
        self.traffic_stale = 0
        self.command_stale = 0

    def check_finished(self):
        if self.emulator.busy:
            raise ModelError("a command still waits at the end of the case")
        if self.uncertain is not None:
            raise ModelError("a TABLE_WRITE cut by fabric reset is never redone")
        for lane in (0, 1):
            if self.segment != len(self.streams[lane]) - 1:
                raise ModelError(f"lane {lane} has segments beyond the last core reset")
            if self.position[lane] != len(self.symbols(lane)):
                raise ModelError(f"lane {lane} never accepts symbol {self.position[lane]} "
                                 "of its last segment")


def resolve_case(steps, streams):
    """Messages of every segment and the value of every R step.

    Runs both schedules and requires the same reads and, in each segment,
    lazy messages that are a prefix of the eager ones (equal in the last).
    """
    eager = CaseRun(steps, streams, eager=True).run()
    lazy = CaseRun(steps, streams, eager=False).run()
    if eager.reads != lazy.reads:
        raise TimingDependent("reads differ between the eager and lazy schedules")
    for lane in (0, 1):
        segments = list(zip(eager.messages[lane], lazy.messages[lane]))
        for number, (full, partial) in enumerate(segments):
            last = number == len(segments) - 1
            if full[:len(partial)] != partial or (last and full != partial):
                raise TimingDependent(f"lane {lane} messages differ in segment {number}")
    return eager.messages, eager.reads
