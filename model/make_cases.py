#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from salzburg_de_model import (  # noqa: E402
    LINE_BEATS, LINE_SAMPLES, TAPS, Beat, Config, gain_for, line_beats, run_stream, tap_word,
)

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE = 32767
THETA = 8192


# band-limited echoes

def normal(rng):
    # Box-Muller on random() alone, because only random() keeps its sequence across Python versions
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


class Echo:
    def __init__(self, rng, components=40, spread=0.05, band=0.15):
        self.parts = []
        for _ in range(components):
            frequency = band + 1.0
            while abs(frequency) > band:
                frequency = spread * normal(rng)
            amplitude = complex(normal(rng), normal(rng))
            self.parts.append((amplitude, frequency))

    def at(self, time):
        return sum(amplitude * cmath.exp(2j * math.pi * frequency * time)
                   for amplitude, frequency in self.parts)


def theta_radians(theta):
    return theta * 2.0 * math.pi / 65536.0


def reference_line(echo):
    return [echo.at(t) for t in range(LINE_SAMPLES)]


def tracking_line(echo, displacement, theta=THETA):
    line = []
    for t in range(LINE_SAMPLES):
        delay = displacement(t)
        line.append(echo.at(t - delay) * cmath.exp(-1j * theta_radians(theta) * delay))
    return line


def unrelated_line(rng):
    return reference_line(Echo(rng))


def add_noise(rng, line, level):
    power = sum(abs(value) ** 2 for value in line) / len(line)
    sigma = level * math.sqrt(power / 2.0)
    return [value + complex(sigma * normal(rng), sigma * normal(rng)) for value in line]


def quantize(lines, peak=0.5, clip=False):
    largest = max(max(abs(value.real), abs(value.imag)) for line in lines for value in line)
    scale = peak * FULL_SCALE / largest
    quantized = []
    for line in lines:
        samples = []
        for value in line:
            i = round(value.real * scale)
            q = round(value.imag * scale)
            if clip:
                i = max(-FULL_SCALE, min(FULL_SCALE, i))
                q = max(-FULL_SCALE, min(FULL_SCALE, q))
            assert -FULL_SCALE <= i <= FULL_SCALE and -FULL_SCALE <= q <= FULL_SCALE
            samples.append((i, q))
        quantized.append(samples)
    return quantized


def constant(delay):
    return lambda t: delay


def config(threshold, theta=THETA, limit=0x7FFF, floor=0):
    return Config(theta, gain_for(theta), threshold, limit, floor)


# cases

def workload():
    rng = random.Random(1101)
    beats = []
    for group in range(2):
        echo = Echo(rng)
        lines = [reference_line(echo)]
        for index in range(12):
            line = 12 * group + index
            amplitude = 1.9 * math.sin(2.0 * math.pi * (line + 0.5) / 24.0)
            tilt = 0.3 * line

            def displacement(t, amplitude=amplitude, tilt=tilt):
                return amplitude * (0.7 + 0.3 * math.cos(2.0 * math.pi * t / 128.0 + tilt))

            lines.append(add_noise(rng, tracking_line(echo, displacement), 0.01))
        samples = quantize(lines, peak=0.8)
        beats += line_beats(samples[0], True)
        for frame in samples[1:]:
            beats += line_beats(frame, False)
    return config(threshold=0), beats


def mixed():
    rng = random.Random(2202)
    echo = Echo(rng)
    profiles = [
        (constant(0.0), 0.0),
        (constant(0.6), 0.002),
        (lambda t: -1.2 + 2.4 * t / 127.0, 0.01),
        (constant(0.0), 0.0),
        (None, 0.0),
        (constant(-0.3), 0.002),
        (lambda t: 0.8 * math.sin(2.0 * math.pi * t / 64.0), 0.01),
        (constant(1.5), 0.3),
        (constant(0.05), 0.0),
        (lambda t: 1.0 if t >= 64 else 0.0, 0.002),
        (constant(-1.0), 0.05),
        (lambda t: 0.02 * t, 0.002),
    ]
    lines = [reference_line(echo)]
    for displacement, noise in profiles:
        if displacement is None:
            line = unrelated_line(rng)
        else:
            line = tracking_line(echo, displacement)
        lines.append(add_noise(rng, line, noise) if noise else line)
    samples = quantize(lines)
    beats = line_beats(samples[0], True)
    for frame in samples[1:]:
        beats += line_beats(frame, False)
    return config(threshold=0x0100), beats


def quarter():
    rng = random.Random(3303)
    echo = Echo(rng)
    samples = quantize([reference_line(echo), tracking_line(echo, constant(0.25))])
    return config(threshold=0x0040), line_beats(samples[0], True) + line_beats(samples[1], False)


