# =============================================================================
# npa_model.py
# Stream-level reference model of kirtle_npa
# =============================================================================

import bisect
import heapq
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import solver  # noqa: E402

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
MARKER_WORD = 0x5AC33CA5

OP_WRITE = 0x1
OP_READ = 0x2

REG_ID = 0x000
REG_STATUS = 0x001
REG_LANE_RESET = 0x002
REG_WINDOW_LEN = 0x004
REG_LAMBDA = 0x005
REG_STEP = 0x006
REG_PHASE = 0x007
REG_DEFAULT_VAR = 0x008
REG_TAP_BASE = 0x010
REG_WINDOW_COUNT = 0x020
REG_SOLVE_CYCLES = 0x021
REG_DROP_COUNT = 0x022
REG_SKIP_COUNT = 0x023
REG_PIVOT_COUNT = 0x024
REG_READ_DROP_COUNT = 0x025
REG_SET_COUNT = 0x026
REG_BAD_PKT_COUNT = 0x027
REG_HIT_COUNT_BASE = 0x040
REG_OVF_FLAGS0 = 0x060
REG_OVF_FLAGS1 = 0x061
REG_HIST_VALID = 0x062
REG_COEF_BASE = 0x800
REG_COEF_END = 0x9FF

ID_VALUE = 0x4E50
WINDOW_LEN_MIN = 4096
WINDOW_LEN_MAX = 16384
WINDOW_LEN_RESET = 4096
LAMBDA_RESET = 3
STEP_RESET = 8
DEFAULT_VAR_RESET = 0x0100
PHASE_RESET = 0

LANE_RESET_CYCLES = 16
LANE_HOLD_CYCLES = 8

TAPS = 12
CONDITIONS = 16
ENTRIES = 21
PAIRS = [(i, j) for i in range(6) for j in range(i, 6)]

SOLVE_START = 6
SLOT_CYCLES = 240
STEAL_OFFSETS = (0, 1, 120)
SET_WORDS = 257
SET_HEADER_TAG = 0xA

# status bits
STATUS_ALIGNED = 0
STATUS_UNDERFLOW = 1
STATUS_OVERFLOW = 2
STATUS_MARKER_LOST = 3
STATUS_READ_DROPPED = 4
STATUS_PIVOT_FAULT = 5
STATUS_ACC_OVERFLOW = 6

# response flags
FLAG_DONT_CARE = 1
FLAG_MAY_DROP = 2
FLAG_ADD_DROPS = 4
FLAG_STATUS_DROPS = 8
TAG_NONE = 0xFF

# Timing bounds that the design leaves open. A set is requested from the
# store INIT_WRITES to INIT_REQUEST cycles after the first sample word of an
# epoch, the defaults being written in between, and SWAP_REQUEST cycles after
# the end of a solve. Its header is on TX within HEADER_SETTLE cycles of the
# request, whatever the responses. The set ends STREAM_CYCLES after its
# latest header plus one response time for every read since its earliest
# request, and never later than STREAM_CYCLES_MAX after its latest header,
# since at most one response goes between two of its words. The first set
# of an epoch is on TX within INIT_SETTLE positions of the first sample word,
# the margin that the stimulus keeps.
INIT_SETTLE = 640
INIT_WRITES = 128
INIT_REQUEST = 192
SWAP_REQUEST = 8
SWAP_SETTLE = 40
HEADER_SETTLE = SWAP_SETTLE - SWAP_REQUEST
STREAM_CYCLES = 2 * SET_WORDS + 32
STREAM_CYCLES_MAX = 2 * (3 * SET_WORDS - 2) + 32

# Response queue. An entry is freed RESPONSE_LATENCY cycles after its read or
# RESPONSE_CYCLES after the entry ahead, whichever is later. A read from
# SET_RESPONSE_LATENCY cycles before a set's request up to the set's end
# takes the SET_ bounds, because there the idle word and header go ahead of
# a waiting response and each response owes the set a data word.
RESPONSE_CYCLES = 4
RESPONSE_LATENCY = 16
SET_RESPONSE_CYCLES = 8
SET_RESPONSE_LATENCY = 20

