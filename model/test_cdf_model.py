import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cdf_model import (  # noqa: E402
    ARRAY_COUNT, COUNT_LIMIT, LOG2_TABLE, MIN_GAP, PROB_ONE, REG_ARRAY, REG_COMMAND,
    REG_COUNTER, REG_ID, REG_READ_DATA, REG_STAGING, REG_STATUS, RESULT_ABORTED,
    RESULT_REFUSED, STATUS_BUSY, CaseRun, CdfEmulator, Message, ModelError, Step,
    Symbol, TimingDependent, adapt, adapt_rate, gap_cost, loaded_word, pack_context,
    resolve_case, symbol_costs, unpack_context, update_context)

START = [24576, 16384, 8192]


def exact_cost(gap):
    return -math.log2(gap / PROB_ONE) * 256


# hand-worked update

def test_worked_example_update():
    # rate = 3 + 0 + 0 + min(log2 4, 2) = 5
    assert adapt_rate(0, 4) == 5
    icdf, count = adapt(START, 0, 1, 4)
    assert icdf == [24576 + (8192 >> 5), 16384 - (16384 >> 5), 8192 - (8192 >> 5)]
    assert icdf == [24832, 15872, 7936]
    assert count == 1


def test_worked_example_costs():
    icdf, _ = adapt(START, 0, 1, 4)
    # gaps 7936, 8960, 7936, 7936
    # 7936: e = 12, m = (31744 >> 8) & 63 = 60, T = 244, 3 * 256 - 244 = 0x20C
    # 8960: e = 13, m = (17920 >> 8) & 63 = 6, T = 33, 2 * 256 - 33 = 0x1DF
    assert LOG2_TABLE[60] == 244 and LOG2_TABLE[6] == 33
    assert symbol_costs(icdf, 4) == (0x20C, 0x1DF, 0x20C, 0x20C) + (0,) * 12


def test_second_symbol_behind_the_first():
    icdf, count = adapt(*adapt(START, 0, 1, 4), 1, 4)
    assert (icdf, count) == ([25080, 15376, 7688], 2)
    assert symbol_costs(icdf, 4)[:4] == (0x218, 0x1C5, 0x218, 0x218)


def test_worked_example_message_and_words():
    store = [None] * ARRAY_COUNT
    store[5] = pack_context(5, START, 0)
    assert store[5] == 0x0000080020006000
    symbol = Symbol(5, 1, 4, tile_end=True)
    assert symbol.pack() == 0x220805
    message = update_context(store, symbol)
    assert message.hex() == "8000000000000000000000000000000000001061060ef906005"
    assert unpack_context(5, store[5]) == ([24832, 15872, 7936], 1)


# cost arithmetic

@pytest.mark.parametrize("gap, cost", [
    (4, 0xD00), (3, 0xD00), (0, 0xD00), (-700, 0xD00), (5, 0xCAE), (100, 0x85B),
    (8192, 0x200), (16384, 0x100), (32767, 0x003), (32768, 0x003)])
def test_gap_cost_examples(gap, cost):
    assert gap_cost(gap) == cost


def test_log2_table():
    assert LOG2_TABLE[0] == 0 and LOG2_TABLE[32] == 150 and LOG2_TABLE[63] == 253
    for m in range(64):
        scaled = 256 * math.log2(1 + m / 64)
        assert abs(scaled - math.floor(scaled) - 0.5) > 1e-6


def test_gap_cost_tracks_minus_log2():
    for gap in range(MIN_GAP, PROB_ONE):
        assert abs(gap_cost(gap) - exact_cost(gap)) < 6.5
    assert all(gap_cost(gap) >= gap_cost(gap + 1) for gap in range(1, PROB_ONE - 1))


def test_costs_beyond_alphabet_are_zero():
    icdf = [30000 - 2000 * i for i in range(15)]
    for alphabet in range(2, 17):
        costs = symbol_costs(icdf, alphabet)
        assert all(costs[:alphabet]) and not any(costs[alphabet:])
    assert symbol_costs([16384, 0, 0], 2)[:2] == (0x100, 0x100)


# adaptation

def test_rate_steps():
    assert [adapt_rate(count, 4) for count in (0, 15, 16, 31, 32)] == [5, 5, 6, 6, 7]
    assert [adapt_rate(0, n) for n in (2, 3, 4, 8, 16)] == [4, 4, 5, 5, 5]


def test_count_saturates_at_32():
    icdf, count = START, 0
    counts = []
    for _ in range(40):
        icdf, count = adapt(icdf, count, 2, 4)
        counts.append(count)
    assert counts[:32] == list(range(1, 33)) and set(counts[31:]) == {COUNT_LIMIT}