def blanked():
    rng = random.Random(4404)
    echo = Echo(rng)
    samples = quantize([reference_line(echo), tracking_line(echo, constant(0.3))])
    for index in range(48, 64):
        samples[0][index] = (0, 0)
    return config(threshold=0x0080), line_beats(samples[0], True) + line_beats(samples[1], False)


def malformed():
    rng = random.Random(5505)
    echo = Echo(rng)
    lines = [reference_line(echo)]
    for delay in (0.4, -0.7, 0.9, 1.2, -0.2):
        lines.append(add_noise(rng, tracking_line(echo, constant(delay)), 0.01))
    reference, first, short, second, long, third = quantize(lines)

    cut = line_beats(short, False)[:30]
    cut[-1] = Beat(0, 1, cut[-1].data)
    overlong = line_beats(long, False) + line_beats(long, False)[:6]
    overlong = [Beat(0, int(index == 69), beat.data) for index, beat in enumerate(overlong)]
    assert len(overlong) == 70 and [beat.tlast for beat in overlong].count(1) == 1

    beats = line_beats(reference, True) + line_beats(first, False) + cut
    beats += line_beats(second, False) + overlong + line_beats(third, False)
    return config(threshold=0x0080), beats


def noref():
    rng = random.Random(6606)
    echo = Echo(rng)
    lines = [tracking_line(echo, constant(0.5)), reference_line(echo)]
    for delay in (-0.5, 0.8):
        lines.append(add_noise(rng, tracking_line(echo, constant(delay)), 0.01))
    orphan, reference, first, second = quantize(lines)
    beats = line_beats(orphan, False) + line_beats(reference, True)
    beats += line_beats(first, False) + line_beats(second, False)
    return config(threshold=0x0080), beats


def tail():
    rng = random.Random(7707)
    old_echo = Echo(rng)
    echo = Echo(rng)
    old_reference, = quantize([reference_line(old_echo)])
    lines = [tracking_line(echo, constant(0.7)), reference_line(echo), tracking_line(echo, constant(-0.4))]
    stray, reference, frame = quantize(lines)
    beats = line_beats(old_reference, True)[LINE_BEATS - 34:]
    beats += line_beats(stray, False) + line_beats(reference, True) + line_beats(frame, False)
    return config(threshold=0x0080), beats


def limits():
    rng = random.Random(8809)
    echo = Echo(rng)
    lines = [reference_line(echo)]
    lines.append(tracking_line(echo, constant(0.5)))
    lines.append(unrelated_line(rng))
    lines.append(tracking_line(echo, lambda t: -2.5 + 1.5 * t / 127.0))
    lines.append(unrelated_line(rng))
    # scaled past full scale and clipped, so that the interpolator saturates
    reference, hot, wander, deep, drift = quantize(lines, peak=1.15, clip=True)

    # window 5 of the reference is attenuated by 2^-9 to fall below FLOOR = 28
    for index in range(80, 96):
        reference[index] = (reference[index][0] >> 9, reference[index][1] >> 9)
    beats = line_beats(reference, True)
    for frame in (hot, wander, deep, drift):
        beats += line_beats(frame, False)
    return config(threshold=0x0080, limit=0x1200, floor=28), beats


def faint():
    rng = random.Random(9912)
    echo = Echo(rng)
    lines = [reference_line(echo)]
    for delay in (0.3, -0.6, 0.45, 1.1, -0.2, 0.7):
        lines.append(add_noise(rng, tracking_line(echo, constant(delay)), 0.01))
    # a peak of 100 keeps every correlation under 2^17, so that no normalization shift hides the low bits
    samples = quantize(lines, peak=100 / FULL_SCALE)
    beats = line_beats(samples[0], True)
    for frame in samples[1:]:
        beats += line_beats(frame, False)
    return config(threshold=0), beats


def rails():
    # the frame is a full-scale square wave of period 4 in I, whose half-sample interpolation overshoots both rails
    frame = [(FULL_SCALE if t % 4 < 2 else -FULL_SCALE, 0) for t in range(LINE_SAMPLES)]

    # the reference weighs the positive and negative rail samples so that they cancel to 4 + 4j at a half-sample
    # lag, so the exact rail values decide the phase. The odd samples, which interpolate to 0 there, set the
    # phase at lag 0 so that the second pass lands at that lag.
    positive = (FULL_SCALE, 1)
    negative = (FULL_SCALE - 1, 1)
    steer = (1000, 419)
    window = []
    for k in range(16):
        window.append([positive, steer, negative, (-steer[0], -steer[1])][k % 4])

    beats = line_beats(window * 8, True)
    for _ in range(3):
        beats += line_beats(frame, False)
    return config(threshold=0), beats


