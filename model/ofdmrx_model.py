#!/usr/bin/env python3
"""Bit-exact reference model of the ofdmrx receiver."""

import math
import sys
from collections import deque
from pathlib import Path

NUM_TAPS = 2
SUBCARRIERS = 800
GROUPS = 50
GROUP_SIZE = 16
READ_LEAD = 8
MAP_LEAD = 8
MIN_BURST_GAP = 800
PENDING_MAPS = 4
MAP_WINDOW = 16
START_FIFO_DEPTH = 4
SLOTS = 4
ROW_BIAS = 11

# Register offsets
REG_ID = 0x000
REG_PILOT = 0x004
REG_CP_POS = 0x010
REG_EST = 0x030
REG_MRC = 0x034
REG_LOOP = 0x038
REG_DELAY = 0x03C
REG_THRESH = 0x040
REG_LLR = 0x044
REG_SYMNUM = 0x048
REG_STATUS = 0x04C
REG_IRQ_EN = 0x050
REG_SATCOUNT = 0x054
REG_DROPS = 0x058
REG_PHASE = 0x05C
REG_STATE = 0x060
REG_COEF = 0x400

BLOCK_ID = 0x4F464452

RESET_VALUES = {
    REG_PILOT: 0x007FF30C,
    REG_EST: 2,
    REG_MRC: 10,
    REG_LOOP: 0x00000502,
    REG_DELAY: 2800,
    REG_THRESH: 0x10204080,
    REG_LLR: 4,
    REG_SYMNUM: 0,
    REG_IRQ_EN: 0,
}
RESET_VALUES.update({REG_CP_POS + 4 * i: (25 + 100 * i) | (75 + 100 * i) << 16 for i in range(8)})

FIELD_MASKS = {
    REG_PILOT: 0x007FFFFF,
    REG_EST: 0x7,
    REG_MRC: 0x1F,
    REG_LOOP: 0xF07,
    REG_DELAY: 0x1FFF,
    REG_THRESH: 0xFFFFFFFF,
    REG_LLR: 0xF,
    REG_SYMNUM: 0xFF,
    REG_IRQ_EN: 0xFFF,
}
FIELD_MASKS.update({REG_CP_POS + 4 * i: 0x03FF03FF for i in range(8)})
STATIC_REGISTERS = {offset for offset in FIELD_MASKS if offset not in (REG_DELAY, REG_IRQ_EN)}

# Status flags
ST_SHORT = 0
ST_LONG = 1
ST_UNFRAMED = 2
ST_MAP_LATE = 3
ST_MAP_EARLY = 4
ST_MAP_MALFORMED = 5
ST_MAP_FULL = 6
ST_MAP_ORDER = 7
ST_BURST_DROP = 8
ST_START_FULL = 9
ST_OVERRUN = 10
ST_SATURATION = 11
STATUS_MASK = 0xFFF

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_START = 2487
PHASOR_ONE = (1024, 0)

# Internal timing that the pins do not fix. The model lands a timed register
# write this many cycles after its `when`, and reports a hazard for any event
# whose outcome would change with the block's own pipeline delays.
WRITE_LANDING = 20
WRITE_QUIET = 100
RESET_MIN_CYCLES = 10
RESET_QUIET = 8
RACE_MARGIN = 24
HEAD_MARGIN = 32

# Stimulus word fields
BIT_CORE_RESET = 87
BIT_MAP_VALID = 86
BIT_MAP_FIRST = 85
BIT_MAP_LAST = 84
BIT_SC_VALID = 83
BIT_SC_SOS = 82
BIT_SC_PILOT = 81
NO_WHEN = 0xFFFFFF


# Arithmetic

def rnd(x, n):
    return x if n == 0 else (x + (1 << (n - 1))) >> n


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return -high - 1 if x < -high - 1 else high if x > high else x


def usat(x, bits):
    high = (1 << bits) - 1
    return 0 if x < 0 else high if x > high else x


def s16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


_sign_cache = {}


