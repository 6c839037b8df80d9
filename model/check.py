import copy
import math
import sys
from fractions import Fraction

import numpy as np

from .filterbank import CHANNELS, DB_PER_LOG2_AMPLITUDE, SECTIONS, WEIGHT_ONE, make_fittings, prescribed_gain_db
from .gen_cases import early_gaps, shaped_noise, speech_like, tone
from .wdrc import (COEFFICIENT0, DEFAULT_REGISTERS, EXP2_TABLE, FRAME_SAMPLES, LOG2_TABLE, Block, accept,
                   applied_weights, bank_images, log2q, log2q_array, restart_images, rne, run, sat)

RNG = np.random.default_rng(2024)


# PRIMITIVES

def exact_rne(value, shift):
    return round(Fraction(value, 1 << shift))


def check_rne(function):
    ties = [(5, 1), (7, 1), (-5, 1), (-7, 1), (6, 2), (10, 2), (-6, 2), (-10, 2), (3 << 13, 14), (1 << 13, 14),
            (-(1 << 13), 14), (-(3 << 13), 14), (1 << 29, 30), (3 << 29, 30)]
    values = [(int(v), n) for n in (1, 8, 14, 30) for v in RNG.integers(-(1 << 50), 1 << 50, 400)]
    wrong = [(v, n) for v, n in ties + values if function(v, n) != exact_rne(v, n)]
    array = RNG.integers(-(1 << 43), 1 << 43, 1000)
    vector = function(array, 14)
    wrong += [(int(v), 14) for v, r in zip(array, vector) if r != exact_rne(int(v), 14)]
    return not wrong, f"{len(ties) + len(values) + len(array)} values, {len(wrong)} wrong"


def check_sat(function):
    cases = [((1 << 23), 24, (1 << 23) - 1), ((1 << 23) - 1, 24, (1 << 23) - 1), (-(1 << 23), 24, -(1 << 23)),
             (-(1 << 23) - 1, 24, -(1 << 23)), (40000, 16, 32767), (-40000, 16, -32768), (123, 16, 123)]
    wrong = [c for c in cases if function(c[0], c[1]) != c[2]]
    return not wrong, f"{len(cases)} cases, {len(wrong)} wrong"


def check_energy_split(function):
    y = RNG.integers(-(1 << 23), 1 << 23, 5000)
    y[:4] = [-(1 << 23), (1 << 23) - 1, -1, 255]
    split = y * (y >> 8) + function(y * (y & 255), 8)
    exact = np.array([exact_rne(int(v) * int(v), 8) for v in y])
    wrong = int(np.count_nonzero(split != exact))
    return wrong == 0, f"{len(y)} values, {wrong} differ from rne(y*y, 8)"


def check_log2q(function):
    # Truncating the mantissa to 7 bits and LOG2 to 10 fraction bits loses at
    # most log2(1 + 1/128) + 1/1024 + 1/2048.
    bound = math.log2(1.0 + 1.0 / 128.0) + 1.0 / 1024.0 + 1.0 / 2048.0
    values = [int(v) for v in RNG.integers(1, 1 << 44, 3000)] + [1 << k for k in range(44)] + [3, 255, 256, 257]
    values += [int(v) for v in RNG.integers(1, 1 << 12, 500)]
    worst = 0.0
    wrong = 0
    for v in values:
        difference = math.log2(v) - function(v) / 1024.0
        worst = max(worst, abs(difference))
        wrong += not -1e-12 <= difference <= bound
    vector = log2q_array(np.array(values, dtype=np.int64), np.array(LOG2_TABLE))
    wrong += sum(int(a) != function(v) for a, v in zip(vector, values))
    wrong += function(0) != 0
    return wrong == 0, f"{len(values)} values, largest error {worst:.5f} of bound {bound:.5f}, {wrong} wrong"


def check_tables(log2_table, exp2_table):
    log_error = max(abs(log2_table[m] - 65536.0 * math.log2(1.0 + m / 128.0)) for m in range(128))
    exp_error = max(abs(exp2_table[m] - 32768.0 * 2.0 ** (m / 128.0)) for m in range(128))
    ok = log_error <= 0.5 and exp_error <= 0.5 and len(log2_table) == len(exp2_table) == 128
    return ok, f"LOG2 error {log_error:.3f} LSB, EXP2 error {exp_error:.3f} LSB"