def test_entries_beyond_alphabet_unchanged():
    icdf, _ = adapt([20000, 1234, 567], 0, 0, 2)
    assert icdf[1:] == [1234, 567] and icdf[0] == 20000 - (20000 >> 4)


def test_long_run_reaches_minimum_gap():
    icdf, count = START, 0
    for update in range(1, 625):
        icdf, count = adapt(icdf, count, 0, 4)
        bounds = [PROB_ONE] + icdf + [0]
        if min(bounds[k] - bounds[k + 1] for k in range(4)) < MIN_GAP:
            break
    assert update == 624 and icdf == [182, 130, 127]
    assert symbol_costs(icdf, 4)[2] == 0xD00
    for _ in range(2000):
        icdf, count = adapt(icdf, count, 0, 4)
    assert icdf == [127, 127, 127] and count == COUNT_LIMIT
    assert symbol_costs(icdf, 4)[1:3] == (0xD00, 0xD00)


def test_long_run_on_sixteen_symbols_stays_in_range():
    icdf, count = [32768 - 2048 * (i + 1) for i in range(15)], 0
    for _ in range(1500):
        icdf, count = adapt(icdf, count, 15, 16)
    # every entry stops 127 below 32768, where the step (127 >> 7) is zero
    assert icdf == [32641] * 15 and count == COUNT_LIMIT
    # gap 127: e = 6, m = 63, 9 * 256 - 253 = 0x803
    assert symbol_costs(icdf, 16) == (0x803,) + (0xD00,) * 14 + (0x003,)


# words

def test_symbol_word_fields():
    symbol = Symbol(0x5A5, 0xB, 0x1D, True, False, True, False)
    word = symbol.pack()
    assert word == 0x5A5 | 0xB << 11 | 0x1D << 15 | 1 << 20 | 1 << 22
    assert Symbol.unpack(word) == symbol


def test_message_round_trip():
    generator = random.Random(7)
    for _ in range(200):
        message = Message(generator.randrange(2048),
                          tuple(generator.randrange(4096) for _ in range(16)),
                          generator.random() < 0.5)
        word = message.pack()
        assert word < 1 << 204 and len(message.hex()) == 51
        assert Message.unpack(word) == message
        assert word >> 11 & 0xFFF == message.costs[0]
        assert word >> 191 & 0xFFF == message.costs[15]


def test_load_clears_count_and_unused_bits():
    small = pack_context(3, [1, 2, 3], 17) | 0x1FFF << 51
    assert loaded_word(3, small) == pack_context(3, [1, 2, 3], 0)
    large = pack_context(600, list(range(1, 16)), 32) | 1 << 255
    assert loaded_word(600, large) == pack_context(600, list(range(1, 16)), 0)


# invalid symbols

@pytest.mark.parametrize("symbol", [
    Symbol(640, 0, 4), Symbol(2047, 1, 2), Symbol(5, 0, 1), Symbol(5, 0, 0),
    Symbol(600, 0, 17), Symbol(600, 3, 31), Symbol(5, 0, 5), Symbol(511, 2, 16),
    Symbol(5, 4, 4), Symbol(5, 2, 2), Symbol(600, 15, 15), Symbol(700, 9, 1, tile_end=True)])
def test_invalid_symbol(symbol):
    assert not symbol.valid
    store = [None] * ARRAY_COUNT
    store[5] = pack_context(5, START, 0)
    store[600] = pack_context(600, list(range(30000, 0, -2000)), 0)
    before = list(store)
    message = update_context(store, symbol)
    assert store == before
    assert message == Message(symbol.index, (0,) * 16, symbol.tile_end)


def test_invalid_symbol_forwards_nothing():
    store = [None] * ARRAY_COUNT
    store[5] = pack_context(5, START, 0)
    first = update_context(store, Symbol(5, 1, 4))
    update_context(store, Symbol(5, 3, 3))
    third = update_context(store, Symbol(5, 1, 4))
    reference = [None] * ARRAY_COUNT
    reference[5] = pack_context(5, START, 0)
    assert [first, third] == [update_context(reference, Symbol(5, 1, 4)) for _ in range(2)]


# block behaviour

def powered_up():
    emulator = CdfEmulator()
    emulator.core_reset_seen = False
    emulator.reset_busy = False
    return emulator


def write_table(emulator, array, word):
    for i in range(8):
        assert emulator.write(REG_STAGING + 4 * i, word >> (32 * i) & 0xFFFFFFFF)
    assert emulator.write(REG_ARRAY, array)
    assert emulator.write(REG_COMMAND, 1)
    emulator.service()


def frame_start(emulator, lanes=0x300):
    assert emulator.write(REG_COMMAND, 3 | lanes)
    emulator.service()