def reference_signs(seed):
    if seed not in _sign_cache:
        r = seed & 0x7FF
        signs = []
        for _ in range(SUBCARRIERS):
            bit = r >> 10 & 1
            signs.append(-1 if bit else 1)
            r = (r << 1 & 0x7FF) | (bit ^ (r >> 8 & 1))
        _sign_cache[seed] = signs
    return _sign_cache[seed]


def vector_angle(ci, cq):
    if ci < 0:
        x, y, a = -ci, -cq, 32768
    else:
        x, y, a = ci, cq, 0
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, a = x + (y >> i), y - (x >> i), a + step
        else:
            x, y, a = x - (y >> i), y + (x >> i), a - step
        assert -(1 << 19) <= x < 1 << 19 and -(1 << 19) <= y < 1 << 19, "vectoring CORDIC leaves 20 bits"
    return a & 0xFFFF


def phasor(phase):
    phase &= 0xFFFF
    flip = 16384 <= phase < 49152
    v = s16(phase - 32768) if flip else s16(phase)
    x, y = CORDIC_START, 0
    for i, step in enumerate(CORDIC_ANGLES):
        if v >= 0:
            x, y, v = x - (y >> i), y + (x >> i), v - step
        else:
            x, y, v = x + (y >> i), y - (x >> i), v + step
    c, s = rnd(x, 2), rnd(y, 2)
    return (-c, -s) if flip else (c, s)


def rotate_back(i, q, c, s):
    return rnd(i * c + q * s, 10), rnd(q * c - i * s, 10)


# Interpolator

_plan_cache = {}


def window_plan(spacing, offset, taps):
    key = (spacing, offset, taps)
    if key not in _plan_cache:
        pilots = list(range(offset, SUBCARRIERS, spacing))
        last = len(pilots) - taps
        plan = []
        for k in range(SUBCARRIERS):
            first = (k - offset) // spacing - (taps - 1) // 2
            first = 0 if first < 0 else last if first > last else first
            plan.append((first, k - pilots[first] + ROW_BIAS))
        _plan_cache[key] = (pilots, plan)
    return _plan_cache[key]


def interpolate(rotated, coef, first, row, taps):
    weights = coef[row]
    acc_i = acc_q = 0
    for i in range(taps):
        r_i, r_q = rotated[first + i]
        acc_i += weights[i] * r_i
        acc_q += weights[i] * r_q
    return sat(rnd(acc_i, 10), 16), sat(rnd(acc_q, 10), 16)


def smooth(new, old, alpha):
    return old[0] + rnd(new[0] - old[0], alpha), old[1] + rnd(new[1] - old[1], alpha)


# Combiner and demapper

def combine(channels, samples, shift):
    zr_i = zr_q = gr = 0
    for (h_i, h_q), (y_i, y_q) in zip(channels, samples):
        zr_i += h_i * y_i + h_q * y_q
        zr_q += h_i * y_q - h_q * y_i
        gr += h_i * h_i + h_q * h_q
    z_i = rnd(zr_i, shift)
    z_q = rnd(zr_q, shift)
    g = rnd(gr, shift + 3)
    clamped = not (-2048 <= z_i <= 2047 and -2048 <= z_q <= 2047 and g <= 255)
    return sat(z_i, 12), sat(z_q, 12), usat(g, 8), clamped


def axis_llrs(y, bits, scale, gain, shift):
    if bits == 0:
        return []
    u = rnd(gain * scale, 4)
    values = [y]
    for i in range(2, bits + 1):
        values.append((u << (bits - i + 1)) - abs(values[-1]))
    return [sat(rnd(v, shift), 5) for v in values]


def demap(d_i, d_q, gain, count, scales, shift):
    bits_i = (count + 1) // 2
    bits_q = count // 2
    llrs = axis_llrs(d_i, bits_i, scales[bits_i], gain, shift)
    llrs += axis_llrs(d_q, bits_q, scales[bits_q], gain, shift)
    data = 0
    for slot, llr in enumerate(llrs):
        data |= (llr & 0x1F) << (5 * slot)
    return data


def unpack_llrs(data, count):
    return [signed(data >> (5 * slot), 5) for slot in range(count)]


# Map port

