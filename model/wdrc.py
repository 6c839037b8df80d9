import math

import numpy as np

from .filterbank import CHANNELS, CLASSES, LEVEL_POINTS, NEIGHBOURS, SECTIONS

BANKS = 4
LANES = 8
BANDS_PER_BANK = 16
WORDS = 512
FRAME_SAMPLES = 32
MIN_INTERVAL = 576
ITERATIONS = 8
SWITCH_DELAY = 2  # frames from a solve to its first applied sample

COEFFICIENT0 = 0
COEFFICIENT1 = 128
STATE = 256
LOG2_WORDS = 384
EXP2_WORDS = 416
TARGET_WORDS = 448
BAND_WORDS = 476
GAIN_WORDS = 492
STAGING_WORDS = 496

APPLIED_MASK = (0xFFFFFFFF << 32) | (0xF << 20)
MASK64 = (1 << 64) - 1

DEFAULT_REGISTERS = {
    "full_solve": 0,
    "solver_step": 0x2000,
    "smoothing": 0x063E,
    "tolerance": 0x0040,
    "loudness": 0x1000,
    "class_low": 0x78006000,
    "class_high": 0x00009000,
}

LOG2_TABLE = [min(round(65536.0 * math.log2(1.0 + m / 128.0)), 65535) for m in range(128)]
EXP2_TABLE = [round(32768.0 * 2.0 ** (m / 128.0)) for m in range(128)]


# PRIMITIVES

def rne(value, shift):
    # Adding half less one plus the kept LSB rounds ties to the even quotient.
    return (value + ((1 << (shift - 1)) - 1) + ((value >> shift) & 1)) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def signed(value, width=16):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def field(word, low, width=16):
    return (word >> low) & ((1 << width) - 1)


def log2q(value, table=LOG2_TABLE):
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    mantissa = ((value << 7) >> exponent) & 127
    return exponent * 1024 + (table[mantissa] >> 6)


def log2q_array(values, table):
    values = np.maximum(values, 0)
    exponent = np.frexp(values.astype(np.float64))[1].astype(np.int64) - 1
    positive = values > 0
    shift = np.where(positive, exponent, 0)
    mantissa = ((values << 7) >> shift) & 127
    return np.where(positive, exponent * 1024 + (table[mantissa] >> 6), 0)


def applied_weights(gain, w0, w1, table=EXP2_TABLE):
    mantissa = table[(gain >> 4) & 127]
    return (gain >> 11) + 8, (mantissa * w0) >> 16, (mantissa * w1) >> 16


def applied_field(ash, a0, a1):
    return ((a1 & 0xFFFF) << 48) | ((a0 & 0xFFFF) << 32) | ((ash & 0xF) << 20)


# MEMORY IMAGES

def pack16(values):
    word = 0
    for position, value in enumerate(values):
        word |= (int(value) & 0xFFFF) << (16 * position)
    return word


def packed_table(entries, per_word):
    return [pack16(entries[n:n + per_word]) for n in range(0, len(entries), per_word)]