CASES = {
    "workload": workload,
    "mixed": mixed,
    "quarter": quarter,
    "blanked": blanked,
    "malformed": malformed,
    "noref": noref,
    "tail": tail,
    "limits": limits,
    "faint": faint,
    "rails": rails,
}


# checks on the expected results

def windows_of(outcome):
    return [window for line in outcome.windows for window in line]


def passes_of(outcome):
    return [step for line in outcome.windows for window in line for step in window.trace]


def check_workload(outcome):
    assert outcome.accepted == 24
    assert all(window.passes == 4 and not window.converged for window in windows_of(outcome))
    assert not any(step.saturated for step in passes_of(outcome))


def check_mixed(outcome):
    windows = windows_of(outcome)
    counts = {window.passes for window in windows}
    assert 1 in counts and 4 in counts, counts
    assert any(window.converged for window in windows)
    assert any(window.passes == 4 and not window.converged for window in windows)
    totals = [sum(window.passes for window in line) for line in outcome.windows]
    assert all(a != b for a, b in zip(totals, totals[1:])), totals


def check_quarter(outcome):
    for window in windows_of(outcome):
        assert abs(window.lag - 256) <= 2 and window.converged and not window.low, window


def check_blanked(outcome):
    windows = outcome.windows[0]
    assert windows[3].low and not windows[3].converged and windows[3].passes == 1
    assert windows[3].lag == windows[2].lag
    assert not any(window.low for index, window in enumerate(windows) if index != 3)


def check_malformed(outcome):
    assert outcome.accepted == 3 and outcome.dropped == 2


def check_noref(outcome):
    assert outcome.accepted == 2 and outcome.unreferenced == 1


def check_tail(outcome):
    assert outcome.accepted == 1 and outcome.dropped == 1 and outcome.unreferenced == 1


def check_limits(outcome):
    steps = passes_of(outcome)
    assert any(step.saturated for step in steps)
    assert any(step.clamped and step.following > 0 for step in steps)
    assert any(step.clamped and step.following < 0 for step in steps)
    assert any(step.carrier_wrapped for step in steps)
    assert any(step.low and (step.real, step.imaginary) != (0, 0) for step in steps)
    assert any(window.converged for window in windows_of(outcome))


def magnitude(value):
    return value if value >= 0 else ~value


def check_faint(outcome):
    assert outcome.accepted == 6
    for step in passes_of(outcome):
        assert 0 < magnitude(step.real) | magnitude(step.imaginary) < 1 << 17, step
    assert not any(window.low or window.converged for window in windows_of(outcome))


def check_rails(outcome):
    assert outcome.accepted == 3
    for line in outcome.windows:
        second = line[0].trace[1]
        assert second.lag >> 4 & 0x3F == 32 and second.saturated, second
        assert magnitude(second.real) | magnitude(second.imaginary) < 8 and not second.low, second


CHECKS = {name: globals()["check_" + name] for name in CASES}


# files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def build():
    files = {"taps.hex": hex_lines((tap_word(taps) for taps in TAPS), 16)}
    summary = []
    for name, make in CASES.items():
        case_config, beats = make()
        outcome = run_stream(beats, case_config)
        CHECKS[name](outcome)
        files[f"{name}.cfg.hex"] = hex_lines(case_config.registers(), 4)
        files[f"{name}.beats.hex"] = "".join(beat.hex() + "\n" for beat in beats)
        files[f"{name}.results.hex"] = hex_lines(outcome.results, 8)
        files[f"{name}.size.hex"] = hex_lines((len(beats), len(outcome.results)), 8)
        summary.append((name, len(beats), outcome))
    return files, summary


def describe(name, beats, outcome):
    windows = windows_of(outcome)
    passes = [sum(1 for window in windows if window.passes == count) for count in range(1, 5)]
    converged = sum(window.converged for window in windows)
    low = sum(window.low for window in windows)
    return (f"{name:10s} beats {beats:5d}  results {len(outcome.results):4d}  "
            f"windows by passes {passes}  converged {converged}  low {low}")


def main():
    if not __debug__:
        sys.exit("the case checks are assertions, so run without -O")

    parser = argparse.ArgumentParser(description="write or check the test vectors in tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    files, summary = build()
    for name, beats, outcome in summary:
        print(describe(name, beats, outcome))

    if arguments.check:
        differences = []
        for name, text in files.items():
            path = arguments.out / name
            if not path.is_file():
                differences.append(f"missing {path}")
            elif path.read_text() != text:
                differences.append(f"differs {path}")
        for path in sorted(arguments.out.glob("*.hex")):
            if path.name not in files:
                differences.append(f"not generated {path}")
        for line in differences:
            print(line)
        print(f"{len(files) - len(differences)} files match, {len(differences)} differ")
        return 1 if differences else 0

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (arguments.out / name).write_text(text)
    print(f"wrote {len(files)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