class MapTable:

    def __init__(self, next_symbol):
        self.pending = []
        self.active = [0] * GROUPS
        self.next = next_symbol
        self.state = "discard"
        self.index = 0
        self.number = 0
        self.codes = []

    def beat(self, first, last, data):
        """Returns (flag, counted) for every fault the beat reveals."""
        faults = []
        if first:
            if self.state == "open":
                faults.append((ST_MAP_MALFORMED, True))
            if last:
                faults.append((ST_MAP_MALFORMED, True))
                self.state = "discard"
            else:
                self.state = "open"
                self.index = 1
                self.number = data & 0xFF
                self.codes = []
            return faults

        if self.state == "idle":
            self.state = "discard"
            return [(ST_MAP_MALFORMED, True)]
        if self.state == "discard":
            return faults

        codes = [data >> (4 * g) & 0xF for g in range(8 if self.index < 7 else 2)]
        if last != (self.index == 7) or max(codes) > 8:
            self.state = "discard"
            return [(ST_MAP_MALFORMED, True)]
        self.codes += codes
        if self.index < 7:
            self.index += 1
            return faults

        self.state = "idle"
        fault = self.check(self.number)
        if fault is None:
            self.pending.append((self.number, self.codes))
        else:
            faults.append((fault, True))
        return faults

    def check(self, number):
        ahead = (number - self.next) & 0xFF
        if ahead >= 128:
            return ST_MAP_LATE
        if ahead >= MAP_WINDOW:
            return ST_MAP_EARLY
        if self.pending and ahead <= (self.pending[-1][0] - self.next) & 0xFF:
            return ST_MAP_ORDER
        if len(self.pending) >= PENDING_MAPS:
            return ST_MAP_FULL
        return None

    def swap(self, symbol):
        while self.pending and ((self.pending[0][0] - symbol) & 0xFF == 0
                                or (self.pending[0][0] - symbol) & 0xFF >= 128):
            self.active = self.pending.pop(0)[1]
        self.next = (symbol + 1) & 0xFF


# Receiver

class Symbol:

    def __init__(self, number, pilot, start, delay, spacing, offset, seed, predicted):
        self.number = number
        self.pilot = pilot
        self.start = start
        self.delay = delay
        self.spacing = spacing
        self.offset = offset
        self.signs = reference_signs(seed)
        self.predicted = predicted
        self.samples = []
        self.arrivals = []
        self.complete = False
        self.z = None
        self.gain = None
        self.angle = None
        self.theta = None


class Result:

    def __init__(self):
        self.beats = []
        self.bursts = []
        self.dropped = []
        self.hazards = []
        self.residuals = []
        self.symbols = []
        self.status = 0
        self.drops = 0
        self.satcount = 0
        self.phase = 0
        self.state = 0
        self.cycles = 0


