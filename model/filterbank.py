import math
from dataclasses import dataclass

import numpy as np

SAMPLE_RATE = 32000.0
CHANNELS = 64
SECTIONS = 8
LOWEST_CENTRE = 100.0
CHANNEL_SPACING = 0.5  # ERB-rate units
BANDWIDTH = 1.019  # gammatone bandwidth in ERB
CHIRP = -1.0  # gammachirp asymmetry c
PEAK_LIMIT = 0.97  # peak gain of every partial cascade
FEEDBACK_ONE = 1 << 14
WEIGHT_ONE = 1 << 15
WEIGHT_LIMIT = 0.98
FLAT_LOW = 200.0
FLAT_HIGH = 8000.0

LEVEL_POINTS = 7
LEVEL_BASE = 16384
LEVEL_STEP = 4096
CLASSES = 4
NEIGHBOURS = 16
DEFAULT_LOUDNESS = 0x1000
DEFAULT_CLASS_LIMITS = (0x6000, 0x7800, 0x9000)
DB_PER_LOG2_AMPLITUDE = 20.0 * math.log10(2.0)

UPWARD_SLOPE_DB = (11.0, 8.0, 6.0, 4.5)  # masker below the band, per class
DOWNWARD_SLOPE_DB = 12.0  # masker above the band
CENTRE_WEIGHT = 0.5


def erb_rate(frequency):
    return 21.4 * np.log10(1.0 + 0.00437 * np.asarray(frequency, dtype=float))


def erb_rate_inverse(rate):
    return (10.0 ** (np.asarray(rate, dtype=float) / 21.4) - 1.0) / 0.00437


def erb_width(frequency):
    return 24.7 * (1.0 + 0.00437 * np.asarray(frequency, dtype=float))


def centre_frequencies():
    return erb_rate_inverse(erb_rate(LOWEST_CENTRE) + CHANNEL_SPACING * np.arange(CHANNELS))


# FLOAT DESIGN

def gammatone_sections(centre):
    # Impulse-invariant fourth-order gammatone split into four resonators,
    # the one with its zero nearest z = 1 last.
    period = 1.0 / SAMPLE_RATE
    decay = math.exp(-2.0 * math.pi * BANDWIDTH * float(erb_width(centre)) * period)
    angle = 2.0 * math.pi * centre * period
    denominator = np.array([1.0, -2.0 * math.cos(angle) * decay, decay * decay])
    sections = []
    for sine_sign, root_sign in ((1.0, 1.0), (-1.0, 1.0), (-1.0, -1.0), (1.0, -1.0)):
        root = math.sqrt(3.0 + root_sign * 2.0 ** 1.5)
        middle = -(math.cos(angle) + sine_sign * root * math.sin(angle)) * decay * period
        sections.append((np.array([period, middle, 0.0]), denominator.copy()))
    return sections


def compensation_sections(centre):
    # Asymmetric compensation filter of the gammachirp, four pole-zero pairs
    # after Irino and Unoki, unit gain at the asymptotic frequency.
    width = BANDWIDTH * float(erb_width(centre))
    p0 = 2.0
    p1 = 1.7818 * (1.0 - 0.0791 * BANDWIDTH) * (1.0 - 0.1655 * abs(CHIRP))
    p2 = 0.5689 * (1.0 - 0.1620 * BANDWIDTH) * (1.0 - 0.0857 * abs(CHIRP))
    p4 = 1.0724
    delay = np.exp(-1j * 2.0 * math.pi * centre / SAMPLE_RATE) ** np.arange(3)
    sections = []
    for k in range(4):
        radius = math.exp(-p1 * (p0 / p4) ** k * 2.0 * math.pi * width / SAMPLE_RATE)
        shift = (p0 * p4) ** k * p2 * CHIRP * width
        pole_angle = 2.0 * math.pi * max(centre + shift, 0.0) / SAMPLE_RATE
        zero_angle = 2.0 * math.pi * max(centre - shift, 0.0) / SAMPLE_RATE
        denominator = np.array([1.0, -2.0 * radius * math.cos(pole_angle), radius * radius])
        numerator = np.array([1.0, -2.0 * radius * math.cos(zero_angle), radius * radius])
        numerator *= abs(np.dot(denominator, delay) / np.dot(numerator, delay))
        sections.append((numerator, denominator))
    return sections


def section_response(numerator, a1, a2, inverse_z):
    value = numerator[0] + inverse_z * (numerator[1] + inverse_z * numerator[2])
    return value / (1.0 + inverse_z * (a1 + inverse_z * a2))


def inverse_z(frequency):
    return np.exp(-2j * np.pi * np.asarray(frequency, dtype=float) / SAMPLE_RATE)