# Earliest markers that are used, in RX words. A word up to RST_LEN words
# after a reset mark is captured while every lane is still in reset, and one
# from RST_LEN + RESET_MARKER_GAP on is used on every lane. A word reaches
# the edge that samples it as a packet at most 8 cycles after its capture, so
# a marker LANE_MARKER_GAP words after a LANE_RESET write is captured at
# least 23 cycles after that edge, one more than the lane reset needs.
RESET_MARKER_GAP = 4
LANE_MARKER_GAP = 31

RESET_QUIET = 64
DRAIN_WORDS = 2000

# same-edge order of events
PRIO_CAPTURE = 0
PRIO_CLOSE = 1
PRIO_CORR = 2
PRIO_CLEAR = 3
PRIO_WRITE = 4
PRIO_COUNT = 5
PRIO_SOLVE = 6
PRIO_READ = 9


class ModelError(Exception):
    """The stimulus breaks a rule that the expected output relies on."""


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def noise_sample(y, taps, bits, reader, k):
    """n = sat7((4y - sum g*a) >>> 2). bits[t] is the word's 6-entry history."""
    total = 0
    for track in range(2):
        for lag in range(3):
            a = bits[track][k - lag + 2]
            if a is None:
                return None
            total += taps[reader * 6 + track * 3 + lag] * a
    return saturate((4 * y - total) >> 2, 7)


# -----------------------------------------------------------------------------
# RX words
# -----------------------------------------------------------------------------
class RxWord:
    __slots__ = ("mark", "pkt", "valid", "tbit", "y0", "y1")

    def __init__(self, valid=0, pkt=0, tbit=0, y0=0, y1=0, mark=0):
        self.mark = mark
        self.pkt = pkt
        self.valid = valid
        self.tbit = tbit & 0xFF
        self.y0 = y0 & 0xFFFFFFFF
        self.y1 = y1 & 0xFFFFFFFF

    def encode(self):
        return ((self.mark << 77) | (self.pkt << 73) | (self.valid << 72)
                | (self.tbit << 64) | (self.y1 << 32) | self.y0)

    @classmethod
    def decode(cls, value):
        return cls(valid=(value >> 72) & 1, pkt=(value >> 73) & 1,
                   tbit=(value >> 64) & 0xFF, y0=value & 0xFFFFFFFF,
                   y1=(value >> 32) & 0xFFFFFFFF, mark=(value >> 77) & 1)

    def is_marker(self):
        return self.valid and self.pkt

    def is_full_marker(self):
        return self.is_marker() and self.y0 == MARKER_WORD and self.y1 == MARKER_WORD

    def samples(self, reader):
        word = self.y1 if reader else self.y0
        return [signed(word >> (8 * k), 8) for k in range(4)]

    def track_bits(self, track):
        return [(self.tbit >> (4 * track + k)) & 1 for k in range(4)]


def marker_word():
    return RxWord(valid=1, pkt=1, y0=MARKER_WORD, y1=MARKER_WORD)


def packet_word(opcode, address, data):
    return RxWord(pkt=1, y0=((opcode & 0xF) << 28) | ((address & 0xFFF) << 16)
                  | (data & 0xFFFF))


def coef_address(set_index, cond, reader, word, part):
    word_address = (set_index << 6) | (cond << 2) | (reader << 1) | word
    return REG_COEF_BASE | (word_address << 2) | part


# -----------------------------------------------------------------------------
# Window record
# -----------------------------------------------------------------------------
class Window:
    def __init__(self, serial, index, length, phase, step, lam):
        self.serial = serial
        self.index = index
        self.region = index % 2
        self.length = length
        self.phase = phase
        self.step = step
        self.lam = lam
        self.count = 0
        self.last = None
        self.drops = 0
        self.rows = [[0] * ENTRIES for _ in range(CONDITIONS)]
        self.hits = [0] * CONDITIONS
        self.ovf = [False] * CONDITIONS
        self.tagged = {}
        self.results = None


