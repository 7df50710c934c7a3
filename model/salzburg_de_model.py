from dataclasses import dataclass, field
from fractions import Fraction

LINE_SAMPLES = 128
LINE_BEATS = 64
WINDOW_SAMPLES = 16
WINDOWS = 8
MAX_PASSES = 4
TAP_PHASES = 64

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


@dataclass(frozen=True)
class Config:
    theta: int
    gain: int
    threshold: int
    limit: int = 0x7FFF
    floor: int = 0

    def __post_init__(self):
        for name, bits in (("theta", 16), ("gain", 16), ("threshold", 16), ("limit", 15), ("floor", 6)):
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                raise ValueError(f"{name} = {value} does not fit its register")

    def registers(self):
        return (self.theta, self.gain, self.threshold, self.limit, self.floor)


def gain_for(theta):
    return (2 * (1 << 22) + theta) // (2 * theta)


# taps

def lagrange_taps(phase):
    fraction = Fraction(phase, TAP_PHASES)
    nodes = (-1, 0, 1, 2)
    taps = []
    for node in nodes:
        weight = Fraction(1)
        for other in nodes:
            if other != node:
                weight *= (fraction - other) / (node - other)
        taps.append(round(weight * (1 << 14)))
    return tuple(taps)


TAPS = tuple(lagrange_taps(phase) for phase in range(TAP_PHASES))


def tap_word(taps):
    word = 0
    for j, tap in enumerate(taps):
        word |= (tap & 0xFFFF) << (16 * j)
    return word


# search arithmetic

def split_lag(lag):
    return lag >> 10, (lag >> 4) & 0x3F


def read_sample(samples, index):
    if 0 <= index < LINE_SAMPLES:
        return samples[index]
    return (0, 0)


def interpolate(frame, base, lag, taps=TAPS):
    whole, phase = split_lag(lag)
    weights = taps[phase]
    output = []
    saturated = 0
    for k in range(WINDOW_SAMPLES):
        sum_i = 0
        sum_q = 0
        for j, weight in enumerate(weights):
            i, q = read_sample(frame, base + k + whole + j - 1)
            sum_i += weight * i
            sum_q += weight * q
        rounded_i = (sum_i + 8192) >> 14
        rounded_q = (sum_q + 8192) >> 14
        if not (fits_signed(rounded_i, 16) and fits_signed(rounded_q, 16)):
            saturated += 1
        output.append((saturate(rounded_i, 16), saturate(rounded_q, 16)))
    return output, saturated


def correlate(interpolated, reference, base):
    real = 0
    imaginary = 0
    for k, (y_i, y_q) in enumerate(interpolated):
        r_i, r_q = reference[base + k]
        real += y_i * r_i + y_q * r_q
        imaginary += y_q * r_i - y_i * r_q
    assert fits_signed(real, 38) and fits_signed(imaginary, 38)
    return real, imaginary


def normalize(real, imaginary, floor):
    magnitude = (real if real >= 0 else ~real) | (imaginary if imaginary >= 0 else ~imaginary)
    if magnitude >> floor == 0:
        return None
    shift = max(0, magnitude.bit_length() - 1 - 16)
    return real >> shift, imaginary >> shift


def carrier(theta, lag):
    return ((theta * lag) >> 10) & 0xFFFF


def cordic(x0, y0, start):
    if x0 < 0:
        x, y, z = -x0, -y0, (start + 32768) & 0xFFFF
    else:
        x, y, z = x0, y0, start
    for i, angle in enumerate(ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), (z + angle) & 0xFFFF
        else:
            x, y, z = x - (y >> i), y + (x >> i), (z - angle) & 0xFFFF
        assert fits_signed(x, 20) and fits_signed(y, 20)
    return to_signed(z, 16)


def update(lag, phase, config):
    step = (config.gain * phase) >> 12
    following = max(-config.limit, min(config.limit, lag - step))
    converged = abs(phase) < config.threshold
    return following, converged


@dataclass
class Pass:
    lag: int
    low: bool
    real: int
    imaginary: int
    phase: int = 0
    following: int = 0
    converged: bool = False
    saturated: int = 0
    clamped: bool = False
    carrier_wrapped: bool = False


