#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Unit tests of the reference model
# =============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import npa_model as npa  # noqa: E402
import solver  # noqa: E402

LENGTH = npa.WINDOW_LEN_RESET


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
def aligned():
    model = npa.Model()
    model.push(npa.marker_word())
    return model


def random_word(rng, valid=1, span=40):
    y0 = sum(((rng.randint(-span, span)) & 0xFF) << (8 * k) for k in range(4))
    y1 = sum(((rng.randint(-span, span)) & 0xFF) << (8 * k) for k in range(4))
    return npa.RxWord(valid=valid, tbit=rng.getrandbits(8), y0=y0, y1=y1)


def write(model, address, data):
    model.push(npa.packet_word(npa.OP_WRITE, address, data))


def read(model, address):
    model.push(npa.packet_word(npa.OP_READ, address, 0))
    return model.responses[-1]


def settle(model, rng, count=8):
    for _ in range(count):
        model.push(random_word(rng, valid=0))


def bit_values(word, history):
    """6-entry +-1 history per track: two bits before the word, then its own."""
    return [history[t] + [1 if (word.tbit >> (4 * t + k)) & 1 else -1 for k in range(4)]
            for t in range(2)]


def word_products(word, history, taps):
    """Correlator products of one sample word, computed from first principles."""
    bits = bit_values(word, history)
    products = [0] * npa.TAPS
    for r in range(2):
        ys = word.samples(r)
        for k in range(4):
            total = 0
            for t in range(2):
                for j in range(3):
                    total += taps[r * 6 + t * 3 + j] * bits[t][k - j + 2]
            n = max(-64, min(63, (4 * ys[k] - total) // 4))
            for t in range(2):
                for j in range(3):
                    products[r * 6 + t * 3 + j] += n * bits[t][k - j + 2]
    return products


def last_bits(word):
    return [[1 if (word.tbit >> (4 * t + k)) & 1 else -1 for k in (2, 3)] for t in range(2)]


def fill_window(model, rng, count, keep=None):
    """Push count sample words, returning the last ones pushed."""
    words = []
    for _ in range(count):
        word = random_word(rng)
        model.push(word)
        words.append(word)
    return words[-keep:] if keep else words


# -----------------------------------------------------------------------------
# Noise generator
# -----------------------------------------------------------------------------
def test_noise_hand_values():
    taps = [80, 40, 12, 20, 8, 0, 0, 0, 0, 0, 0, 0]
    bits = [[1, -1, 1, 1, -1, 1], [-1, -1, 1, -1, 1, 1]]
    # k = 0: a0 = [1, -1, 1] for lags 0..2, a1 = [1, -1, -1]
    # sum = 80 - 40 + 12 + 20 - 8 - 0 = 64, e = 4 * 30 - 64 = 56, n = 14
    assert npa.noise_sample(30, taps, bits, 0, 0) == 14
    # k = 1: a0 = [1, 1, -1], a1 = [-1, 1, -1], sum = 80 + 40 - 12 - 20 + 8 = 96
    # e = 4 * -3 - 96 = -108, n = -27
    assert npa.noise_sample(-3, taps, bits, 0, 1) == -27
    # floor, not truncation: e = -1 gives -1
    assert npa.noise_sample(0, [1] + [0] * 11, [[0, 0, 1, 1, 1, 1], [0, 0, 1, 1, 1, 1]], 0, 0) == -1


def test_noise_saturation():
    bits = [[1] * 6, [1] * 6]
    zero = [0] * npa.TAPS
    assert npa.noise_sample(127, zero, bits, 1, 3) == 63
    assert npa.noise_sample(-128, zero, bits, 0, 2) == -64
    assert npa.noise_sample(64, zero, bits, 0, 0) == 63
    assert npa.noise_sample(-64, zero, bits, 0, 0) == -64
    assert npa.noise_sample(-65, zero, bits, 0, 0) == -64


def test_unknown_history_needs_lead_in():
    model = aligned()
    try:
        model.push(random_word(random.Random(1)))
    except npa.ModelError:
        return
    raise AssertionError("a sample word right after the marker was accepted")


# -----------------------------------------------------------------------------
# Resets and markers
# -----------------------------------------------------------------------------
def reset_until(model, gap):
    """A reset mark, then idle words up to, not including, word gap after it."""
    model.push(npa.RxWord(mark=1))
    for _ in range(gap - 1):
        model.push(npa.RxWord())


def refused(model, word):
    try:
        model.push(word)
    except npa.ModelError:
        return True
    return False


def test_marker_captured_in_reset_is_ignored():
    model = aligned()
    reset_until(model, model.rst_len)
    model.push(npa.marker_word())
    assert not model.aligned
    for _ in range(npa.RESET_MARKER_GAP - 1):
        model.push(npa.RxWord())
    model.push(npa.marker_word())
    assert model.aligned and model.epoch == 1
    response = read(model, npa.REG_ID)
    settle(model, random.Random(5), count=2)
    assert response["epoch"] == 1 and response["data"] == npa.ID_VALUE


def test_marker_too_soon_after_reset():
    for gap in range(1, npa.RESET_MARKER_GAP):
        model = aligned()
        reset_until(model, model.rst_len + gap)
        assert refused(model, npa.marker_word()), "marker %d words after the reset" % gap


def test_marker_gap_after_lane_reset():
    for idle, used in ((npa.LANE_MARKER_GAP - 2, False), (npa.LANE_MARKER_GAP - 1, True)):
        model = aligned()
        settle(model, random.Random(4))
        write(model, npa.REG_LANE_RESET, 2)
        assert not model.aligned
        for _ in range(idle):
            model.push(npa.RxWord())
        if used:
            model.push(npa.marker_word())
            assert model.aligned
        else:
            assert refused(model, npa.marker_word())


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
def test_register_latency():
    rng = random.Random(2)
    model = aligned()
    settle(model, rng)
    write(model, npa.REG_LAMBDA, 5)
    after = read(model, npa.REG_LAMBDA)
    before = read(model, npa.REG_STEP)
    write(model, npa.REG_STEP, 2)
    again = read(model, npa.REG_STEP)
    settle(model, rng)
    assert after["data"] == 5
    assert before["data"] == npa.STEP_RESET
    assert again["data"] == 2


def test_register_fields():
    rng = random.Random(3)
    model = aligned()
    settle(model, rng)
    write(model, npa.REG_WINDOW_LEN, 7)
    low = read(model, npa.REG_WINDOW_LEN)
    settle(model, rng, 16)
    write(model, npa.REG_WINDOW_LEN, 0xFFFF)
    high = read(model, npa.REG_WINDOW_LEN)
    settle(model, rng, 16)
    write(model, npa.REG_TAP_BASE + 3, 0x3FF)
    tap = read(model, npa.REG_TAP_BASE + 3)
    settle(model, rng, 16)
    write(model, npa.REG_ID, 0)
    ident = read(model, npa.REG_ID)
    settle(model, rng, 16)
    unmapped = read(model, 0x7FF)
    settle(model, rng, 16)
    model.push(npa.packet_word(0x9, 0x004, 0x1234))
    bad = read(model, npa.REG_BAD_PKT_COUNT)
    settle(model, rng, 16)
    assert low["data"] == 4096 and high["data"] == 16384
    assert tap["data"] == 0xFFFF
    assert ident["data"] == 0x4E50 and unmapped["data"] == 0
    assert bad["data"] == 1


def test_read_rate():
    rng = random.Random(4)
    model = aligned()
    settle(model, rng)
    for _ in range(5):
        read(model, npa.REG_ID)
    settle(model, rng, 40)
    for _ in range(12):
        read(model, npa.REG_ID)
        settle(model, rng, 3)
    flags = [entry["flags"] & npa.FLAG_MAY_DROP for entry in model.responses]
    assert flags[:4] == [0, 0, 0, 0] and flags[4] == npa.FLAG_MAY_DROP
    assert not any(flags[5:])


def first_sample(model, rng):
    """Lead-in and first sample word, so that the default set is due."""
    settle(model, rng)
    model.push(random_word(rng))
    return model.first_sample


def idle_until(model, rng, position):
    settle(model, rng, position - model.pos)


def test_response_rule_outside_sets():
    rng = random.Random(15)
    model = aligned()
    settle(model, rng)
    positions = []
    for _ in range(6):
        positions.append(model.pos)
        read(model, npa.REG_ID)
        settle(model, rng, 3)
    assert model.read_free == [positions[0] + 16, positions[1] + 16, positions[2] + 16,
                               positions[3] + 16, positions[4] + 16, positions[5] + 16]
    settle(model, rng, 40)
    first = model.pos
    for _ in range(4):
        read(model, npa.REG_ID)
    assert model.read_free[-4:] == [first + 16, first + 20, first + 24, first + 28]


def test_response_rule_at_a_set_start():
    # from 20 cycles before the request, reads at one per four cycles take
    # the set's bounds and the fifth finds four entries taken
    rng = random.Random(20)
    model = aligned()
    request = first_sample(model, rng) + npa.INIT_WRITES
    idle_until(model, rng, request - 20)
    positions = []
    for _ in range(5):
        positions.append(model.pos)
        read(model, npa.REG_ID)
        settle(model, rng, 3)
    assert model.read_free == [positions[0] + 20, positions[0] + 28, positions[0] + 36,
                               positions[0] + 44, positions[0] + 52]
    flags = [entry["flags"] & npa.FLAG_MAY_DROP for entry in model.responses]
    assert flags == [0, 0, 0, 0, npa.FLAG_MAY_DROP]


def test_response_rule_beside_a_set():
    rng = random.Random(16)
    model = aligned()
    start = first_sample(model, rng) + npa.INIT_WRITES + 100
    idle_until(model, rng, start)

    # one read per four cycles: the fifth finds four entries taken
    positions = []
    for _ in range(5):
        positions.append(model.pos)
        read(model, npa.REG_ID)
        settle(model, rng, 3)
    assert model.read_free == [positions[0] + 20, positions[0] + 28, positions[0] + 36,
                               positions[0] + 44, positions[0] + 52]
    flags = [entry["flags"] & npa.FLAG_MAY_DROP for entry in model.responses]
    assert flags == [0, 0, 0, 0, npa.FLAG_MAY_DROP]

    # one read per eight cycles is never dropped
    settle(model, rng, 80)
    for _ in range(40):
        read(model, npa.REG_ID)
        settle(model, rng, 7)
    assert not any(entry["flags"] & npa.FLAG_MAY_DROP for entry in model.responses[5:])


def test_set_span():
    rng = random.Random(17)
    model = aligned()
    first = first_sample(model, rng)
    start = first + npa.INIT_WRITES

    # the span opens 20 cycles before the request
    idle_until(model, rng, start - 21)
    read(model, npa.REG_ID)
    read(model, npa.REG_ID)
    assert model.read_free == [start - 21 + 16, start - 21 + 16 + 8]

    # and closes at the end bound, which counts only the reads since the
    # request
    end = first + npa.INIT_REQUEST + npa.HEADER_SETTLE + npa.STREAM_CYCLES
    for position in (end, end + 4, end + 9):
        idle_until(model, rng, position)
        read(model, npa.REG_ID)
    assert model.read_free[-3:] == [end + 20, end + 28, end + 32]


def test_set_span_before_a_swap():
    rng = random.Random(18)
    model = aligned()
    model.push(random_word(rng, valid=0))
    fill_window(model, rng, LENGTH)
    end = model.windows[0].last + 4 + solver.SOLVE_CYCLES + 1
    idle_until(model, rng, end - 21)
    read(model, npa.REG_ID)
    read(model, npa.REG_ID)
    assert model.read_free[-2:] == [end - 21 + 16, end - 21 + 16 + 8]


def held_reads(model, positions):
    model.read_positions = list(positions)
    model.read_free = [position + 16 for position in positions]


def test_header_bound():
    # the header goes ahead of waiting responses, so reads do not move it
    model = aligned()
    stream = npa.Stream(100, 100, 108)
    held_reads(model, [])
    assert model._header_latest(stream) == 140
    held_reads(model, [90 + 4 * index for index in range(200)])
    assert model._header_latest(stream) == 140


def test_set_end_bound():
    model = aligned()
    stream = npa.Stream(100, 100, 108)
    held_reads(model, [400 + 4 * index for index in range(10)])
    assert model._stream_end(stream, 1000) == 140 + npa.STREAM_CYCLES + 40
    assert model._stream_end(stream, 419) == 140 + npa.STREAM_CYCLES + 20
    held_reads(model, [400 + 4 * index for index in range(1000)])
    assert npa.STREAM_CYCLES_MAX == 2 * (3 * 257 - 2) + 32
    assert model._stream_end(stream, 10 ** 6) == 140 + npa.STREAM_CYCLES_MAX


def test_default_set_request():
    rng = random.Random(19)
    model = aligned()
    first = first_sample(model, rng)
    [stream] = model.streams
    assert (stream.counted, stream.request, stream.request_late) == (first, first + 128, first + 192)


def test_set_count_until_header():
    rng = random.Random(21)
    model = aligned()
    first = first_sample(model, rng)
    idle_until(model, rng, first + 200)
    held = read(model, npa.REG_SET_COUNT)
    idle_until(model, rng, first + 240)
    late = read(model, npa.REG_SET_COUNT)
    settle(model, rng)
    assert held["flags"] & npa.FLAG_DONT_CARE
    assert late["data"] == 1 and not late["flags"] & npa.FLAG_DONT_CARE


def test_dropped_reads_must_match_by_address():
    # reads of one address that expect one response may share a run
    rng = random.Random(14)
    model = aligned()
    settle(model, rng)
    for _ in range(6):
        read(model, npa.REG_STEP)
    settle(model, rng, 80)
    model.finish(drain=40)
    assert sum(entry["flags"] & npa.FLAG_MAY_DROP for entry in model.responses) == 2 * 2

    # not if their responses differ, or the read after the run has the address
    for change in (True, False):
        model = aligned()
        settle(model, rng)
        for _ in range(5):
            read(model, npa.REG_STEP)
        if change:
            write(model, npa.REG_STEP, 3)
            read(model, npa.REG_STEP)
        else:
            settle(model, rng, 20)
            read(model, npa.REG_STEP)
        settle(model, rng, 80)
        try:
            model.finish(drain=40)
        except npa.ModelError as error:
            assert "share an address" in str(error), error
            continue
        raise AssertionError("an ambiguous run of dropped reads was accepted")


# -----------------------------------------------------------------------------
# Accumulation, hits and steals
# -----------------------------------------------------------------------------
def test_accumulation_adds_back_to_back():
    rng = random.Random(5)
    words = []
    for _ in range(7):
        word = random_word(rng, span=120)
        word.tbit = 0xFF
        words.append(word)
    model = aligned()
    model.push(npa.RxWord(valid=0, tbit=words[0].tbit, y0=words[0].y0, y1=words[0].y1))
    for word in words[1:]:
        model.push(word)

    # taps are zero, so the noise is the saturated sample
    noise = [[max(-64, min(63, y)) for word in words for y in word.samples(r)] for r in range(2)]
    expect = [0] * npa.ENTRIES
    for index in range(1, len(words)):
        k = 4 * index
        vector = [noise[0][k], noise[0][k - 1], noise[0][k - 2],
                  noise[1][k], noise[1][k - 1], noise[1][k - 2]]
        for e, (i, j) in enumerate(npa.PAIRS):
            expect[e] += vector[i] * vector[j]
    assert model.window.hits[15] == len(words) - 1
    assert model.window.rows[15] == expect


def test_hit_visibility():
    rng = random.Random(6)
    model = aligned()
    model.push(random_word(rng, valid=0))
    word = random_word(rng)
    word.tbit = 0xFF
    before = random_word(rng)
    before.tbit = 0x88
    model.push(before)
    start = model.window.hits[15]
    model.push(word)
    address = npa.REG_HIT_COUNT_BASE + 15
    seen = [read(model, address) for _ in range(7)]
    settle(model, rng, 20)
    values = [entry["data"] for entry in seen]
    # the word at p is counted from p + 7, a read at q samples q + 1
    assert values[:5] == [start] * 5 and values[5:] == [start + 1] * 2


def test_steal_slots_and_drop_count():
    rng = random.Random(7)
    model = aligned()
    model.push(random_word(rng, valid=0))
    fill_window(model, rng, LENGTH)
    last = model.windows[0].last
    while model.pos < last + 9:
        model.push(random_word(rng))
    probes = [read(model, npa.REG_DROP_COUNT) for _ in range(4)]
    while model.pos < last + 7 + 240 * 2 + 121:
        model.push(random_word(rng))
    settle(model, rng, 20)
    window = model.windows[1]
    counts = [entry["data"] for entry in probes]

    # words t+7 and t+8 are dropped, each counted from p + 4
    assert counts == [0, 1, 2, 2], counts
    assert window.drops == 9
    assert sum(window.hits) == window.count - window.drops


def test_first_hit_starts_from_zero():
    rng = random.Random(8)
    model = aligned()
    model.push(random_word(rng, valid=0))
    fill_window(model, rng, LENGTH)
    fill_window(model, rng, LENGTH)
    fill_window(model, rng, 40)
    settle(model, rng, 8)
    probes = []
    for cond in range(npa.CONDITIONS):
        probes.append(read(model, npa.REG_HIT_COUNT_BASE + cond))
        settle(model, rng, 3)
    window = model.windows[2]
    assert window.region == 0 and window.drops == 2
    assert sum(entry["data"] for entry in probes) == 40 - 2


# -----------------------------------------------------------------------------
# Target adaptation
# -----------------------------------------------------------------------------
def tap_close_case(write_offset, index=3, value=0x55):
    """Window 0 with one tap write at t + write_offset, taps read after the close."""
    rng = random.Random(9)
    model = aligned()
    model.push(random_word(rng, valid=0))
    words = fill_window(model, rng, LENGTH - 1)
    before_last = model.visible_taps()
    history = last_bits(words[-1])
    if write_offset < 0:
        write(model, npa.REG_TAP_BASE + index, value)
    last_word = random_word(rng)
    model.push(last_word)
    last = model.windows[0].last
    while model.pos < last + write_offset:
        model.push(random_word(rng))
    if write_offset > 0:
        write(model, npa.REG_TAP_BASE + index, value)
    settle(model, rng, 4)
    result = read(model, npa.REG_TAP_BASE + index)
    settle(model, rng, 4)
    return model, result["data"], before_last, history, last_word


def test_tap_write_before_last_sample():
    model, tap, before, history, last_word = tap_close_case(-1)
    taps = list(before)
    taps[3] = 0x55
    products = word_products(last_word, history, taps)
    expect = max(-512, min(511, 0x55 + (products[3] >> npa.STEP_RESET)))
    assert tap == expect & 0xFFFF, (tap, expect)


def test_tap_write_cancels_close_update():
    for offset in (1, 2, 3, 4):
        _, tap, _, _, _ = tap_close_case(offset)
        assert tap == 0x55, (offset, tap)


def test_tap_write_after_close_update():
    model, tap, _, _, _ = tap_close_case(5, value=0x1F0)
    assert tap == 0x1F0
    untouched = read(model, npa.REG_TAP_BASE + 5)
    settle(model, random.Random(1), 4)
    assert untouched["data"] == model.taps[5] & 0xFFFF


def test_close_update_and_restart():
    rng = random.Random(10)
    model = aligned()
    lead = random_word(rng, valid=0)
    model.push(lead)
    history = last_bits(lead)
    totals = [0] * npa.TAPS
    for _ in range(LENGTH):
        word = random_word(rng)
        model.push(word)
        products = word_products(word, history, [0] * npa.TAPS)
        totals = [max(-(1 << 23), min((1 << 23) - 1, a + b)) for a, b in zip(totals, products)]
        history = last_bits(word)
    settle(model, rng, 6)
    expect = [max(-512, min(511, total >> npa.STEP_RESET)) for total in totals]
    assert model.taps == expect
    assert model.corr == [0] * npa.TAPS


# -----------------------------------------------------------------------------
# Window control and predictor sets
# -----------------------------------------------------------------------------
def test_phase_at_close():
    rng = random.Random(11)
    model = aligned()
    model.push(random_word(rng, valid=0))
    fill_window(model, rng, 100)
    write(model, npa.REG_PHASE, 3)
    fill_window(model, rng, LENGTH - 100)
    fill_window(model, rng, 10)
    assert model.windows[0].phase == 0 and model.windows[1].phase == 3


def test_default_set_layout():
    rng = random.Random(11)
    model = aligned()
    model.push(random_word(rng, valid=0))
    model.push(random_word(rng))
    epoch, words = model.sets[0]
    assert epoch == 0 and len(words) == npa.SET_WORDS
    assert words[0] == 0xA000
    variance = npa.DEFAULT_VAR_RESET << 8
    pair = variance << 96
    expect = [(pair >> (16 * part)) & 0xFFFF for part in range(8)]
    assert expect == [0, 0, 0, 0, 0, 0, 0, 1]
    for cond in range(npa.CONDITIONS):
        for reader in range(2):
            start = 1 + 16 * cond + 8 * reader
            assert words[start:start + 8] == expect


def test_default_var_at_first_sample():
    rng = random.Random(15)
    variance_part = npa.coef_address(0, 3, 1, 1, 3)
    model = aligned()
    count_before = read(model, npa.REG_SET_COUNT)
    coef_before = read(model, variance_part)
    write(model, npa.REG_DEFAULT_VAR, 0x0240)
    model.push(random_word(rng, valid=0))
    assert model.sets == [], "a set before the first sample word"

    model.push(random_word(rng))
    first = model.first_sample
    write(model, npa.REG_DEFAULT_VAR, 0x0333)
    count_soon = read(model, npa.REG_SET_COUNT)
    coef_soon = read(model, variance_part)
    while model.pos <= first + npa.INIT_SETTLE:
        model.push(random_word(rng))
    count_late = read(model, npa.REG_SET_COUNT)
    coef_late = read(model, variance_part)
    settle(model, rng)

    assert count_before["data"] == 0 and not count_before["flags"] & npa.FLAG_DONT_CARE
    assert coef_before["flags"] & npa.FLAG_DONT_CARE
    assert count_soon["flags"] & npa.FLAG_DONT_CARE
    assert coef_soon["data"] == 0x0002 and not coef_soon["flags"] & npa.FLAG_DONT_CARE
    assert count_late["data"] == 1 and not count_late["flags"] & npa.FLAG_DONT_CARE
    assert coef_late["data"] == 0x0002 and not coef_late["flags"] & npa.FLAG_DONT_CARE
    assert len(model.sets) == 1
    words = model.sets[0][1]
    for cond in range(npa.CONDITIONS):
        for reader in range(2):
            start = 1 + 16 * cond + 8 * reader
            assert words[start:start + 8] == [0, 0, 0, 0, 0, 0, 0x4000, 0x0002]


def test_solve_swaps_and_counts():
    rng = random.Random(12)
    model = aligned()
    model.push(random_word(rng, valid=0))
    fill_window(model, rng, LENGTH)
    last = model.windows[0].last
    end = last + 4 + solver.SOLVE_CYCLES + 1
    while model.pos < end + 60:
        model.push(random_word(rng))
    cycles = read(model, npa.REG_SOLVE_CYCLES)
    count = read(model, npa.REG_SET_COUNT)
    settle(model, rng, 20)
    assert cycles["data"] == solver.SOLVE_CYCLES and count["data"] == 2
    assert len(model.sets) == 2 and model.sets[1][1][0] == 0xA001
    assert model.active == 1


def test_skip_copies_active_set():
    rng = random.Random(13)
    model = aligned()
    model.push(random_word(rng, valid=0))
    fill_window(model, rng, LENGTH)
    for _ in range(LENGTH):
        word = random_word(rng)
        word.tbit &= 0xFE
        model.push(word)
    last = model.windows[1].last
    while model.pos < last + 4 + solver.SOLVE_CYCLES + 20:
        model.push(random_word(rng, valid=0))
    first = model.sets[1][1]
    second = model.sets[2][1]
    skipped = [cond for cond, result in enumerate(model.windows[1].results) if result["skip"]]
    assert skipped, "no condition was skipped"
    for cond in skipped:
        assert second[1 + 16 * cond:17 + 16 * cond] == first[1 + 16 * cond:17 + 16 * cond]


def test_generator_is_deterministic():
    import gen_cases
    one = gen_cases.case_reads()
    two = gen_cases.case_reads()
    assert one.words == two.words
    assert [entry["data"] for entry in one.model.responses] == \
        [entry["data"] for entry in two.model.responses]


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------
def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:  # report every failure, then exit non-zero
            failed += 1
            print("FAIL %s: %s: %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("ok   %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