class Stream:
    """A predictor set's times: its count is unchecked from counted, and it is
    requested from the store between request and request_late."""

    def __init__(self, counted, request, request_late):
        self.counted = counted
        self.request = request
        self.request_late = request_late


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
class Model:
    def __init__(self, rst_len=16):
        self.rst_len = rst_len
        self.epoch = -1
        self.sets = []
        self.responses = []
        self.windows = []
        self.raw_index = 0
        self.end_position = None
        self._new_epoch(raw_index=0)

    # -------------------------------------------------------------------------
    # Epoch state
    # -------------------------------------------------------------------------
    def _new_epoch(self, raw_index):
        self.epoch += 1
        self.aligned = False
        self.hunt_reason = "reset"
        self.hunt_start = raw_index
        self.hunt_words = 0
        self.pos = 0
        self.last_pos = 0
        self.events = []
        self.sequence = 0

        self.pending = {"length": WINDOW_LEN_RESET, "lam": LAMBDA_RESET,
                        "step": STEP_RESET, "phase": PHASE_RESET}
        self.default_var = DEFAULT_VAR_RESET
        self.sticky = 0
        self.counters = {name: 0 for name in (
            "window", "solve_cycles", "drop", "skip", "pivot", "read_drop",
            "set", "bad_pkt")}
        self.lane_busy_until = [-1, -1, -1]
        self.hit_regs = [[0] * CONDITIONS for _ in range(2)]
        self.ovf_regs = [0, 0]
        self.hist_valid = [False] * CONDITIONS
        self.history = [[0] * ENTRIES for _ in range(CONDITIONS)]

        self.taps = [0] * TAPS
        self.corr = [0] * TAPS
        self.tap_writes = [[] for _ in range(TAPS)]
        self.bit_hist = [[None, None], [None, None]]
        self.noise_hist = [[None, None], [None, None]]

        self.coefs = None
        self.first_sample = None
        self.active = 0
        self.sets_started = 0

        self.window_index = 0
        self.window = self._open_window(WINDOW_LEN_RESET, PHASE_RESET,
                                        STEP_RESET, LAMBDA_RESET)
        self.drop_slots = set()
        self.solve_pending = None
        self.uncertain = {}
        self.read_free = []
        self.read_positions = []
        self.may_drop_last = None

        # the store holds nothing of this epoch until the first sample word
        self.streams = []
        for address in range(REG_COEF_BASE, REG_COEF_END + 1):
            self._uncertain(address, -10 ** 9, 10 ** 18)

    def _defaults(self, position):
        # Both sets take DEFAULT_VAR as written before this word, and the
        # active set streams once.
        self.first_sample = position
        default = [solver.default_coefs(self.default_var) for _ in range(2)]
        self.coefs = [[[list(r) for r in default] for _ in range(CONDITIONS)]
                      for _ in range(2)]
        self._start_set(position, position + INIT_WRITES, position + INIT_REQUEST)
        self.counters["set"] = 1
        for address in range(REG_COEF_BASE, REG_COEF_END + 1):
            self.uncertain[address] = [(-10 ** 9, position)]

    def _open_window(self, length, phase, step, lam):
        window = Window(len(self.windows), self.window_index, length, phase,
                        step, lam)
        window.epoch = self.epoch
        self.window_index += 1
        self.windows.append(window)
        return window

    # -------------------------------------------------------------------------
    # Events
    # -------------------------------------------------------------------------
    def _at(self, cycle, priority, action, *args):
        heapq.heappush(self.events, (cycle, priority, self.sequence, action, args))
        self.sequence += 1

    def _run_until(self, cycle):
        while self.events and self.events[0][0] <= cycle:
            when, _, _, action, args = heapq.heappop(self.events)
            action(when, *args)

    def _uncertain(self, address, low, high):
        self.uncertain.setdefault(address, []).append((low, high))

    def _is_uncertain(self, address, cycle):
        if address == REG_SET_COUNT and any(
                stream.counted <= cycle <= self._header_latest(stream)
                for stream in self.streams):
            return True
        return any(low <= cycle <= high for low, high in self.uncertain.get(address, []))

    # -------------------------------------------------------------------------
    # RX stream
    # -------------------------------------------------------------------------
    def push(self, word):
        raw = self.raw_index
        self.raw_index += 1
        if word.mark:
            self._reset_mark(raw)
            return
        if not self.aligned:
            self._hunt(word, raw)
            return

        position = self.pos
        self.pos += 1
        self.last_pos = position
        self._run_until(position)

        if word.is_marker():
            if not word.is_full_marker():
                raise ModelError("word %d: control marker without the marker word" % raw)
            return
        if word.pkt:
            self._packet(position, word.y0)
            return
        self._data(position, word, sample=bool(word.valid))

    def _hunt(self, word, raw):
        self.hunt_words += 1
        gap = raw - self.hunt_start
        in_reset = self.hunt_reason == "reset" and self.epoch > 0 and gap <= self.rst_len
        if word.is_full_marker():
            if in_reset:
                return
            if self.hunt_reason == "reset" and self.epoch > 0 and gap < self.rst_len + RESET_MARKER_GAP:
                raise ModelError("word %d: marker too soon after a reset" % raw)
            if self.hunt_reason == "lane" and gap < LANE_MARKER_GAP:
                raise ModelError("word %d: marker too soon after a lane reset" % raw)
            self._align()
            return
        if word.valid or word.pkt:
            raise ModelError("word %d: only IDLE words may precede the marker" % raw)
        if MARKER_WORD in (word.y0, word.y1):
            raise ModelError("word %d: IDLE word carries the marker word" % raw)

    def _align(self):
        if self.hunt_reason == "lane":
            horizon = self.last_pos + 2 * LANE_RESET_CYCLES + LANE_HOLD_CYCLES
            if any(event[0] > horizon for event in self.events):
                raise ModelError("lane reset while a close or a solve is in flight")
            self._run_until(horizon)
            self.pos = self.last_pos + self.hunt_words + 32
        else:
            self.pos = 0
        self.aligned = True
        self.bit_hist = [[None, None], [None, None]]
        self.noise_hist = [[None, None], [None, None]]

    def _reset_mark(self, raw):
        position = self.pos if self.aligned else self.last_pos + self.hunt_words
        self._run_until(position)
        if self.read_positions and self.read_positions[-1] > position - RESET_QUIET:
            raise ModelError("word %d: reset while a response may be pending" % raw)
        for stream in self.streams:
            if self._stream_end(stream, position) > position:
                raise ModelError("word %d: reset while a set may be streaming" % raw)
        if self.solve_pending is not None and self.solve_pending <= position + SWAP_SETTLE:
            raise ModelError("word %d: reset near the end of a solve" % raw)
        self._new_epoch(raw_index=raw)

    def _header_latest(self, stream):
        return stream.request_late + HEADER_SETTLE

    def _stream_end(self, stream, now):
        header = self._header_latest(stream)
        responses = bisect.bisect_right(self.read_positions, now) \
            - bisect.bisect_left(self.read_positions, stream.request)
        return min(header + STREAM_CYCLES + RESPONSE_CYCLES * responses,
                   header + STREAM_CYCLES_MAX)

    def _in_set_span(self, position):
        reach = position + SET_RESPONSE_LATENCY
        if self.solve_pending is not None and reach >= self.solve_pending:
            return True
        return any(reach >= stream.request and position <= self._stream_end(stream, position)
                   for stream in self.streams)

    def _start_set(self, counted, request, request_late):
        for stream in self.streams:
            if self._stream_end(stream, request_late) > request:
                raise ModelError("a set would start while the previous one streams")
        header = (SET_HEADER_TAG << 12) | (self.sets_started & 0xFFF)
        words = [header]
        for cond in range(CONDITIONS):
            for reader in range(2):
                pair = solver.pack_words(self.coefs[self.active][cond][reader])
                for part_word in pair:
                    for part in range(4):
                        words.append((part_word >> (16 * part)) & 0xFFFF)
        self.sets.append((self.epoch, words))
        self.sets_started += 1
        self.streams.append(Stream(counted, request, request_late))

    # -------------------------------------------------------------------------
    # Configuration
    # -------------------------------------------------------------------------
    def _packet(self, position, value):
        opcode = value >> 28
        address = (value >> 16) & 0xFFF
        data = value & 0xFFFF
        if opcode == OP_WRITE:
            if REG_TAP_BASE <= address < REG_TAP_BASE + TAPS:
                index = address - REG_TAP_BASE
                self.tap_writes[index].append(position)
                self._at(position + 4, PRIO_CLEAR, self._clear_corr, index)
            if address == REG_STATUS and data & (1 << STATUS_READ_DROPPED) and self.may_drop_last is not None:
                raise ModelError("STATUS bit 4 cleared after a read above the rate")
            self._at(position + 1, PRIO_WRITE, self._write, address, data)
            if address == REG_LANE_RESET and data & 7:
                self.aligned = False
                self.hunt_reason = "lane"
                self.hunt_start = self.raw_index - 1
                self.hunt_words = 0
        elif opcode == OP_READ:
            self._read_request(position, address)
        else:
            self._at(position + 1, PRIO_COUNT, self._count, "bad_pkt")

    def _write(self, cycle, address, data):
        if address == REG_STATUS:
            self.sticky &= ~(data & 0x7E)
        elif address == REG_LANE_RESET:
            for lane in range(3):
                if data >> lane & 1:
                    self.lane_busy_until[lane] = cycle + LANE_RESET_CYCLES - 1
        elif address == REG_WINDOW_LEN:
            self.pending["length"] = max(WINDOW_LEN_MIN, min(WINDOW_LEN_MAX, data))
        elif address == REG_LAMBDA:
            self.pending["lam"] = data & 7
        elif address == REG_STEP:
            self.pending["step"] = data & 0xF
        elif address == REG_PHASE:
            self.pending["phase"] = data & 3
        elif address == REG_DEFAULT_VAR:
            self.default_var = data
        elif REG_TAP_BASE <= address < REG_TAP_BASE + TAPS:
            self.taps[address - REG_TAP_BASE] = signed(data, 10)

    def _count(self, cycle, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFF

    def _set_sticky(self, cycle, bit):
        self.sticky |= 1 << bit

    def _read_request(self, position, address):
        if self._in_set_span(position):
            latency, spacing = SET_RESPONSE_LATENCY, SET_RESPONSE_CYCLES
        else:
            latency, spacing = RESPONSE_LATENCY, RESPONSE_CYCLES
        occupied = sum(1 for free in self.read_free[-4:] if free > position)
        may_drop = occupied >= 4
        last = self.read_free[-1] if self.read_free else 0
        self.read_free.append(max(position + latency, last + spacing))
        self.read_positions.append(position)
        flags = FLAG_MAY_DROP if may_drop else 0
        if may_drop:
            self.may_drop_last = position
        elif self.may_drop_last is not None and address in (REG_READ_DROP_COUNT, REG_STATUS):
            if position < self.may_drop_last + RESET_QUIET:
                raise ModelError("drop count read too soon after a read above the rate")
            flags |= FLAG_ADD_DROPS if address == REG_READ_DROP_COUNT else FLAG_STATUS_DROPS
        entry = {"epoch": self.epoch, "position": position, "address": address,
                 "flags": flags, "tag": TAG_NONE, "data": None}
        self.responses.append(entry)
        self._at(position + 1, PRIO_READ, self._sample, entry)

    def sets_end(self):
        """End bound of the sets started so far, with the reads so far."""
        return max((self._stream_end(stream, self.pos) for stream in self.streams), default=0)

    def read_may_drop(self):
        """Whether a read in the next word would be flagged as may-drop."""
        self._run_until(self.pos)
        return sum(1 for free in self.read_free[-4:] if free > self.pos) >= 4

    def read_in_set_span(self):
        """Whether a read in the next word takes the bounds beside a set."""
        self._run_until(self.pos)
        return self._in_set_span(self.pos)

    def read_near_set_start(self):
        """Whether a read in the next word falls between a set's span opening
        and its header's bound."""
        self._run_until(self.pos)
        reach = self.pos + SET_RESPONSE_LATENCY
        if self.solve_pending is not None and reach >= self.solve_pending:
            return True
        return any(reach >= stream.request and self.pos <= self._header_latest(stream)
                   for stream in self.streams)

    def tag_last(self, serial):
        """Tag the last read as a HIT_COUNT read of window serial."""
        entry = self.responses[-1]
        window = self.windows[serial]
        region, cond = divmod(entry["address"] - REG_HIT_COUNT_BASE, CONDITIONS)
        if not 0 <= region < 2 or region != window.region or window.epoch != self.epoch:
            raise ModelError("tag %d on a read of another region" % serial)
        if cond in window.tagged:
            raise ModelError("window %d condition %d tagged twice" % (serial, cond))
        window.tagged[cond] = entry
        entry["tag"] = serial
        entry["window"] = window

    def _sample(self, cycle, entry):
        address = entry["address"]
        entry["data"] = self.read_register(address, cycle)
        if self._is_uncertain(address, cycle):
            entry["flags"] |= FLAG_DONT_CARE
        window = entry.get("window")
        if window is not None:
            if window.last is None or cycle < window.last + 8:
                raise ModelError("tagged read before its window closed")
            following = self.windows[window.serial + 1] if window.serial + 1 < len(self.windows) else None
            if following is not None and following.last is not None and cycle > following.last:
                raise ModelError("tagged read after its region was reused")
            if entry["flags"] & FLAG_DONT_CARE:
                raise ModelError("tagged read at an uncertain time")

    def read_register(self, address, cycle):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return (self.sticky & 0x7E) | (1 if self.aligned else 0)
        if address == REG_LANE_RESET:
            return sum(1 << lane for lane in range(3) if cycle <= self.lane_busy_until[lane])
        if address == REG_WINDOW_LEN:
            return self.pending["length"]
        if address == REG_LAMBDA:
            return self.pending["lam"]
        if address == REG_STEP:
            return self.pending["step"]
        if address == REG_PHASE:
            return self.pending["phase"]
        if address == REG_DEFAULT_VAR:
            return self.default_var
        if REG_TAP_BASE <= address < REG_TAP_BASE + TAPS:
            return self.taps[address - REG_TAP_BASE] & 0xFFFF
        counter = {REG_WINDOW_COUNT: "window", REG_SOLVE_CYCLES: "solve_cycles",
                   REG_DROP_COUNT: "drop", REG_SKIP_COUNT: "skip",
                   REG_PIVOT_COUNT: "pivot", REG_READ_DROP_COUNT: "read_drop",
                   REG_SET_COUNT: "set", REG_BAD_PKT_COUNT: "bad_pkt"}.get(address)
        if counter is not None:
            return self.counters[counter]
        if REG_HIT_COUNT_BASE <= address < REG_HIT_COUNT_BASE + 2 * CONDITIONS:
            region, cond = divmod(address - REG_HIT_COUNT_BASE, CONDITIONS)
            return self.hit_regs[region][cond]
        if address in (REG_OVF_FLAGS0, REG_OVF_FLAGS1):
            return self.ovf_regs[address - REG_OVF_FLAGS0]
        if address == REG_HIST_VALID:
            return sum(1 << cond for cond in range(CONDITIONS) if self.hist_valid[cond])
        if REG_COEF_BASE <= address <= REG_COEF_END:
            if self.coefs is None:
                return 0
            word_address = (address >> 2) & 0x7F
            set_index = word_address >> 6
            cond = (word_address >> 2) & 15
            reader = (word_address >> 1) & 1
            pair = solver.pack_words(self.coefs[set_index][cond][reader])
            return (pair[word_address & 1] >> (16 * (address & 3))) & 0xFFFF
        return 0

    # -------------------------------------------------------------------------
    # Data path
    # -------------------------------------------------------------------------
    def visible_taps(self):
        """Taps that the next aligned word will see."""
        self._run_until(self.pos)
        return list(self.taps)

    def _data(self, position, word, sample):
        bits = []
        for track in range(2):
            own = [1 if b else -1 for b in word.track_bits(track)]
            bits.append(self.bit_hist[track] + own)
        noise = []
        for reader in range(2):
            ys = word.samples(reader)
            own = [noise_sample(ys[k], self.taps, bits, reader, k) for k in range(4)]
            noise.append(self.noise_hist[reader] + own)

        if sample:
            if self.first_sample is None:
                self._defaults(position)
            self._sample_word(position, bits, noise)

        for track in range(2):
            self.bit_hist[track] = bits[track][4:6]
        for reader in range(2):
            self.noise_hist[reader] = noise[reader][4:6]

    def _sample_word(self, position, bits, noise):
        window = self.window
        phase = window.phase
        used = [noise[r][k] for r in range(2) for k in range(phase, 6)]
        used += [bits[t][k] for t in range(2) for k in range(0, 6)]
        if any(value is None for value in used):
            raise ModelError("position %d: sample word uses history that no lead-in word gave"
                             % position)

        # correlators
        products = [0] * TAPS
        for reader in range(2):
            for track in range(2):
                for lag in range(3):
                    total = 0
                    for k in range(4):
                        total += noise[reader][k + 2] * bits[track][k - lag + 2]
                    products[reader * 6 + track * 3 + lag] = total
        self._at(position + 4, PRIO_CORR, self._add_corr, products)

        # covariance vector
        k = phase + 2
        vector = [noise[0][k], noise[0][k - 1], noise[0][k - 2],
                  noise[1][k], noise[1][k - 1], noise[1][k - 2]]
        cond = ((bits[0][k] > 0) << 3) | ((bits[0][k - 1] > 0) << 2) \
            | ((bits[1][k] > 0) << 1) | (bits[1][k - 1] > 0)
        window.count += 1
        if position in self.drop_slots:
            window.drops += 1
            self._at(position + 4, PRIO_COUNT, self._count, "drop")
        else:
            overflow = self._accumulate(window, cond, vector)
            window.hits[cond] += 1
            self._at(position + 7, PRIO_COUNT, self._hit, window.region, cond, overflow)
        if window.count == window.length:
            self._close(position)

    def _accumulate(self, window, cond, vector):
        row = window.rows[cond]
        overflow = False
        for e, (i, j) in enumerate(PAIRS):
            total = row[e] + vector[i] * vector[j]
            if total != signed(total, 24):
                overflow = True
            row[e] = signed(total, 24)
        if overflow:
            window.ovf[cond] = True
        return overflow

    def _hit(self, cycle, region, cond, overflow):
        self.hit_regs[region][cond] = (self.hit_regs[region][cond] + 1) & 0xFFFF
        if overflow:
            self.ovf_regs[region] |= 1 << cond
            self.sticky |= 1 << STATUS_ACC_OVERFLOW

    def _add_corr(self, cycle, products):
        for index in range(TAPS):
            self.corr[index] = saturate(self.corr[index] + products[index], 24)

    def _clear_corr(self, cycle, index):
        self.corr[index] = 0

    # -------------------------------------------------------------------------
    # Window close
    # -------------------------------------------------------------------------
    def _close(self, last):
        window = self.window
        window.last = last
        close = last + 4
        self._at(last + 1, PRIO_CAPTURE, self._capture)
        self._at(close + 1, PRIO_CLOSE, self._close_edge, window)
        self._at(close + SOLVE_START, PRIO_SOLVE, self._solve, window)
        # C0 of word p is p + 3, so the slots fall on words B_c - 3 + offset
        first = close + SOLVE_START - 3
        self.drop_slots = {first + SLOT_CYCLES * cond + offset
                           for cond in range(CONDITIONS) for offset in STEAL_OFFSETS}
        self.solve_pending = close + solver.SOLVE_CYCLES + 1
        new_region = 1 - window.region
        for cond in range(CONDITIONS):
            self._uncertain(REG_HIT_COUNT_BASE + new_region * CONDITIONS + cond,
                            last + 1, last + 8)
        self._uncertain(REG_OVF_FLAGS0 + new_region, last + 1, last + 8)
        self._uncertain(REG_WINDOW_COUNT, last + 1, close + 2)

    def _capture(self, cycle):
        pending = self.pending
        self.window = self._open_window(pending["length"], pending["phase"],
                                        pending["step"], pending["lam"])

    def _close_edge(self, cycle, window):
        last = window.last
        for index in range(TAPS):
            cancelled = any(last < p <= last + 3 for p in self.tap_writes[index])
            if not cancelled:
                update = self.corr[index] >> window.step
                self.taps[index] = saturate(self.taps[index] + update, 10)
            self.corr[index] = 0
        self.counters["window"] = (self.counters["window"] + 1) & 0xFFFF
        new_region = 1 - window.region
        self.hit_regs[new_region] = [0] * CONDITIONS
        self.ovf_regs[new_region] = 0

    # -------------------------------------------------------------------------
    # Solver
    # -------------------------------------------------------------------------
    def _solve(self, cycle, window):
        close = cycle - SOLVE_START
        shadow = 1 - self.active
        results = []
        for cond in range(CONDITIONS):
            base = cycle + SLOT_CYCLES * cond
            prev = [list(reader) for reader in self.coefs[self.active][cond]]
            result = solver.solve_condition(window.rows[cond], window.hits[cond],
                                            window.ovf[cond], self.history[cond],
                                            self.hist_valid[cond], window.lam, prev)
            results.append(result)
            if result["skip"] or result["pivot_fault"]:
                self.coefs[shadow][cond] = prev
            else:
                self.coefs[shadow][cond] = [list(reader) for reader in result["coefs"]]
            self.history[cond] = list(result["H_new"])
            slot = (base, base + SLOT_CYCLES)
            if result["hist_valid_new"] != self.hist_valid[cond]:
                self._at(base + SLOT_CYCLES // 2, PRIO_COUNT, self._set_hist_valid, cond)
                self._uncertain(REG_HIST_VALID, *slot)
            if result["skip"]:
                self._at(base + SLOT_CYCLES // 2, PRIO_COUNT, self._count, "skip")
                self._uncertain(REG_SKIP_COUNT, *slot)
            if result["pivot_fault"]:
                self._at(base + SLOT_CYCLES // 2, PRIO_COUNT, self._count, "pivot")
                self._at(base + SLOT_CYCLES // 2, PRIO_COUNT, self._set_sticky,
                         STATUS_PIVOT_FAULT)
                self._uncertain(REG_PIVOT_COUNT, *slot)
                self._uncertain(REG_STATUS, *slot)
        window.results = results

        end = close + solver.SOLVE_CYCLES + 1
        for address in range(REG_COEF_BASE, REG_COEF_END + 1):
            if (address >> 8) & 1 == shadow:
                self._uncertain(address, close, end + 4)
        self._uncertain(REG_SOLVE_CYCLES, end - 2, end + 4)
        self._uncertain(REG_SET_COUNT, end, end + SWAP_SETTLE)
        self._at(end, PRIO_SOLVE, self._solve_end, close)

    def _set_hist_valid(self, cycle, cond):
        self.hist_valid[cond] = True

    def _solve_end(self, cycle, close):
        self.counters["solve_cycles"] = (cycle - 1 - close) & 0xFFFF
        self.solve_pending = None
        self.active = 1 - self.active
        self._start_set(cycle, cycle, cycle + SWAP_REQUEST)
        self.counters["set"] = (self.counters["set"] + 1) & 0xFFFF

    # -------------------------------------------------------------------------
    # End of a run
    # -------------------------------------------------------------------------
    def finish(self, drain=DRAIN_WORDS):
        for _ in range(drain):
            self.push(RxWord())
        end = self.last_pos + 1 if self.aligned else self.last_pos
        self._run_until(end)
        self.end_position = end
        if self.solve_pending is not None and self.solve_pending <= end + SWAP_SETTLE:
            raise ModelError("a solve ends near the end of the run")
        for stream in self.streams:
            if self._stream_end(stream, end) > end:
                raise ModelError("the last set may not finish before the run ends")
        for entry in self.responses:
            if entry["data"] is None:
                raise ModelError("read never sampled")

        # The testbench matches a response to the first entry of its address
        # and skips what may be dropped. That is exact if the reads of one
        # address in a run of such reads expect the same response, and the
        # read after the run has an address of its own.
        runs = [[]]
        for entry in self.responses:
            runs[-1].append(entry)
            if not entry["flags"] & FLAG_MAY_DROP:
                runs.append([])
        for run in runs:
            expected = {}
            for item in run:
                key = (item["epoch"], item["address"])
                if not item["flags"] & FLAG_MAY_DROP:
                    if key in expected:
                        raise ModelError("reads that may be dropped share an address")
                    break
                value = (item["flags"], item["data"])
                if expected.setdefault(key, value) != value:
                    raise ModelError("reads that may be dropped share an address")

    def figures(self):
        tagged = [window for window in self.windows if window.tagged]
        for window in tagged:
            if len(window.tagged) != CONDITIONS:
                raise ModelError("window %d has %d tagged conditions"
                                 % (window.serial, len(window.tagged)))
            if window.count != window.length:
                raise ModelError("window %d did not close" % window.serial)
            hits = sum(entry["data"] for entry in window.tagged.values())
            if window.length - hits - window.drops != 0:
                raise ModelError("window %d: shortfall in the model" % window.serial)
        return [(window.length, window.drops) for window in tagged]