class Receiver:

    def __init__(self, taps=NUM_TAPS):
        self.taps = taps
        self.rows = 12 * taps + 11
        self.memory = [[(0, 0)] * SUBCARRIERS for _ in range(2)]
        self.result = Result()
        self.last_reset = None
        self.reset_core()

    # State after core reset

    def reset_core(self):
        self.regs = dict(RESET_VALUES)
        self.coef = [[0] * self.taps for _ in range(self.rows)]
        self.status = 0
        self.satcount = 0
        self.short_count = 0
        self.drop_count = 0
        self.map_count = 0
        self.pilot_offset = self.field(REG_PILOT, 4, 4)
        self.symbol_count = 0
        self.framed = False
        self.current = None
        self.valid = [False, False]
        self.flag_set_release = None
        self.last_release = -1
        self.theta = 0
        self.omega = 0
        self.table = [(PHASOR_ONE, PHASOR_ONE) for _ in range(SLOTS)]
        self.maps = MapTable(0)
        self.fifo = deque()
        self.last_burst = None

    def field(self, offset, low, width):
        return self.regs[offset] >> low & ((1 << width) - 1)

    def continuous_pilots(self):
        positions = []
        for i in range(8):
            word = self.regs[REG_CP_POS + 4 * i]
            positions += [word & 0x3FF, word >> 16 & 0x3FF]
        return positions

    def hazard(self, cycle, text):
        self.result.hazards.append(f"cycle {cycle}: {text}")

    def flag(self, bit):
        self.status |= 1 << bit

    # Register writes

    def write(self, offset, data, cycle=None):
        if offset & 3:
            return
        if offset in FIELD_MASKS:
            self.regs[offset] = data & FIELD_MASKS[offset]
            if offset == REG_PILOT:
                self.pilot_offset = self.field(REG_PILOT, 4, 4)
            elif offset == REG_SYMNUM:
                self.symbol_count = data & 0xFF
                self.maps.next = data & 0xFF
        elif offset == REG_STATUS:
            self.status &= ~data
        elif offset == REG_SATCOUNT:
            self.satcount = 0
        elif offset == REG_DROPS:
            self.short_count = self.drop_count = self.map_count = 0
        elif REG_COEF <= offset < REG_COEF + 32 * self.rows:
            row, tap = (offset - REG_COEF) >> 5, (offset >> 2) & 7
            if tap < self.taps:
                self.coef[row][tap] = signed(data, 12)

    def read(self, offset):
        if offset == REG_ID:
            return BLOCK_ID
        if offset == REG_STATUS:
            return self.status
        if offset == REG_SATCOUNT:
            return self.satcount
        if offset == REG_DROPS:
            return self.short_count | self.drop_count << 8 | self.map_count << 16
        if offset == REG_PHASE:
            return self.theta | (self.omega & 0xFFFF) << 16
        if offset == REG_STATE:
            return int(self.valid[0]) | int(self.valid[1]) << 1
        if REG_COEF <= offset < REG_COEF + 32 * self.rows:
            row, tap = (offset - REG_COEF) >> 5, (offset >> 2) & 7
            return self.coef[row][tap] & 0xFFF if tap < self.taps else 0
        return self.regs.get(offset, 0)

    def check_timed_write(self, when, offset, stim):
        window = range(when, min(when + WRITE_QUIET + 1, len(stim)))
        for entry in self.fifo:
            symbol = entry["symbol"]
            if when <= symbol.start + symbol.delay - READ_LEAD <= when + WRITE_QUIET:
                self.hazard(when, f"burst of symbol {symbol.number} starts within the quiet time of a write")
        if offset == REG_DELAY:
            if any(stim[c] >> BIT_SC_VALID & 1 and stim[c] >> BIT_SC_SOS & 1 for c in window):
                self.hazard(when, "start marker within the quiet time of a DELAY write")
        elif offset in STATIC_REGISTERS or offset >= REG_COEF:
            busy = (self.fifo or (self.current is not None and not self.current.complete)
                    or any(stim[c] >> BIT_SC_VALID & 1 for c in window)
                    or (self.last_burst is not None and self.last_burst + SUBCARRIERS > when))
            if busy:
                self.hazard(when, f"static register {offset:03x} written while symbols are in the block")
        elif offset in (REG_STATUS, REG_SATCOUNT, REG_DROPS):
            if self.fifo or (self.current is not None and not self.current.complete):
                self.hazard(when, f"counter or flag {offset:03x} cleared while events can occur")

    # Run

    def run(self, stim, setup=(), extra_idle=0):
        timed = {}
        for when, offset, data in setup:
            if when == NO_WHEN:
                self.write(offset, data)
            else:
                timed.setdefault(when + WRITE_LANDING, []).append((when, offset, data))

        total = len(stim) + extra_idle
        reset_run = 0
        reset_end = None
        for cycle in range(total):
            word = stim[cycle] if cycle < len(stim) else 0

            if word >> BIT_CORE_RESET & 1:
                if reset_run == 0:
                    self.enter_reset(cycle)
                reset_run += 1
                for when, offset, data in timed.pop(cycle, []):
                    self.hazard(cycle, f"timed write to {offset:03x} lands in core reset")
                continue
            if reset_run:
                if reset_run < RESET_MIN_CYCLES:
                    self.hazard(cycle, f"core reset held only {reset_run} cycles")
                reset_end = cycle
                reset_run = 0
            if reset_end is not None and cycle - reset_end < RESET_QUIET:
                if word >> BIT_SC_VALID & 1 or word >> BIT_MAP_VALID & 1:
                    self.hazard(cycle, "input right after core reset")

            for when, offset, data in timed.pop(cycle, []):
                if reset_end is not None and when < reset_end + 2 * RESET_QUIET:
                    self.hazard(cycle, f"timed write to {offset:03x} too close to the core reset")
                self.check_timed_write(when, offset, stim)
                self.write(offset, data)

            if word >> BIT_MAP_VALID & 1:
                faults = self.maps.beat(word >> BIT_MAP_FIRST & 1, word >> BIT_MAP_LAST & 1, word >> 48 & 0xFFFFFFFF)
                for bit, counted in faults:
                    self.flag(bit)
                    if counted:
                        self.map_count = min(self.map_count + 1, 255)

            if self.fifo and self.fifo[0]["fire"] == cycle:
                self.fire(cycle)

            if word >> BIT_SC_VALID & 1:
                sample = ((signed(word, 12), signed(word >> 12, 12)),
                          (signed(word >> 24, 12), signed(word >> 36, 12)))
                self.subcarrier(cycle, word >> BIT_SC_SOS & 1, word >> BIT_SC_PILOT & 1, sample)

        for landing in timed:
            self.hazard(landing, "timed write lands after the run")
        result = self.result
        result.cycles = total
        result.status = self.status
        result.drops = self.read(REG_DROPS)
        result.satcount = self.satcount
        result.phase = self.read(REG_PHASE)
        result.state = self.read(REG_STATE)
        self.check_overruns()
        check_invariants(result)
        return result

    def enter_reset(self, cycle):
        result = self.result
        result.beats = [beat for beat in result.beats if beat[0] < cycle]
        for burst in result.bursts:
            if burst["start"] + SUBCARRIERS > cycle:
                burst["cut"] = cycle
        self.last_reset = cycle
        self.reset_core()

    # Input unit

    def subcarrier(self, cycle, sos, pilot, sample):
        if sos:
            if self.current is not None and not self.current.complete:
                self.cut(cycle)
            self.framed = True
            spacing = self.field(REG_PILOT, 0, 4)
            predicted = self.table[(self.symbol_count - 2) % SLOTS][1]
            self.current = Symbol(self.symbol_count, bool(pilot), cycle, self.field(REG_DELAY, 0, 13), spacing,
                                  self.pilot_offset, self.field(REG_PILOT, 12, 11), predicted)
            self.result.symbols.append(self.current)
        elif not self.framed:
            self.flag(ST_UNFRAMED)
            return
        elif self.current.complete:
            self.flag(ST_LONG)
            return

        symbol = self.current
        symbol.samples.append(sample)
        symbol.arrivals.append(cycle)
        if len(symbol.samples) == SUBCARRIERS:
            self.finish(cycle)

    def releases(self, symbol, cut=None):
        """Nominal delay-line exit cycles, at most one a cycle, in arrival order."""
        count = len(symbol.samples)
        if symbol.pilot:
            pilots, plan = window_plan(symbol.spacing, symbol.offset, self.taps)
        exits = []
        last = self.last_release
        for k in range(count):
            ready = symbol.arrivals[k]
            if symbol.pilot:
                needed = pilots[plan[k][0] + self.taps - 1]
                if needed >= count:
                    break
                ready = max(ready, symbol.arrivals[needed])
            leave = max(ready, last + 1)
            if cut is not None and leave >= cut:
                break
            exits.append(leave)
            last = leave
        self.last_release = last
        return exits

    # Estimators and combiner

    def datapath(self, symbol, count, write):
        taps = self.taps
        alpha = self.field(REG_EST, 0, 3)
        shift = self.field(REG_MRC, 0, 5)
        blend = list(self.valid)
        rotated = None
        if symbol.pilot:
            pilots, plan = window_plan(symbol.spacing, symbol.offset, taps)
            c, s = symbol.predicted
            arrived = len(symbol.samples)
            rotated = []
            for a in range(2):
                values = []
                for p in pilots:
                    if p < arrived:
                        sign = symbol.signs[p]
                        y_i, y_q = symbol.samples[p][a]
                        values.append(rotate_back(sign * y_i, sign * y_q, c, s))
                rotated.append(values)

        z, gains, clamps = [], [], []
        for k in range(count):
            channels = []
            for a in range(2):
                if symbol.pilot:
                    first, row = plan[k]
                    h = interpolate(rotated[a], self.coef, first, row, taps)
                    if blend[a]:
                        h = smooth(h, self.memory[a][k], alpha)
                    if write:
                        self.memory[a][k] = h
                elif blend[a]:
                    h = self.memory[a][k]
                else:
                    h = (0, 0)
                channels.append(h)
            z_i, z_q, g, clamped = combine(channels, symbol.samples[k], shift)
            z.append((z_i, z_q))
            gains.append(g)
            clamps.append(clamped)
        return z, gains, clamps, blend

    def count_saturation(self, clamps):
        if clamps:
            self.flag(ST_SATURATION)
            self.satcount = min(self.satcount + clamps, 0xFFFF)

    def finish(self, cycle):
        symbol = self.current
        symbol.complete = True
        exits = self.releases(symbol)
        z, gains, clamps, blend = self.datapath(symbol, SUBCARRIERS, write=True)
        symbol.z, symbol.gain = z, gains
        self.count_saturation(sum(clamps))
        if symbol.pilot:
            self.valid = [True, True]
            self.flag_set_release = exits[-1]

        # phase loop
        corr_i = corr_q = 0
        for k in self.continuous_pilots():
            if k < SUBCARRIERS:
                corr_i += symbol.signs[k] * z[k][0]
                corr_q += symbol.signs[k] * z[k][1]
        symbol.angle = vector_angle(corr_i, corr_q)
        if symbol.pilot or blend[0]:
            kp = self.field(REG_LOOP, 0, 3)
            ki = self.field(REG_LOOP, 8, 4)
            prediction = (self.theta + self.omega) & 0xFFFF
            error = s16(symbol.angle - prediction)
            self.theta = (prediction + rnd(error, kp)) & 0xFFFF
            self.omega = s16(self.omega + rnd(error, ki))
        symbol.theta = self.theta
        self.table[symbol.number % SLOTS] = (phasor(self.theta), phasor(self.theta + 2 * self.omega))

        self.symbol_count = (self.symbol_count + 1) & 0xFF
        if symbol.pilot:
            self.pilot_offset = (self.pilot_offset + self.field(REG_PILOT, 8, 4)) % symbol.spacing
        self.push(symbol, cycle)

    def cut(self, cycle):
        symbol = self.current
        count = len(symbol.samples)
        self.flag(ST_SHORT)
        self.short_count = min(self.short_count + 1, 255)

        # Subcarriers that left the delay line before the cut went through the
        # combiner and count in SATCOUNT. Near the cut that depends on the
        # pipeline, so a clamp there is reported instead of guessed.
        before = self.last_release
        exits = self.releases(symbol, cycle + RACE_MARGIN)
        _, _, clamps, _ = self.datapath(symbol, len(exits), write=False)
        settled = 0
        for leave, clamped in zip(exits, clamps):
            if leave < cycle - RACE_MARGIN:
                settled += clamped
            elif clamped:
                self.hazard(cycle, f"short symbol {symbol.number} saturates next to its cut")
        self.count_saturation(settled)
        self.last_release = max([before] + [leave for leave in exits if leave < cycle])

        if symbol.pilot:
            if self.flag_set_release is not None and self.flag_set_release > cycle - RACE_MARGIN:
                self.hazard(cycle, "short pilot symbol cut while the previous pilot symbol is in the delay line")
            self.valid = [False, False]
        self.current = None

    # Start-time FIFO and output scheduler

    def push(self, symbol, cycle):
        if len(self.fifo) >= START_FIFO_DEPTH:
            self.flag(ST_START_FULL)
            if abs(self.fifo[0]["fire"] - cycle) < HEAD_MARGIN:
                self.hazard(cycle, "start-time FIFO full by a few cycles")
            return
        if self.fifo and abs(self.fifo[0]["fire"] - cycle) < HEAD_MARGIN:
            self.hazard(cycle, "start-time FIFO push next to a pop")
        entry = {"symbol": symbol, "due": (symbol.start + symbol.delay) & 0xFFFF}
        self.fifo.append(entry)
        if len(self.fifo) == 1:
            self.make_head(cycle + 1)

    def make_head(self, eligible):
        # A head whose read cycle has already passed (by less than half the
        # counter range) is dropped at once instead of waiting for the wrap.
        entry = self.fifo[0]
        symbol = entry["symbol"]
        wait = (entry["due"] - READ_LEAD - eligible) & 0xFFFF
        entry["late"] = wait >= 0x8000
        entry["fire"] = eligible if entry["late"] else eligible + wait
        if abs(symbol.start + symbol.delay - READ_LEAD - eligible) < HEAD_MARGIN:
            self.hazard(eligible, f"symbol {symbol.number} reaches the head of the start-time FIFO just in time")

    def fire(self, cycle):
        entry = self.fifo.popleft()
        symbol = entry["symbol"]
        start = cycle + READ_LEAD
        if entry["late"] or (self.last_burst is not None and start - self.last_burst < MIN_BURST_GAP):
            self.flag(ST_BURST_DROP)
            self.drop_count = min(self.drop_count + 1, 255)
            self.result.dropped.append(symbol.number)
        else:
            assert start == symbol.start + symbol.delay, "burst latency differs from LLR_DELAY"
            self.maps.swap(symbol.number)
            self.last_burst = start
            self.present(symbol, start, cycle)
        if self.fifo:
            self.make_head(cycle + 1)

    # Derotator and demapper

    def present(self, symbol, start, read):
        c, s = self.table[symbol.number % SLOTS][0]
        codes = self.maps.active
        scales = [0] + [self.field(REG_THRESH, 8 * m, 8) for m in range(4)]
        shift = self.field(REG_LLR, 0, 4)
        continuous = {k for k in self.continuous_pilots() if k < SUBCARRIERS}
        pilots = set(continuous)
        if symbol.pilot:
            pilots.update(range(symbol.offset, SUBCARRIERS, symbol.spacing))

        beats = self.result.beats
        corr_i = corr_q = 0
        for k in range(SUBCARRIERS):
            z_i, z_q = symbol.z[k]
            d_i, d_q = rotate_back(z_i, z_q, c, s)
            d_i, d_q = sat(d_i, 12), sat(d_q, 12)
            if k in pilots:
                count, data = 0, 0
                if k in continuous:
                    corr_i += symbol.signs[k] * d_i
                    corr_q += symbol.signs[k] * d_q
            else:
                count = codes[k // GROUP_SIZE]
                data = demap(d_i, d_q, symbol.gain[k], count, scales, shift)
            beats.append((start + k, int(k == 0), symbol.number, count, data))

        residual = math.degrees(math.atan2(corr_q, corr_i)) if corr_i or corr_q else 0.0
        self.result.residuals.append((symbol.number, residual))
        self.result.bursts.append({"symbol": symbol, "start": start, "read": read, "cut": None,
                                   "map": list(codes), "pilots": pilots})

    def check_overruns(self):
        """Buffer slots and phasor entries must not be rewritten before their burst has read them."""
        symbols = self.result.symbols
        for burst in self.result.bursts:
            symbol = burst["symbol"]
            later = [other for other in symbols[symbols.index(symbol) + 1:]
                     if other.number % SLOTS == symbol.number % SLOTS and other.start > symbol.start]
            if not later:
                continue
            if self.last_reset is not None and symbol.start < self.last_reset <= later[0].start:
                continue
            writer = later[0]
            read = burst["read"]
            for w in range(len(writer.arrivals) // 2):
                if writer.arrivals[2 * w] <= read + 2 * w + 1:
                    self.hazard(read, f"symbol {writer.number} rewrites the slot of symbol {symbol.number} "
                                      f"before it is read (overrun)")
                    break
            if writer.complete and writer.arrivals[-1] < read + READ_LEAD + SUBCARRIERS:
                self.hazard(read, f"symbol {writer.number} rewrites the phasor of symbol {symbol.number} "
                                  f"during its burst")


def check_invariants(result):
    """Pin-level rules that every expected output must keep."""
    previous = None
    cut = {burst["start"]: burst["cut"] for burst in result.bursts}
    index = 0
    beats = result.beats
    while index < len(beats):
        cycle, sos, number, _, _ = beats[index]
        assert sos, f"beat in cycle {cycle} outside a burst"
        assert previous is None or cycle - previous >= MIN_BURST_GAP, f"burst in cycle {cycle} too close"
        length = SUBCARRIERS if cut[cycle] is None else min(SUBCARRIERS, cut[cycle] - cycle)
        for k in range(length):
            beat = beats[index + k]
            assert beat[0] == cycle + k and beat[1] == int(k == 0) and beat[2] == number, \
                f"burst of symbol {number} broken at subcarrier {k}"
        previous = cycle
        index += length
    for burst in result.bursts:
        symbol = burst["symbol"]
        assert burst["start"] == symbol.start + symbol.delay, f"symbol {symbol.number} misses LLR_DELAY"
    pilot_beats = {(burst["start"] + k) for burst in result.bursts for k in burst["pilots"]}
    for cycle, _, _, count, data in beats:
        if cycle in pilot_beats:
            assert count == 0 and data == 0, f"pilot beat in cycle {cycle} carries LLRs"


# Hex files

def pack_stimulus(core_reset=0, map_valid=0, map_first=0, map_last=0, sc_valid=0, sc_sos=0, sc_pilot=0,
                  map_data=0, samples=((0, 0), (0, 0))):
    (a0_i, a0_q), (a1_i, a1_q) = samples
    return (core_reset << BIT_CORE_RESET | map_valid << BIT_MAP_VALID | map_first << BIT_MAP_FIRST
            | map_last << BIT_MAP_LAST | sc_valid << BIT_SC_VALID | sc_sos << BIT_SC_SOS | sc_pilot << BIT_SC_PILOT
            | (map_data & 0xFFFFFFFF) << 48 | (a1_q & 0xFFF) << 36 | (a1_i & 0xFFF) << 24
            | (a0_q & 0xFFF) << 12 | (a0_i & 0xFFF))


def pack_beat(cycle, sos, number, count, data):
    return cycle << 56 | sos << 52 | number << 44 | count << 40 | data


def pack_setup(when, offset, data):
    return when << 48 | offset << 32 | data


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def check_case(folder, taps=NUM_TAPS):
    """Runs the model on a case folder and compares with its expected files."""
    folder = Path(folder)
    info = read_hex(folder / "info.hex")
    stim = read_hex(folder / "stim.hex")
    setup = [(w >> 48, w >> 32 & 0xFFFF, w & 0xFFFFFFFF) for w in read_hex(folder / "setup.hex")]
    expect = read_hex(folder / "expect.hex")
    assert len(stim) == info[0] and len(expect) == info[1] and len(setup) == info[2]

    result = Receiver(taps).run(stim, setup, info[8])
    beats = [pack_beat(*beat) for beat in result.beats]
    problems = []
    if beats != expect:
        problems.append(f"{len(beats)} beats from the model, {len(expect)} expected")
    if (result.status ^ info[3]) & info[4]:
        problems.append(f"STATUS {result.status:03x}, expected {info[3]:03x}")
    if (result.drops ^ info[5]) & info[6]:
        problems.append(f"DROPS {result.drops:06x}, expected {info[5]:06x}")
    if info[7] != 0xFFFFFFFF and result.satcount != info[7]:
        problems.append(f"SATCOUNT {result.satcount}, expected {info[7]}")
    problems += result.hazards
    return result, problems


if __name__ == "__main__":
    failed = False
    for name in sys.argv[1:]:
        result, problems = check_case(name)
        verdict = "FAIL" if problems else "ok"
        print(f"{name}: {verdict}, {len(result.beats)} beats, {len(result.bursts)} bursts, "
              f"STATUS {result.status:03x}, DROPS {result.drops:06x}, SATCOUNT {result.satcount}, "
              f"PHASE {result.phase:08x}")
        for problem in problems:
            print(f"  {problem}")
        failed |= bool(problems)
    sys.exit(1 if failed else 0)