def bank_images(fitting):
    bank = fitting.filterbank
    bank64 = []
    bank32 = []
    for b in range(BANKS):
        words = [0] * WORDS
        for i in range(BANDS_PER_BANK):
            channel = BANDS_PER_BANK * b + i
            for s in range(SECTIONS):
                q = 8 * i + s
                b0, b1, b2 = bank.feedforward[channel, s]
                a1, a2 = bank.feedback[channel, s]
                words[COEFFICIENT0 + q] = pack16([b0, b1, b2, a1])
                words[COEFFICIENT1 + q] = (int(a2) & 0xFFFF) | (int(bank.shifts[channel, s]) << 16)
            words[BAND_WORDS + i] = pack16(bank.synthesis[channel])
        bands = slice(BANDS_PER_BANK * b, BANDS_PER_BANK * (b + 1))
        words[LOG2_WORDS:LOG2_WORDS + 32] = packed_table(LOG2_TABLE, 4)
        words[EXP2_WORDS:EXP2_WORDS + 32] = packed_table(EXP2_TABLE, 4)
        words[TARGET_WORDS:TARGET_WORDS + 28] = packed_table(list(fitting.targets[bands].reshape(-1)), 4)
        words[GAIN_WORDS:GAIN_WORDS + 4] = packed_table(list(fitting.gains[bands]), 4)
        bank64.append(words)

        narrow = [0] * WORDS
        for i in range(BANDS_PER_BANK):
            for c in range(CLASSES):
                pairs = fitting.spreading[BANDS_PER_BANK * b + i, c]
                for k in range(0, NEIGHBOURS, 2):
                    narrow[32 * i + 8 * c + k // 2] = pack16(pairs[k:k + 2])
        bank32.append(narrow)
    return bank64, bank32


def restart_images(bank64):
    images = []
    for words in bank64:
        image = list(words)
        exp2 = unpack_table(words, EXP2_WORDS, 128)
        for i in range(BANDS_PER_BANK):
            gain = signed(field(words[GAIN_WORDS + i // 4], 16 * (i % 4)))
            w0 = signed(field(words[BAND_WORDS + i], 0))
            w1 = signed(field(words[BAND_WORDS + i], 16))
            address = COEFFICIENT1 + 8 * i + 7
            applied = applied_field(*applied_weights(gain, w0, w1, exp2))
            image[address] = (image[address] & ~APPLIED_MASK & MASK64) | applied
        for address in range(STATE, STATE + 128):
            image[address] = 0
        for address in range(STAGING_WORDS, WORDS):
            image[address] = 0
        images.append(image)
    return images


def unpack_table(words, base, count, sign=False):
    entries = [field(words[base + m // 4], 16 * (m % 4)) for m in range(count)]
    return [signed(v) for v in entries] if sign else entries


# BLOCK

class Block:
    def __init__(self, bank64, bank32, registers=None, switch_delay=SWITCH_DELAY):
        registers = dict(DEFAULT_REGISTERS, **(registers or {}))
        self.full_solve = registers["full_solve"] & 1
        self.step = registers["solver_step"] & 0xFFFF
        self.smoothing = registers["smoothing"] & 0xFFFF
        self.tolerance = registers["tolerance"] & 0xFFFF
        self.loudness = registers["loudness"] & 0xFFFF
        self.limits = (field(registers["class_low"], 0), field(registers["class_low"], 16),
                       field(registers["class_high"], 0))
        self.switch_delay = switch_delay
        self.decode(bank64, bank32)
        self.restart()

    def decode(self, bank64, bank32):
        tables = {tuple(unpack_table(w, LOG2_WORDS, 128)) for w in bank64}
        exp2 = {tuple(unpack_table(w, EXP2_WORDS, 128)) for w in bank64}
        if len(tables) != 1 or len(exp2) != 1:
            raise ValueError("the LOG2 and EXP2 copies of the four banks differ")
        self.log2_table = list(tables.pop())
        self.exp2_table = list(exp2.pop())
        self.log2_array = np.array(self.log2_table, dtype=np.int64)
        self.exp2_array = np.array(self.exp2_table, dtype=np.int64)

        self.feedforward = np.zeros((SECTIONS, 3, CHANNELS), dtype=np.int64)
        self.shifts = np.zeros((SECTIONS, CHANNELS), dtype=np.int64)
        self.feedback = np.zeros((SECTIONS, 2, CHANNELS), dtype=np.int64)
        self.synthesis = np.zeros((CHANNELS, 2), dtype=np.int64)
        self.targets = np.zeros((CHANNELS, LEVEL_POINTS), dtype=np.int64)
        self.gains = np.zeros(CHANNELS, dtype=np.int64)
        self.spreading = np.zeros((CHANNELS, CLASSES, NEIGHBOURS), dtype=np.int64)
        for b, words in enumerate(bank64):
            targets = unpack_table(words, TARGET_WORDS, BANDS_PER_BANK * LEVEL_POINTS, sign=True)
            gains = unpack_table(words, GAIN_WORDS, BANDS_PER_BANK, sign=True)
            for i in range(BANDS_PER_BANK):
                channel = BANDS_PER_BANK * b + i
                for s in range(SECTIONS):
                    word0 = words[COEFFICIENT0 + 8 * i + s]
                    word1 = words[COEFFICIENT1 + 8 * i + s]
                    for n in range(3):
                        self.feedforward[s, n, channel] = signed(field(word0, 16 * n))
                    self.feedback[s, 0, channel] = signed(field(word0, 48))
                    self.feedback[s, 1, channel] = signed(field(word1, 0))
                    self.shifts[s, channel] = field(word1, 16, 4)
                self.synthesis[channel] = [signed(field(words[BAND_WORDS + i], 0)),
                                           signed(field(words[BAND_WORDS + i], 16))]
                self.targets[channel] = targets[LEVEL_POINTS * i:LEVEL_POINTS * (i + 1)]
                self.gains[channel] = gains[i]
                for c in range(CLASSES):
                    for k in range(NEIGHBOURS):
                        word = bank32[b][32 * i + 8 * c + k // 2]
                        self.spreading[channel, c, k] = signed(field(word, 16 * (k % 2)))

        self.sections = [(*self.feedforward[s], *self.feedback[s], self.shifts[s]) for s in range(SECTIONS)]

        bands = np.arange(CHANNELS)[:, None]
        self.neighbours = bands - 8 + np.arange(NEIGHBOURS)[None, :]
        self.valid = (self.neighbours >= 0) & (self.neighbours < CHANNELS)
        self.neighbours = np.where(self.valid, self.neighbours, 0)

    def restart(self):
        self.history = np.zeros((SECTIONS + 1, 2, CHANNELS), dtype=np.int64)  # y[n-1], y[n-2] per row
        self.energy = np.zeros(CHANNELS, dtype=np.int64)
        self.samples = 0
        self.gamma = self.gains.copy()
        self.smoothed = self.gains.copy()
        self.applied = self.weights(self.smoothed)
        self.pending = {}
        self.solves = []
        self.section_peak = np.zeros((SECTIONS, CHANNELS), dtype=np.int64)
        self.section_saturations = np.zeros(SECTIONS, dtype=np.int64)
        self.energy_peak = np.zeros(CHANNELS, dtype=np.int64)
        self.peaks = {"lane": 0, "total": 0, "spreading": 0}
        self.output_saturations = 0

    def weights(self, gains):
        values = [applied_weights(int(g), int(w0), int(w1), self.exp2_table)
                  for g, (w0, w1) in zip(gains, self.synthesis)]
        return np.array(values, dtype=np.int64).T  # ash, a0, a1

    # SAMPLE PASS

    def process(self, sample):
        frame = self.samples // FRAME_SAMPLES
        if self.samples % FRAME_SAMPLES == 0 and frame in self.pending:
            self.applied = self.pending.pop(frame)

        x = np.full(CHANNELS, int(sample) << 8, dtype=np.int64)
        history = self.history
        for s, (b0, b1, b2, a1, a2, shift) in enumerate(self.sections):
            inputs = history[s]
            outputs = history[s + 1]
            accumulator = ((b0 * x) >> shift) + ((b1 * inputs[0]) >> shift) + ((b2 * inputs[1]) >> shift)
            accumulator -= a1 * outputs[0] + a2 * outputs[1]
            np.maximum(self.section_peak[s], np.abs(accumulator), out=self.section_peak[s])
            rounded = rne(accumulator, 14)
            y = np.minimum(np.maximum(rounded, -(1 << 23)), (1 << 23) - 1)
            self.section_saturations[s] += np.count_nonzero(y != rounded)
            inputs[1] = inputs[0]
            inputs[0] = x
            x = y
        outputs = history[SECTIONS]
        previous = outputs[0].copy()
        outputs[1] = outputs[0]
        outputs[0] = x

        # band energy
        high = x >> 8
        low = x & 255
        self.energy += x * high + rne(x * low, 8)
        np.maximum(self.energy_peak, self.energy, out=self.energy_peak)

        # synthesis
        ash, a0, a1 = self.applied
        terms = ((a0 * x) << ash) + ((a1 * previous) << ash)
        lanes = terms.reshape(LANES, CHANNELS // LANES).sum(axis=1)
        total = int(lanes.sum())
        self.peaks["lane"] = max(self.peaks["lane"], int(np.abs(lanes).max()))
        self.peaks["total"] = max(self.peaks["total"], abs(total))
        rounded = rne(total, 30)
        out = sat(rounded, 16)
        self.output_saturations += int(out != rounded)

        self.samples += 1
        if self.samples % FRAME_SAMPLES == 0:
            energies = self.energy.copy()
            self.energy[:] = 0
            self.solve(energies, self.samples // FRAME_SAMPLES - 1)
        return out

    # SOLVER

    def target(self, band, level):
        table = self.targets[band]
        if level < 16384:
            return int(table[0])
        if level >= 16384 + 4096 * (LEVEL_POINTS - 1):
            return int(table[LEVEL_POINTS - 1])
        p = (level - 16384) >> 12
        r = (level - 16384) & 4095
        return int(table[p]) + (((int(table[p + 1]) - int(table[p])) * r) >> 12)

    def solve(self, energies, frame):
        levels = log2q_array(energies, self.log2_array)
        classes = sum((levels >= limit).astype(np.int64) for limit in self.limits)
        targets = np.array([self.target(i, int(levels[i])) for i in range(CHANNELS)], dtype=np.int64)
        weights = np.where(self.valid, self.spreading[np.arange(CHANNELS), classes, :], 0)
        gamma = self.gamma
        record = {"frame": frame, "levels": levels, "classes": classes, "targets": targets,
                  "errors": [], "gamma": []}

        for _ in range(ITERATIONS):
            gained = levels + gamma
            block = int((gained >> 10).max())
            # Shifts of 40 or more clear a 23-bit value, and numpy needs shifts below 64.
            shift = np.minimum(block - (gained >> 10), 40)
            excitation = (self.exp2_array[(gained >> 3) & 127] << 7) >> shift
            spread = np.sum(weights * excitation[self.neighbours], axis=1)
            self.peaks["spreading"] = max(self.peaks["spreading"], int(np.abs(spread).max()))
            loudness = log2q_array(spread, self.log2_array) + (block - 37) * 1024
            errors = targets - ((self.loudness * loudness) >> 14)
            gamma = np.clip(gamma + ((errors * self.step) >> 15), -16384, 16383)
            record["errors"].append(errors)
            record["gamma"].append(gamma)
            if not self.full_solve and int(np.abs(errors).max()) < self.tolerance:
                break

        self.gamma = gamma
        self.smoothed = self.smoothed + (((gamma - self.smoothed) * self.smoothing) >> 15)
        record["iterations"] = len(record["errors"])
        record["smoothed"] = self.smoothed
        self.solves.append(record)
        self.pending[frame + self.switch_delay] = self.weights(self.smoothed)


# STREAM

def accept(offered):
    time = 0
    last = None
    accepted = []
    for index, (gap, sample) in enumerate(offered):
        time += gap
        if last is None or time - last >= MIN_INTERVAL:
            last = time
            accepted.append((index, sample))
    return accepted


def run(bank64, bank32, registers, offered, switch_delay=SWITCH_DELAY):
    block = Block(bank64, bank32, registers, switch_delay)
    outputs = [(index, block.process(sample)) for index, sample in accept(offered)]
    return outputs, block
