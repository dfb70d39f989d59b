"""Bit-exact reference model of the Pongola-DES engine.

The engine model takes the same script that the testbench plays (stream beats,
register accesses and syncs) and produces the expected m_axis beats and
register read data. Processing is done whole packets at a time, since only the
order within each output kind is defined.
"""

import math

import numpy as np

DELAY = 6
SEARCH = 7
BLOCK = 16
WINDOW = BLOCK + 2 * SEARCH
WINDOW_ROW_BEATS = 8
NOMINAL_BEATS = {0: None, 1: 64, 2: 240, 3: 128}

CTRL = 0x000
STATUS = 0x004
FRAME = 0x008
ID = 0x00C
LOG_TABLE = 0x400
REGION_TABLE = 0x800
ID_VALUE = 0x44455301

OP_BEAT = 0
OP_WRITE = 1
OP_READ = 2
OP_SYNC = 3


class ModelError(Exception):
    pass


# Arithmetic helpers

def saturate(value, low, high):
    return max(low, min(high, value))


def rne_shift(value, shift):
    """Divide by 2**shift, rounding to nearest with ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def lanes(word):
    return [(word >> (16 * k)) & 0xFFFF for k in range(4)]


def pack(values):
    """Pack 16-bit values four to a 64-bit beat, lane 0 first."""
    beats = []
    for m in range(0, len(values), 4):
        word = 0
        for k, value in enumerate(values[m:m + 4]):
            word |= (value & 0xFFFF) << (16 * k)
        beats.append(word)
    return beats


# Log conversion

def log_table():
    base = [math.floor(4096 * math.log2(1 + i / 256) + 0.5) for i in range(256)]
    base.append(4096)
    return [((base[i + 1] - base[i]) << 16) | base[i] for i in range(256)]


def log_convert(count, table):
    count &= 0x3FFF
    if count == 0:
        return 0
    exponent = count.bit_length() - 1
    mantissa = (count << (13 - exponent)) & 0x1FFF
    index = mantissa >> 5
    fraction = mantissa & 31
    base = table[index] & 0xFFFF
    slope = table[index] >> 16
    return min(65535, exponent * 4096 + base + ((slope * fraction + 16) >> 5))


# Block matching

def candidate_number(dy, dx):
    return 15 * (dy + SEARCH) + (dx + SEARCH)


def candidate_allowed(bx, by, dy, dx, width, height):
    x0 = BLOCK * bx + dx
    y0 = BLOCK * by + dy
    return x0 >= 0 and x0 + BLOCK - 1 <= width - 1 and y0 >= 0 and y0 + BLOCK - 1 <= height - 1


def block_sads(current, window):
    """SAD of every candidate, keyed by (dy, dx)."""
    current = np.asarray(current, dtype=np.int64)
    window = np.asarray(window, dtype=np.int64)
    sads = {}
    for dy in range(-SEARCH, SEARCH + 1):
        for dx in range(-SEARCH, SEARCH + 1):
            a = dy + SEARCH
            b = dx + SEARCH
            sads[(dy, dx)] = int(np.abs(current - window[a:a + BLOCK, b:b + BLOCK]).sum())
    return sads


def match_block(current, window, bx, by, width, height, tie="length"):
    """Vector (dy, dx) of one block, by (SAD, |dx| + |dy|, c) over the allowed candidates."""
    sads = block_sads(current, window)
    best_key = None
    best = None
    for (dy, dx), sad in sads.items():
        if not candidate_allowed(bx, by, dy, dx, width, height):
            continue
        if tie == "length":
            key = (sad, abs(dx) + abs(dy), candidate_number(dy, dx))
        elif tie == "candidate":
            key = (sad, candidate_number(dy, dx))
        else:
            raise ValueError(tie)
        if best_key is None or key < best_key:
            best_key = key
            best = (dy, dx)
    return best


# Vector words and smoothing

def vector_word(dy, dx):
    return ((dy & 0xFF) << 8) | (dx & 0xFF)


def vector_of(word):
    return to_signed(word >> 8, 8), to_signed(word, 8)


def smooth_vector(vectors, bx, by):
    """Component-wise 3x3 median with the edge rows and columns replicated."""
    rows = len(vectors)
    columns = len(vectors[0])
    dys = []
    dxs = []
    for y in range(by - 1, by + 2):
        for x in range(bx - 1, bx + 2):
            dy, dx = vectors[saturate(y, 0, rows - 1)][saturate(x, 0, columns - 1)]
            dys.append(dy)
            dxs.append(dx)
    return sorted(dys)[4], sorted(dxs)[4]


# Subtraction and the weight loop

def subtract_packet(high, low, valid, weight, energy, step, delay=DELAY, hold=False):
    """One pair packet, per pixel step, with the drain.

    Returns the 256 residuals and the weight and energy after the drain.
    With hold set the weight takes no correction.
    """
    residuals = []
    corrections = []
    for s in range(256 + delay):
        if s < 256:
            product = saturate(rne_shift(weight * low[s], 14), 0, 65535)
            residual = saturate(high[s] - product, -32768, 32767)
            correction = saturate(rne_shift(residual * low[s], 10), -32768, 32767) >> step
            if valid[s]:
                energy = min(4095, energy + (abs(residual) >> 8))
            else:
                correction = 0
            residuals.append(residual)
            corrections.append(correction)

        k = s + 1 - delay
        if 0 <= k <= 255 and valid[k] and not hold:
            weight = saturate(weight + corrections[k], 0, 65535)
    return residuals, weight, energy


# Script entries

def encode_beat(tuser, tlast, tdest, data):
    return (OP_BEAT << 68) | (tuser << 67) | (tlast << 66) | (tdest << 64) | data


def encode_write(address, data, strobe=0xF, error=False):
    return (OP_WRITE << 68) | (int(error) << 48) | (strobe << 44) | (address << 32) | data


def encode_read(address, data, error):
    return (OP_READ << 68) | (int(error) << 48) | (address << 32) | data


def encode_sync(data=0):
    return (OP_SYNC << 68) | data


def encode_output(tuser, tlast, tdest, data):
    return (tuser << 67) | (tlast << 66) | (tdest << 64) | data


def decode_output(word):
    return (word >> 67) & 1, (word >> 66) & 1, (word >> 64) & 3, word & ((1 << 64) - 1)


class Engine:
    # Release 1.1 adds CTRL.weight_hold and release 2.1 CTRL.vector_zero.
    # Release 2.0 has the function of release 1.1.
    def __init__(self, delay=DELAY, tie="length", release="2.1"):
        if release not in ("1.0", "1.1", "2.1"):
            raise ValueError(release)
        self.delay = delay
        self.tie = tie
        self.release = release
        self.log_words = [0] * 256
        self.region_words = [0] * 256
        self.enable = 0
        self.vector_raw = 0
        self.weight_hold = 0
        self.vector_zero = 0
        self.frame = 0
        self.length_error = 0
        self.order_error = 0
        self.outputs = {0: [], 1: [], 2: []}
        self.packet = None
        self.loaded = False
        self.clear_progress()

    def clear_progress(self):
        self.line = 0
        self.unit = 0
        self.pair = 0
        self.waiting_block = None
        self.vectors = {}

    # Frame geometry

    @property
    def width(self):
        return 64 * ((self.frame & 0xF) + 1)

    @property
    def height(self):
        return 64 * (((self.frame >> 16) & 0xF) + 1)

    @property
    def blocks_wide(self):
        return self.width // BLOCK

    @property
    def blocks_high(self):
        return self.height // BLOCK

    @property
    def idle(self):
        return not self.enable

    # Registers

    def write(self, address, data, strobe=0xF):
        """Returns True for SLVERR."""
        address &= 0xFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        if address == CTRL:
            if not strobe & 1:
                return False
            if data & 2 and not self.idle:
                return True
            if data & 2:
                self.clear_progress()
                self.length_error = 0
                self.order_error = 0
            if self.idle:
                self.vector_raw = data >> 2 & 1
                if self.release != "1.0":
                    self.weight_hold = data >> 3 & 1
                if self.release == "2.1":
                    self.vector_zero = data >> 4 & 1
            self.set_enable(data & 1)
            return False

        if address == STATUS:
            if strobe & 1:
                if data & 2:
                    self.length_error = 0
                if data & 4:
                    self.order_error = 0
            return False

        if address == ID:
            return False

        if address == FRAME:
            if not self.idle:
                return True
            merged = (self.frame & ~mask) | (data & mask)
            self.frame = merged & 0x000F000F
            return False

        if LOG_TABLE <= address < REGION_TABLE or REGION_TABLE <= address < 0xC00:
            if not self.idle:
                return True
            table = self.log_words if address < REGION_TABLE else self.region_words
            index = (address & 0x3FF) >> 2
            table[index] = (table[index] & ~mask) | (data & mask)
            return False

        return True

    def read(self, address):
        """Returns (data, SLVERR)."""
        address &= 0xFFC
        if address == CTRL:
            return self.enable | self.vector_raw << 2 | self.weight_hold << 3 | self.vector_zero << 4, False
        if address == STATUS:
            return int(self.idle) | self.length_error << 1 | self.order_error << 2, False
        if address == ID:
            return ID_VALUE, False
        if address == FRAME or LOG_TABLE <= address < 0xC00:
            if not self.idle:
                return 0, True
            if address == FRAME:
                return self.frame, False
            table = self.log_words if address < REGION_TABLE else self.region_words
            return table[(address & 0x3FF) >> 2], False
        return 0, True

    def set_enable(self, value):
        if value and not self.enable:
            self.loaded = False
        if self.enable and not value:
            if self.packet is not None:
                raise ModelError("disabled inside a packet")
            if self.loaded:
                self.write_back()
        self.enable = value

    def sync(self, data=0):
        if self.write(CTRL, data):
            raise ModelError("sync write refused")
        if not self.idle:
            raise ModelError("sync left the engine enabled")

    # Stream input

    def beat(self, tuser, tlast, tdest, data):
        if not self.enable:
            raise ModelError("beat sent while disabled")
        if self.packet is None:
            self.packet = [tdest, tuser, []]
        elif self.packet[0] != tdest:
            raise ModelError("packets interleaved inside a packet")
        self.packet[2].append(data)
        if tlast:
            kind, first, beats = self.packet
            self.packet = None
            if kind == 0:
                self.raw_line(first, beats)
            elif kind == 1:
                self.current_block(first, beats)
            elif kind == 2:
                self.search_window(beats)
            else:
                self.pair_packet(first, beats)

    def check_length(self, beats, nominal):
        if len(beats) != nominal:
            self.length_error = 1
            return False
        return True

    def check_first(self, first, counter):
        if first != (counter == 0):
            self.order_error = 1

    def emit(self, kind, beats, first):
        for m, data in enumerate(beats):
            self.outputs[kind].append(encode_output(int(first), int(m == len(beats) - 1), kind, data))

    def raw_line(self, first, beats):
        nominal = self.width // 4
        self.check_length(beats, nominal)
        self.check_first(first, self.line)
        beats = beats[:nominal] + [0] * (nominal - len(beats))

        counts = [value for word in beats for value in lanes(word)]
        logs = [log_convert(count, self.log_words) for count in counts]
        self.emit(0, pack(logs), self.line == 0)
        self.line = (self.line + 1) % self.height

    def current_block(self, first, beats):
        good = self.check_length(beats, 64)
        if self.waiting_block is not None:
            self.order_error = 1
            self.store_vector(0, 0)
        self.check_first(first, self.unit)
        self.waiting_block = (beats, good)

    def search_window(self, beats):
        good = self.check_length(beats, 240)
        if self.waiting_block is None:
            self.order_error = 1
            return
        block_beats, block_good = self.waiting_block
        self.waiting_block = None
        if not (good and block_good):
            self.store_vector(0, 0)
            return

        current = np.array([value for word in block_beats for value in lanes(word)]).reshape(BLOCK, BLOCK)
        window = np.array([value for word in beats for value in lanes(word)]).reshape(WINDOW, 32)[:, :WINDOW]
        by, bx = divmod(self.unit, self.blocks_wide)
        dy, dx = match_block(current, window, bx, by, self.width, self.height, self.tie)
        self.store_vector(dy, dx)

    # Vector store

    def store_vector(self, dy, dx):
        by, bx = divmod(self.unit, self.blocks_wide)
        self.vectors[(by, bx)] = (dy, dx)
        self.unit = (self.unit + 1) % (self.blocks_wide * self.blocks_high)
        if bx == self.blocks_wide - 1:
            if by >= 1:
                self.send_vector_row(by - 1)
            if by == self.blocks_high - 1:
                self.send_vector_row(by)

    def send_vector_row(self, row):
        grid = [[self.vectors[(y, x)] for x in range(self.blocks_wide)]
                for y in range(max(0, row - 1), min(self.blocks_high, row + 2))]
        local = row - max(0, row - 1)
        words = []
        for bx in range(self.blocks_wide):
            if self.vector_zero:
                dy, dx = 0, 0
            elif self.vector_raw:
                dy, dx = grid[local][bx]
            else:
                dy, dx = smooth_vector(grid, bx, local)
            words.append(vector_word(dy, dx))
        self.emit(2, pack(words), row == 0)

    # Subtraction

    def region_of(self, block):
        by, bx = divmod(block, self.blocks_wide)
        return 16 * (by // 4) + bx // 4, bx, by

    def write_back(self):
        entry = self.region_words[self.region]
        self.region_words[self.region] = (self.energy << 20) | (entry & 0x000F0000) | self.weight
        self.loaded = False

    def pair_packet(self, first, beats):
        self.check_length(beats, 128)
        self.check_first(first, self.pair)
        valid = [True] * min(256, 2 * len(beats)) + [False] * max(0, 256 - 2 * len(beats))
        beats = beats[:128] + [0] * (128 - min(128, len(beats)))

        high = []
        low = []
        for word in beats:
            h0, l0, h1, l1 = lanes(word)
            high += [h0, h1]
            low += [l0, l1]

        region, bx, by = self.region_of(self.pair)
        if bx % 4 == 0 or not self.loaded:
            entry = self.region_words[region]
            self.region = region
            self.weight = entry & 0xFFFF
            self.step = entry >> 16 & 0xF
            self.energy = 0 if (bx % 4 == 0 and by % 4 == 0) else entry >> 20
            self.loaded = True

        residuals, self.weight, self.energy = subtract_packet(
            high, low, valid, self.weight, self.energy, self.step, self.delay, self.weight_hold)
        self.emit(1, pack(residuals), self.pair == 0)

        if bx % 4 == 3:
            self.write_back()
        self.pair = (self.pair + 1) % (self.blocks_wide * self.blocks_high)

    # Script entries

    def apply(self, entry):
        """Apply one script entry. Returns None, or (expected, actual) on a response mismatch."""
        op = entry >> 68
        if op == OP_BEAT:
            self.beat(entry >> 67 & 1, entry >> 66 & 1, entry >> 64 & 3, entry & ((1 << 64) - 1))
        elif op == OP_WRITE:
            error = self.write(entry >> 32 & 0xFFF, entry & 0xFFFFFFFF, entry >> 44 & 0xF)
            if int(error) != entry >> 48 & 1:
                return ("write response", entry >> 48 & 1), ("write response", int(error))
        elif op == OP_READ:
            data, error = self.read(entry >> 32 & 0xFFF)
            expected = (entry & 0xFFFFFFFF, entry >> 48 & 1)
            if expected != (data, int(error)):
                return expected, (data, int(error))
        else:
            self.sync(entry & 0xFFFFFFFF)
        return None


def run_script(entries, **options):
    """Play a script. Returns the engine and the list of response mismatches."""
    engine = Engine(**options)
    mismatches = []
    for number, entry in enumerate(entries):
        result = engine.apply(entry)
        if result is not None:
            mismatches.append((number, result))
    return engine, mismatches


def cycle_estimate(entries):
    """Stream occupancy and matcher cycles, per block of the script."""
    cost = {0: 4, 1: 1, 2: 1, 3: 2}
    stream = {0: 0, 1: 0, 2: 0, 3: 0}
    windows = 0
    for entry in entries:
        if entry >> 68 != OP_BEAT:
            continue
        kind = entry >> 64 & 3
        stream[kind] += cost[kind]
        if entry >> 66 & 1:
            if kind == 3:
                stream[3] += DELAY
            if kind == 2:
                windows += 1
    matcher = 2 * (256 + 120)
    blocks = max(1, windows)
    per_block = {kind: stream[kind] / blocks for kind in stream}
    total = sum(per_block.values())
    return {"blocks": windows, "raw": per_block[0], "block": per_block[1], "window": per_block[2],
            "pair": per_block[3], "stream": total, "matcher": matcher, "estimate": max(total, matcher)}