def check_excitation(exp2_table):
    # X[j] against 2^22 * 2^(v/1024 - B) with v truncated to 1/128 before EXP2.
    worst = 0.0
    for _ in range(2000):
        v = int(RNG.integers(-16384, 62000))
        block = (v >> 10) + int(RNG.integers(0, 6))
        x = (exp2_table[(v >> 3) & 127] << 7) >> (block - (v >> 10))
        ideal = 2.0 ** 22 * 2.0 ** (v / 1024.0 - block)
        relative = abs(x - ideal) / ideal
        worst = max(worst, relative)
    bound = 2.0 ** (1.0 / 128.0) - 1.0 + 2.0 ** -15 + 2.0 ** -17
    return worst <= bound, f"largest relative error {worst:.5f} of bound {bound:.5f}"


# FILTERBANK

def section_values(block):
    feedforward = block.feedforward / 2.0 ** (14 + block.shifts[:, None, :])
    feedback = block.feedback / 2.0 ** 14
    return feedforward, feedback


def float_filter(block, samples):
    feedforward, feedback = section_values(block)
    state = np.zeros((SECTIONS + 1, 2, CHANNELS))
    outputs = np.zeros((len(samples), CHANNELS))
    for n, sample in enumerate(samples):
        x = np.full(CHANNELS, sample * 256.0)
        for s in range(SECTIONS):
            b0, b1, b2 = feedforward[s]
            a1, a2 = feedback[s]
            y = b0 * x + b1 * state[s, 0] + b2 * state[s, 1] - a1 * state[s + 1, 0] - a2 * state[s + 1, 1]
            state[s, 1] = state[s, 0]
            state[s, 0] = x
            x = y
        state[SECTIONS, 1] = state[SECTIONS, 0]
        state[SECTIONS, 0] = x
        outputs[n] = x
    return outputs


def error_bound(block, length=1 << 16):
    # Each section adds at most 0.5 LSB of rounding plus three floors of
    # 2^-14 LSB. That error passes the section's own feedback and every later
    # section, so it is weighted by the L1 norm of that impulse response, taken
    # from a 65,536-point inverse FFT (the slowest channel decays well within it).
    feedforward, feedback = section_values(block)
    z = np.exp(-2j * np.pi * np.arange(length) / length)[None, :]
    bound = np.zeros(CHANNELS)
    tail = np.ones((CHANNELS, length), dtype=complex)
    for s in reversed(range(SECTIONS)):
        a1 = feedback[s, 0][:, None]
        a2 = feedback[s, 1][:, None]
        denominator = 1.0 + z * (a1 + z * a2)
        norm = np.abs(np.fft.ifft(tail / denominator, axis=1).real).sum(axis=1)
        bound += (0.5 + 3.0 / 16384.0) * norm
        b0, b1, b2 = (feedforward[s, n][:, None] for n in range(3))
        tail = tail * (b0 + z * (b1 + z * b2)) / denominator
    return bound


def filter_outputs(bank64, bank32, samples):
    block = Block(bank64, bank32, {"solver_step": 0})
    outputs = np.zeros((len(samples), CHANNELS), dtype=np.int64)
    for n, sample in enumerate(samples):
        block.process(sample)
        outputs[n] = block.history[SECTIONS, 0]
    return outputs, block


def check_filter(bank64, bank32, reference, bound):
    samples = [a + b for a, b in zip(shaped_noise(1024, 31, -12.0), tone(1024, 1000.0, 3000.0))]
    outputs, block = filter_outputs(bank64, bank32, samples)
    error = np.abs(outputs - reference).max(axis=0)
    margin = error / bound
    saturations = int(block.section_saturations.sum())
    worst = int(margin.argmax())
    ok = bool(np.all(error <= bound)) and saturations == 0
    return ok, (f"worst channel {worst} with {error[worst]:.1f} LSB against a bound of {bound[worst]:.1f} LSB, "
                f"largest error {error.max():.1f} LSB, section saturations {saturations}")


def check_design(bank):
    unstable = []
    peaks = []
    for c in range(CHANNELS):
        for s in range(SECTIONS):
            a1, a2 = (int(v) for v in bank.feedback[c, s])
            if not (abs(a2) < 16384 and abs(a1) < 16384 + a2):
                unstable.append((c, s))
        grid = np.concatenate([np.linspace(0.0, 16000.0, 16001),
                               np.linspace(max(bank.centres[c] - 500.0, 0.0), bank.centres[c] + 500.0, 4001)])
        peaks.append(max(np.abs(bank.channel_response(c, grid, k)).max() for k in range(1, SECTIONS + 1)))
    fields = bool(np.all(np.abs(bank.feedforward) <= 32767) and np.all(bank.shifts >= 0) and
                  np.all(bank.shifts <= 15) and np.all(np.abs(bank.synthesis) < WEIGHT_ONE))
    ok = not unstable and max(peaks) <= 0.99 and fields and bank.design_error.max() < 0.05
    return ok, (f"unstable sections {len(unstable)}, largest partial-cascade peak {max(peaks):.4f}, "
                f"largest response error after quantisation {100 * bank.design_error.max():.2f}%")