@dataclass
class Window:
    lag: int
    passes: int
    converged: bool
    low: bool
    trace: list = field(default_factory=list)


def search_pass(frame, reference, base, lag, config, taps=TAPS):
    interpolated, saturated = interpolate(frame, base, lag, taps)
    real, imaginary = correlate(interpolated, reference, base)
    normalized = normalize(real, imaginary, config.floor)
    if normalized is None:
        return Pass(lag, True, real, imaginary, saturated=saturated)

    start = carrier(config.theta, lag)
    phase = cordic(normalized[0], normalized[1], start)
    following, converged = update(lag, phase, config)
    return Pass(
        lag, False, real, imaginary, phase, following, converged, saturated,
        clamped=abs(lag - ((config.gain * phase) >> 12)) > config.limit,
        carrier_wrapped=not fits_signed((config.theta * lag) >> 10, 16),
    )


def search_window(frame, reference, window, start, config, taps=TAPS):
    base = WINDOW_SAMPLES * window
    lag = start
    trace = []
    for count in range(1, MAX_PASSES + 1):
        current = search_pass(frame, reference, base, lag, config, taps)
        trace.append(current)
        if current.low:
            return Window(lag, count, False, True, trace)
        if current.converged or count == MAX_PASSES:
            return Window(current.following, count, current.converged, False, trace)
        lag = current.following


def search_line(frame, reference, config, taps=TAPS):
    windows = []
    lag = 0
    for window in range(WINDOWS):
        result = search_window(frame, reference, window, lag, config, taps)
        windows.append(result)
        lag = result.lag
    return windows


def pack_result(result, window, tag):
    return ((result.lag & 0xFFFF)
            | (window << 16)
            | (result.passes << 19)
            | (int(result.converged) << 22)
            | (int(result.low) << 23)
            | ((tag & 0xFF) << 24))


def unpack_result(word):
    return {
        "lag": to_signed(word, 16),
        "window": (word >> 16) & 0x7,
        "passes": (word >> 19) & 0x7,
        "converged": (word >> 22) & 1,
        "low": (word >> 23) & 1,
        "tag": (word >> 24) & 0xFF,
    }


# sample stream

@dataclass(frozen=True)
class Beat:
    tuser: int
    tlast: int
    data: int

    def hex(self):
        return f"{(self.tuser << 1) | self.tlast:01x}{self.data:016x}"


def sample_word(sample):
    i, q = sample
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def word_sample(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def line_beats(samples, reference):
    beats = []
    for index in range(0, len(samples), 2):
        data = sample_word(samples[index]) | (sample_word(samples[index + 1]) << 32)
        last = int(index + 2 >= len(samples))
        beats.append(Beat(int(reference), last, data))
    return beats


def beat_samples(beats):
    samples = []
    for beat in beats:
        samples.append(word_sample(beat.data))
        samples.append(word_sample(beat.data >> 32))
    return samples


@dataclass
class Line:
    reference: bool
    beats: list

    @property
    def well_formed(self):
        return len(self.beats) == LINE_BEATS


def split_lines(beats):
    lines = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.tlast:
            lines.append(Line(bool(current[0].tuser), current))
            current = []
    return lines, current


@dataclass
class StreamOutcome:
    results: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    accepted: int = 0
    dropped: int = 0
    unreferenced: int = 0


def run_stream(beats, config, taps=TAPS):
    lines, unfinished = split_lines(beats)
    if unfinished:
        raise ValueError(f"stream ends inside a line ({len(unfinished)} beats without tlast)")

    outcome = StreamOutcome()
    reference = None
    for line in lines:
        if not line.well_formed:
            outcome.dropped += 1
            if line.reference:
                reference = None
            continue

        samples = beat_samples(line.beats)
        if line.reference:
            reference = samples
            continue

        if reference is None:
            outcome.unreferenced += 1
            continue

        tag = outcome.accepted
        outcome.accepted += 1
        windows = search_line(samples, reference, config, taps)
        outcome.windows.append(windows)
        for window, result in enumerate(windows):
            outcome.results.append(pack_result(result, window, tag))
    return outcome