# QUANTISATION

def is_stable(a1, a2, margin=0):
    return abs(a2) < FEEDBACK_ONE - margin and abs(a1) < FEEDBACK_ONE + a2 - margin


def relative_error(reference, response):
    gain = np.real(np.vdot(response, reference)) / np.real(np.vdot(response, response))
    return float(np.sum(np.abs(gain * response - reference) ** 2) / np.sum(np.abs(reference) ** 2))


def design_grid(centre, points=240):
    width = float(erb_width(centre))
    return inverse_z(np.linspace(max(centre - 3.0 * width, 1.0), centre + 3.0 * width, points))


def peak_grid(centre, step=1.0, points=4001):
    # The compensation poles of low channels sit near DC, so the fine grid
    # starts at 0 Hz.
    width = float(erb_width(centre))
    local = np.linspace(0.0, centre + 5.0 * width, points)
    return np.concatenate([np.arange(0.0, SAMPLE_RATE / 2.0 + step, step), local])


def coordinate_descent(parameters, respond, evaluate, valid, acceptable=None):
    # Greedy integer search: keep any single-word step of 1 or 2 that lowers
    # the error by 0.1% or more. The costly acceptance test runs only on
    # improvements.
    responses = np.array([respond(parameters, k) for k in range(len(parameters))])
    total = responses.prod(axis=0)
    best = evaluate(total)
    improved = True
    while improved:
        improved = False
        for index in np.ndindex(parameters.shape):
            k = index[0]
            others = total / responses[k]
            for step in (-2, -1, 1, 2):
                trial = parameters.copy()
                trial[index] += step
                if not valid(trial, index):
                    continue
                response = respond(trial, k)
                error = evaluate(others * response)
                if error < best * (1.0 - 1e-3) and (acceptable is None or acceptable(trial, k)):
                    best, parameters, improved = error, trial, True
                    responses[k] = response
                    total = others * response
    return parameters, best


def quantise_feedforward(numerators, feedback, centre):
    # The DC gain of a compensation section with its poles near DC rests on a
    # sum of three coefficients of a few LSB, so plain rounding can raise a
    # partial-cascade peak by 10%. Each coefficient is rounded up or down,
    # whichever of the eight choices keeps the peak below the limit and closest
    # to it.
    grid = inverse_z(peak_grid(centre))
    partial = np.ones(grid.shape, dtype=complex)
    coefficients = np.zeros((len(numerators), 3), dtype=np.int64)
    shifts = np.zeros(len(numerators), dtype=np.int64)
    for k, numerator in enumerate(numerators):
        a1, a2 = feedback[k] / FEEDBACK_ONE
        trial = partial * section_response(numerator, a1, a2, grid)
        scaled = numerator * PEAK_LIMIT / np.abs(trial).max()
        largest = np.abs(scaled).max()
        if round(largest * FEEDBACK_ONE) > 32767:
            raise ValueError(f"feed-forward coefficient {largest:.4f} of section {k} at {centre:.1f} Hz exceeds 2")
        shift = 0
        while shift < 15 and round(largest * 2.0 ** (15 + shift)) <= 32767:
            shift += 1
        exact = scaled * 2.0 ** (14 + shift)
        best = None
        for choice in np.ndindex(2, 2, 2):
            words = np.where(np.array(choice) == 1, np.ceil(exact), np.floor(exact)).astype(np.int64)
            if np.any(np.abs(words) > 32767) or np.any((exact == 0) & (words != 0)):
                continue
            response = partial * section_response(words / 2.0 ** (14 + shift), a1, a2, grid)
            peak = np.abs(response).max()
            if peak <= PEAK_LIMIT + 0.01 and (best is None or peak > best[0]):
                best = (peak, words, response)
        if best is None:
            raise ValueError(f"no rounding of section {k} at {centre:.1f} Hz keeps the partial peak")
        coefficients[k] = best[1]
        shifts[k] = shift
        partial = best[2]
    return coefficients, shifts