WIDTHS = {"section": 41, "energy": 44, "lane": 59, "total": 62, "spreading": 43}


def check_widths(bank64, bank32, widths=WIDTHS):
    # Full-scale noise and a full-scale low tone drive the accumulators hardest.
    samples = [int(v) for v in RNG.choice([-32768, 32767], 640)] + tone(640, 92.0, 32767.0)
    _, block = run(bank64, bank32, DEFAULT_REGISTERS, [(576, v) for v in samples])
    peaks = {"section": int(block.section_peak.max()), "energy": int(block.energy_peak.max()),
             "lane": block.peaks["lane"], "total": block.peaks["total"], "spreading": block.peaks["spreading"]}
    limits = {name: (peaks[name], 1 << widths[name]) for name in widths}
    ok = all(value < limit for value, limit in limits.values())
    detail = ", ".join(f"{name} 2^{math.log2(max(value, 1)):.2f} of 2^{int(math.log2(limit))}"
                       for name, (value, limit) in limits.items())
    return ok, detail


# SOLVER

def broadband_energies(level):
    return np.full(CHANNELS, int(round(2.0 ** (level / 1024.0))), dtype=np.int64)


def check_solver(fitting, bank64, bank32, registers, level=20480):
    # A constant broadband input at one of the table levels must drive the
    # loss fitting to its prescribed gains, with the error falling on the way.
    block = Block(bank64, bank32, registers)
    energies = broadband_energies(level)
    for frame in range(40):
        block.solve(energies, frame)
    first = [int(np.abs(e).max()) for e in block.solves[0]["errors"]]
    last = int(np.abs(block.solves[-1]["errors"][-1]).max())
    falling = all(b <= a for a, b in zip(first, first[1:])) and first[-1] < first[0] and last < first[-1]
    peaks = np.array([fitting.filterbank.peak_frequency(c) for c in range(CHANNELS)])
    prescribed = prescribed_gain_db(peaks, level) / DB_PER_LOG2_AMPLITUDE * 2048.0
    deviation = float(np.abs(block.gamma - prescribed).max()) / 2048.0 * DB_PER_LOG2_AMPLITUDE
    ok = falling and last < registers["tolerance"] and deviation < 0.3
    return ok, (f"max |err| {first[0]} -> {first[-1]} in the first solve, {last} after 40 solves, "
                f"gains within {deviation:.3f} dB of the prescription")


def check_late_switch(bank64, bank32, delay=3):
    # Solve 0 enters at frame 2 when the switch is on time and at frame 3 when
    # it is a frame late, so frames 0 and 1 agree and frame 2 must not.
    samples = speech_like(4 * FRAME_SAMPLES, 150.0, 21, -20.0)
    offered = [(576, v) for v in samples]
    on_time, _ = run(bank64, bank32, DEFAULT_REGISTERS, offered)
    late, _ = run(bank64, bank32, DEFAULT_REGISTERS, offered, switch_delay=delay)
    differ = [sum(a != b for a, b in zip(on_time[FRAME_SAMPLES * f:FRAME_SAMPLES * (f + 1)],
                                         late[FRAME_SAMPLES * f:FRAME_SAMPLES * (f + 1)])) for f in range(4)]
    ok = differ[0] == 0 and differ[1] == 0 and differ[2] > 0 and differ[3] > 0
    return ok, f"samples differing per frame {differ}"


# IMAGES AND STREAM

def check_images(fitting, bank64, bank32):
    block = Block(bank64, bank32)
    bank = fitting.filterbank
    fields = {"b": (block.feedforward, bank.feedforward.transpose(1, 2, 0)),
              "a": (block.feedback, bank.feedback.transpose(1, 2, 0)), "sh": (block.shifts, bank.shifts.T),
              "w": (block.synthesis, bank.synthesis), "P": (block.targets, fitting.targets),
              "gains": (block.gains, fitting.gains), "W": (block.spreading, fitting.spreading)}
    mismatched = [name for name, (decoded, designed) in fields.items() if not np.array_equal(decoded, designed)]
    restarted = restart_images(bank64)
    changed = [(b, a) for b in range(4) for a in range(512) if restarted[b][a] != bank64[b][a]]
    sections7 = all(128 <= a < 256 and (a - 128) % 8 == 7 for _, a in changed)
    ash, a0, a1 = applied_weights(int(fitting.gains[17]), *map(int, bank.synthesis[17]))
    word = restarted[1][128 + 8 * 1 + 7]
    decoded = ((word >> 20) & 15, ((word >> 32) & 0xFFFF), (word >> 48) & 0xFFFF)
    restart_ok = sections7 and decoded == (ash & 15, a0 & 0xFFFF, a1 & 0xFFFF) and len(changed) > 0
    unity = applied_weights(0, 32767, 0) == (8, 16383, 0)
    ok = not mismatched and restart_ok and unity
    return ok, (f"fields not matching the fitting {mismatched}, restart changes {len(changed)} words, "
                f"all section-7 applied weights {restart_ok}")