def started_block():
    emulator = powered_up()
    write_table(emulator, 5, pack_context(5, START, 9))
    write_table(emulator, 600, pack_context(600, list(range(30000, 0, -2000)), 0))
    frame_start(emulator)
    return emulator


def test_frame_start_clears_counts():
    emulator = started_block()
    message = emulator.core.accept(0, Symbol(5, 1, 4).pack())
    assert message.costs[:4] == (0x20C, 0x1DF, 0x20C, 0x20C)


def test_tile_reload_restores_saved_context():
    emulator = started_block()
    core = emulator.core
    first = core.accept(0, Symbol(5, 1, 4).pack())
    core.accept(0, Symbol(5, 2, 4, tile_end=True).pack())
    assert core.lanes[0].open
    assert core.accept(0, Symbol(5, 1, 4).pack()) == first


def test_update_tile_saved_by_frame_end():
    emulator = started_block()
    core = emulator.core
    core.accept(1, Symbol(600, 7, 16, tile_end=True, update_tile=True, last_tile=True).pack())
    core.accept(0, Symbol(5, 0, 4, tile_end=True, last_tile=True).pack())
    lane_word = core.lanes[1].store[600]
    assert emulator.write(REG_COMMAND, 4 | 1 << 12)
    emulator.service()
    assert core.saved[600] == lane_word and not core.frame_active
    assert unpack_context(600, core.saved[600])[1] == 1


def test_save_skipped_and_no_save():
    emulator = started_block()
    core = emulator.core
    saved = list(core.saved)
    core.accept(0, Symbol(5, 0, 4, tile_end=True, last_tile=True).pack())
    core.accept(1, Symbol(600, 0, 16, tile_end=True, last_tile=True).pack())
    assert emulator.write(REG_COMMAND, 4 | 1 << 12)
    emulator.service()
    assert core.saved == saved and emulator.status() & 1 << 10


def test_protocol_error_closes_and_holds():
    emulator = started_block()
    core = emulator.core
    core.accept(0, Symbol(5, 0, 4, tile_end=True, update_tile=True).pack())
    assert not core.lanes[0].open
    assert emulator.status() & (1 << 8 | 1 << 6) == 1 << 8 | 1 << 6
    assert core.counters.words()[7] == 1
    core.accept(1, Symbol(600, 0, 16, tile_end=True, update_tile=True, last_tile=True).pack())
    lane_zero = core.lanes[0].store[5]
    assert emulator.write(REG_COMMAND, 4 | 1 << 12)
    emulator.service()
    assert core.saved[5] == lane_zero
    frame_start(emulator)
    assert emulator.status() & 0x7C0 == 0


def test_register_errors():
    emulator = started_block()
    assert emulator.read(REG_ID) == 0x43444601
    for address in (0x000, 0x00C, 0x040, 0x07C, 0x010, 0x080, 0xFFC, 0x009):
        assert not emulator.write(address, 1)
    assert emulator.read(0x010) is None and emulator.read(0x006) is None
    assert not emulator.write(REG_COMMAND, 1)
    for op in (0, 7, 15):
        assert not emulator.write(REG_COMMAND, op)
    assert emulator.read(REG_COMMAND) == 0x303


def test_refused_array_index():
    emulator = started_block()
    emulator.core.accept(0, Symbol(5, 0, 4, tile_end=True, last_tile=True).pack())
    emulator.core.accept(1, Symbol(600, 0, 4, tile_end=True, last_tile=True).pack())
    assert emulator.write(REG_COMMAND, 4)
    emulator.service()
    write_table(emulator, 640, 0x1234)
    assert emulator.result == RESULT_REFUSED
    assert emulator.write(REG_ARRAY, 1023) and emulator.write(REG_COMMAND, 2)
    emulator.service()
    assert emulator.result == RESULT_REFUSED and emulator.read(REG_READ_DATA) == 0


def test_core_reset_aborts_waiting_command():
    emulator = started_block()
    assert emulator.write(REG_COMMAND, 3 | 0x100)
    assert emulator.service() is None and emulator.busy
    emulator.core_reset()
    assert not emulator.busy and emulator.result == RESULT_ABORTED
    assert not emulator.write(REG_COMMAND, 5)


# order-free case runs

def small_case(extra_steps):
    steps = [Step("P", REG_STATUS, data=0, mask=1 << 11 | STATUS_BUSY),
             Step("W", REG_STAGING, data=pack_context(5, START, 0) & 0xFFFFFFFF),
             Step("W", REG_STAGING + 4, data=pack_context(5, START, 0) >> 32),
             Step("W", REG_ARRAY, data=5),
             Step("W", REG_COMMAND, data=1),
             Step("P", REG_STATUS, data=0, mask=STATUS_BUSY),
             Step("W", REG_COMMAND, data=0x303),
             Step("P", REG_STATUS, data=0, mask=STATUS_BUSY)] + extra_steps
    symbols = [Symbol(5, i % 4, 4).pack() for i in range(20)]
    symbols.append(Symbol(5, 0, 4, tile_end=True, last_tile=True).pack())
    streams = [[symbols], [[Symbol(5, 1, 2, tile_end=True, last_tile=True).pack()]]]
    return steps, streams