def quantise_channel(sections, centre):
    # Rounding each coefficient on its own moves the poles and zeros of the
    # narrow low channels by several hertz, so the integer words of a channel
    # are searched jointly for the best match of the complex response over
    # +-3 ERB: first the feedback words, then every word with the feed-forward
    # scaling fixed and the partial-cascade peaks kept below 0.985.
    grid = design_grid(centre)
    reference = np.prod([section_response(n, d[1], d[2], grid) for n, d in sections], axis=0)

    def error_of(response):
        return relative_error(reference, response)

    feedback = np.array([[round(d[1] * FEEDBACK_ONE), round(d[2] * FEEDBACK_ONE)] for _, d in sections])

    def feedback_response(words, k):
        return section_response(sections[k][0], words[k, 0] / FEEDBACK_ONE, words[k, 1] / FEEDBACK_ONE, grid)

    def feedback_valid(words, index):
        return is_stable(words[index[0], 0], words[index[0], 1], margin=1)

    feedback, _ = coordinate_descent(feedback, feedback_response, error_of, feedback_valid)

    feedforward, shifts = quantise_feedforward([n for n, _ in sections], feedback, centre)
    words = np.concatenate([feedforward, feedback], axis=1)
    scale = 2.0 ** (14 + shifts)
    check = inverse_z(peak_grid(centre, step=8.0, points=1001))

    def word_response(values, k, z=grid):
        return section_response(values[k, :3] / scale[k], values[k, 3] / FEEDBACK_ONE, values[k, 4] / FEEDBACK_ONE, z)

    def word_valid(values, index):
        k, j = index
        if j < 3:
            return feedforward[k, j] != 0 and abs(values[k, j]) <= 32767
        return is_stable(values[k, 3], values[k, 4], margin=1)

    accepted = np.array([word_response(words, k, check) for k in range(len(sections))])

    def word_admitted(values, k):
        # Also records the responses of an admitted step.
        candidate = accepted.copy()
        candidate[k] = word_response(values, k, check)
        partial = np.ones(check.shape, dtype=complex)
        for response in candidate:
            partial *= response
            if np.abs(partial).max() > 0.985:
                return False
        accepted[:] = candidate
        return True

    words, error = coordinate_descent(words, word_response, error_of, word_valid, word_admitted)
    return words[:, :3], shifts, words[:, 3:], math.sqrt(error)


# SYNTHESIS WEIGHTS

def flat_grid(points=600):
    return erb_rate_inverse(np.linspace(erb_rate(FLAT_LOW), erb_rate(FLAT_HIGH), points))


def fit_synthesis(responses, grid):
    # Magnitude least squares: the phase of the target follows the current sum.
    # Neighbouring channels start with opposite signs, which puts them nearly in
    # phase at their crossovers. The solution scales with the target level, so
    # the level is set last to keep every weight inside Q1.15.
    delay = inverse_z(grid)[:, None]
    matrix = np.concatenate([responses, responses * delay], axis=1)
    stacked = np.concatenate([matrix.real, matrix.imag])
    normal = stacked.T @ stacked
    weights = np.concatenate([0.3 * (-1.0) ** np.arange(CHANNELS), np.zeros(CHANNELS)])
    for regularisation in (1e-2, 1e-3, 1e-4):
        system = normal + regularisation * np.eye(2 * CHANNELS)
        for _ in range(300):
            target = np.exp(1j * np.angle(matrix @ weights))
            weights = np.linalg.solve(system, stacked.T @ np.concatenate([target.real, target.imag]))
    weights *= WEIGHT_LIMIT / np.abs(weights).max()
    quantised = np.round(weights * WEIGHT_ONE).astype(np.int64)
    return np.stack([quantised[:CHANNELS], quantised[CHANNELS:]], axis=1)


# FILTERBANK

@dataclass
class Filterbank:
    centres: np.ndarray  # asymptotic frequency fr per channel, Hz
    feedforward: np.ndarray  # (64, 8, 3) b0, b1, b2
    shifts: np.ndarray  # (64, 8) sh
    feedback: np.ndarray  # (64, 8, 2) a1, a2 in Q2.14
    synthesis: np.ndarray  # (64, 2) w0, w1 in Q1.15
    design_error: np.ndarray  # relative response error after quantisation

    def channel_response(self, channel, frequency, sections=SECTIONS):
        grid = inverse_z(frequency)
        response = np.ones(grid.shape, dtype=complex)
        for k in range(sections):
            value = self.feedforward[channel, k] / 2.0 ** (14 + int(self.shifts[channel, k]))
            a1, a2 = self.feedback[channel, k] / FEEDBACK_ONE
            response = response * section_response(value, a1, a2, grid)
        return response

    def responses(self, frequency):
        return np.stack([self.channel_response(c, frequency) for c in range(CHANNELS)], axis=1)

    def synthesis_response(self, frequency):
        delay = inverse_z(frequency)[:, None]
        values = self.synthesis / WEIGHT_ONE
        return np.sum(self.responses(frequency) * (values[:, 0] + values[:, 1] * delay), axis=1)

    def peak_frequency(self, channel):
        grid = peak_grid(float(self.centres[channel]))
        magnitude = np.abs(self.channel_response(channel, grid))
        return float(grid[np.argmax(magnitude)])