def check_acceptance(function):
    gaps = [1, 576, 575, 1, 300, 276, 300, 300, 1, 575, 577]
    expected = [0, 1, 3, 5, 7, 9, 10]
    got = [index for index, _ in function([(gap, 0) for gap in gaps])]
    pattern = early_gaps(100)
    accepted = len(function([(gap, 0) for gap in pattern]))
    return got == expected, f"accepted {got}, {accepted} of 100 in the early-sample pattern"


def accept_after_offered(offered):
    return [(index, sample) for index, (gap, sample) in enumerate(offered) if index == 0 or gap >= 576]


# HARNESS

def main():
    fittings = make_fittings()
    fitting = fittings["loss"]
    bank64, bank32 = bank_images(fitting)
    samples = [a + b for a, b in zip(shaped_noise(1024, 31, -12.0), tone(1024, 1000.0, 3000.0))]
    reference_block = Block(bank64, bank32)
    reference = float_filter(reference_block, samples)
    bound = error_bound(reference_block)

    corrupted = [list(words) for words in bank64]
    corrupted[2][COEFFICIENT0 + 8 * 8 + 5] += 1 << 48  # one LSB of a1, channel 40 section 5
    wrong_target = [list(words) for words in bank64]
    wrong_target[0][450] ^= 1 << 8  # target P[1][1]

    unstable = copy.deepcopy(fitting.filterbank)
    unstable.feedback[5, 1, 1] = 16384  # a2 of channel 5 section 1 on the unit circle

    def floor_shift(value, shift):
        return value >> shift

    def truncated_log2q(value):
        return log2q(value) - (1 if value > 4096 else 0) * 40

    def half_away(value, shift):
        return (value + (1 << (shift - 1))) >> shift

    checks = [
        ("rne against exact rounding", lambda: check_rne(rne), lambda: check_rne(half_away)),
        ("saturation", lambda: check_sat(sat), lambda: check_sat(lambda v, w: v)),
        ("energy split", lambda: check_energy_split(rne), lambda: check_energy_split(floor_shift)),
        ("log2q against math.log2", lambda: check_log2q(log2q), lambda: check_log2q(truncated_log2q)),
        ("LOG2 and EXP2 tables", lambda: check_tables(LOG2_TABLE, EXP2_TABLE),
         lambda: check_tables(LOG2_TABLE, [e + (m == 64) for m, e in enumerate(EXP2_TABLE)])),
        ("solver excitation", lambda: check_excitation(EXP2_TABLE),
         lambda: check_excitation([e - 200 for e in EXP2_TABLE])),
        ("filter against float simulation", lambda: check_filter(bank64, bank32, reference, bound),
         lambda: check_filter(corrupted, bank32, reference, bound)),
        ("design after quantisation", lambda: check_design(fitting.filterbank), lambda: check_design(unstable)),
        ("accumulator widths", lambda: check_widths(bank64, bank32),
         lambda: check_widths(bank64, bank32, dict(WIDTHS, energy=41))),
        ("solver convergence", lambda: check_solver(fitting, bank64, bank32, DEFAULT_REGISTERS),
         lambda: check_solver(fitting, wrong_target, bank32, DEFAULT_REGISTERS)),
        ("gain switch at frame f+2", lambda: check_late_switch(bank64, bank32),
         lambda: check_late_switch(bank64, bank32, delay=2)),
        ("memory images", lambda: check_images(fitting, bank64, bank32),
         lambda: check_images(fittings["flat"], bank64, bank32)),
        ("sample acceptance", lambda: check_acceptance(accept), lambda: check_acceptance(accept_after_offered)),
    ]
    failures = 0
    for name, good, bad in checks:
        ok, detail = good()
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        failures += not ok
        if bad is not None:
            caught, detail = bad()
            print(f"{'PASS' if not caught else 'FAIL'}  {name} rejects a wrong input: {detail}")
            failures += bool(caught)
    print(f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