def test_case_run_resolves_reads():
    steps, streams = small_case([
        Step("W", REG_COMMAND, data=4), Step("P", REG_STATUS, data=0, mask=STATUS_BUSY),
        Step("M", lane=0, count=21), Step("M", lane=1, count=1),
        Step("W", REG_COMMAND, data=5), Step("P", REG_STATUS, data=0, mask=STATUS_BUSY),
        Step("R", REG_COUNTER), Step("R", REG_COUNTER + 4), Step("R", REG_COUNTER + 20)])
    messages, reads = resolve_case(steps, streams)
    assert reads == [21, 21, 0x00010001]
    assert len(messages[0][0]) == 21 and messages[0][0][-1].last


@pytest.mark.parametrize("extra, reason", [
    ([Step("W", REG_COMMAND, data=5), Step("P", REG_STATUS, data=0, mask=STATUS_BUSY),
      Step("R", REG_COUNTER)], "in flight"),
    ([Step("W", REG_COMMAND, data=5), Step("W", REG_COMMAND, data=5)], "BUSY"),
    ([Step("R", REG_STATUS, mask=0x10)], "may lag"),
    ([Step("W", REG_COMMAND, data=6), Step("R", REG_STATUS, mask=6)], "STATUS read before BUSY"),
    ([Step("W", REG_COMMAND, data=5), Step("R", REG_COUNTER, mask=0)], "reply read"),
    ([Step("X", domain="fabric", count=4), Step("E", REG_COMMAND, data=5), Step("R", REG_ID),
      Step("W", REG_COMMAND, data=5)], "after reset"),
    ([Step("X", domain="fabric", count=4), Step("R", REG_ID), Step("R", REG_STATUS, mask=1)],
     "after reset"),

    ([Step("W", REG_COMMAND, data=4), Step("P", REG_STATUS, data=0, mask=STATUS_BUSY),
      Step("W", REG_COMMAND, data=5), Step("P", REG_STATUS, data=0, mask=STATUS_BUSY),
      Step("R", REG_COUNTER + 4)], "in flight"),
    ([Step("W", REG_COMMAND, data=4), Step("X", domain="fabric", count=4)], "fabric reset")])
def test_case_run_rejects_timing_dependent_steps(extra, reason):
    steps, streams = small_case(extra)
    with pytest.raises(TimingDependent, match=reason):
        resolve_case(steps, streams)


def test_command_after_core_reset_waits_for_poll():
    steps, streams = small_case([Step("X", domain="core", count=4), Step("R", REG_ID),
                                 Step("W", REG_COMMAND, data=5)])
    streams[0].append([])
    streams[1].append([])
    with pytest.raises(TimingDependent, match="CORE_RESET"):
        resolve_case(steps, streams)


@pytest.mark.parametrize("field, reason", [("messages", "messages differ"),
                                           ("reads", "reads differ")])
def test_schedules_must_agree(monkeypatch, field, reason):
    steps, streams = small_case([Step("R", REG_ID)])
    original = CaseRun.run

    def run(self):
        original(self)
        if not self.eager:
            if field == "messages":
                self.messages[0][-1][-1] = Message(0, (0,) * 16, False)
            else:
                self.reads[-1] ^= 1
        return self

    monkeypatch.setattr(CaseRun, "run", run)
    with pytest.raises(TimingDependent, match=reason):
        resolve_case(steps, streams)


def test_case_run_rejects_wrong_expectation():
    steps, streams = small_case([Step("E", REG_ARRAY, data=3)])
    with pytest.raises(ModelError, match="OKAY"):
        CaseRun(steps, streams, eager=True).run()


def test_core_reset_moves_to_next_segment():
    steps, streams = small_case([
        Step("M", lane=0, count=5), Step("X", domain="core", count=8),
        Step("E", REG_COMMAND, data=0x303),
        Step("P", REG_STATUS, data=0, mask=1 << 11),
        Step("W", REG_COMMAND, data=0x303), Step("P", REG_STATUS, data=0, mask=STATUS_BUSY)])
    streams[0].append(list(streams[0][0]))
    streams[1].append(list(streams[1][0]))
    messages, _ = resolve_case(steps, streams)
    assert messages[0][0] == messages[0][1]