def design_filterbank():
    centres = centre_frequencies()
    feedforward = np.zeros((CHANNELS, SECTIONS, 3), dtype=np.int64)
    shifts = np.zeros((CHANNELS, SECTIONS), dtype=np.int64)
    feedback = np.zeros((CHANNELS, SECTIONS, 2), dtype=np.int64)
    errors = np.zeros(CHANNELS)
    for channel, centre in enumerate(centres):
        # A constant caught in the rounding deadband of a narrow low section
        # stays after the input falls silent. With the compensation sections
        # first it no longer meets their large DC gain, which brings the idle
        # output offset after a loud input down from 22 to 3 LSB.
        sections = compensation_sections(float(centre)) + gammatone_sections(float(centre))
        feedforward[channel], shifts[channel], feedback[channel], errors[channel] = \
            quantise_channel(sections, float(centre))
    bank = Filterbank(centres, feedforward, shifts, feedback, np.zeros((CHANNELS, 2), dtype=np.int64), errors)
    grid = flat_grid()
    bank.synthesis = fit_synthesis(bank.responses(grid), grid)
    return bank


# FITTINGS

def level_points():
    return LEVEL_BASE + LEVEL_STEP * np.arange(LEVEL_POINTS)


def level_class(level, limits=DEFAULT_CLASS_LIMITS):
    return int(sum(level >= limit for limit in limits))


def spreading_weights():
    weights = np.zeros((CHANNELS, CLASSES, NEIGHBOURS), dtype=np.int64)
    for band in range(CHANNELS):
        for level in range(CLASSES):
            for k in range(NEIGHBOURS):
                neighbour = band - 8 + k
                if not 0 <= neighbour < CHANNELS:
                    continue
                distance = band - neighbour
                if distance >= 0:
                    attenuation = UPWARD_SLOPE_DB[level] * distance
                else:
                    attenuation = DOWNWARD_SLOPE_DB * -distance
                weights[band, level, k] = round(CENTRE_WEIGHT * 10.0 ** (-attenuation / 10.0) * WEIGHT_ONE)
    return weights


def hearing_loss_db(frequency):
    octaves = np.clip(np.log2(np.asarray(frequency, dtype=float) / 500.0) / 4.0, 0.0, 1.0)
    return 20.0 + 40.0 * octaves


def prescribed_gain_db(frequency, level):
    # Gain falls linearly with the band level from 0.55 to 0.10 of the loss
    # across the target table, a compression ratio of about 1.6 at 8 kHz.
    position = (np.asarray(level, dtype=float) - LEVEL_BASE) / (LEVEL_STEP * (LEVEL_POINTS - 1))
    return hearing_loss_db(frequency) * (0.55 - 0.45 * position)


def loudness_targets(spreading, gain_db):
    # Target loudness of each band for a broadband input with every band at
    # level L_p and the prescribed gains applied, through the solver's own
    # spreading and loudness exponent, so the solver settles on the prescription.
    exponent = DEFAULT_LOUDNESS / 16384.0
    targets = np.zeros((CHANNELS, LEVEL_POINTS), dtype=np.int64)
    for p, level in enumerate(level_points()):
        energy = level / 1024.0 + 2.0 * gain_db[:, p] / DB_PER_LOG2_AMPLITUDE
        weights = spreading[:, level_class(level), :] / WEIGHT_ONE
        for band in range(CHANNELS):
            total = 0.0
            for k in range(NEIGHBOURS):
                neighbour = band - 8 + k
                if 0 <= neighbour < CHANNELS:
                    total += weights[band, k] * 2.0 ** energy[neighbour]
            targets[band, p] = round(1024.0 * exponent * math.log2(total))
    return targets


@dataclass
class Fitting:
    name: str
    filterbank: Filterbank
    gains: np.ndarray  # (64,) initial gains, Q4.11
    targets: np.ndarray  # (64, 7) Q6.10
    spreading: np.ndarray  # (64, 4, 16) Q1.15


def make_fittings(bank=None):
    bank = design_filterbank() if bank is None else bank
    spreading = spreading_weights()
    peaks = np.array([bank.peak_frequency(c) for c in range(CHANNELS)])
    loss_db = np.stack([prescribed_gain_db(peaks, level) for level in level_points()], axis=1)
    middle_db = prescribed_gain_db(peaks, level_points()[LEVEL_POINTS // 2])
    loss_gains = np.round(middle_db / DB_PER_LOG2_AMPLITUDE * 2048.0).astype(np.int64)
    loss = Fitting("loss", bank, loss_gains, loudness_targets(spreading, loss_db), spreading)
    flat_targets = loudness_targets(spreading, np.zeros((CHANNELS, LEVEL_POINTS)))
    flat = Fitting("flat", bank, np.zeros(CHANNELS, dtype=np.int64), flat_targets, spreading)
    return {"loss": loss, "flat": flat}
