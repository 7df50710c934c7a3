import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import salzburg_de_model  # noqa: E402
from salzburg_de_model import (  # noqa: E402
    TAPS, Beat, Config, Window, carrier, cordic, line_beats, normalize, pack_result, run_stream,
    search_line, split_lag, tap_word, unpack_result, update,
)

CORDIC_BOUND = 8


# arithmetic

def test_tap_table():
    assert TAPS[0] == (0, 16384, 0, 0)
    assert TAPS[32] == (-1024, 9216, 9216, -1024)
    assert all(sum(taps) == 16384 for taps in TAPS)
    assert tap_word(TAPS[32]) == 0xFC0024002400FC00


def test_lag_split():
    assert split_lag(0) == (0, 0)
    assert split_lag(256) == (0, 16)
    assert split_lag(-1) == (-1, 63)
    assert split_lag(-1024) == (-1, 0)
    assert split_lag(0x7FFF) == (31, 63)


def test_floor():
    assert normalize(0, 0, 0) is None
    assert normalize(1, 0, 0) == (1, 0)
    assert normalize(1 << 20, -5, 21) is None
    assert normalize(1 << 20, -5, 20) == (1 << 16, -1)
    x0, y0 = normalize(-(1 << 37), (1 << 37) - 1, 0)
    assert (x0, y0) == (-(1 << 17), (1 << 17) - 1)


def test_carrier_wraps():
    assert carrier(8192, 256) == 2048
    assert carrier(8192, -1024) == 65536 - 8192
    assert carrier(8192, 5120) == 40960
    assert carrier(0xFFFF, -32767) == ((0xFFFF * -32767) >> 10) & 0xFFFF


def test_cordic_against_atan2():
    rng = random.Random(12)
    worst = 0.0
    for _ in range(20000):
        bits = rng.randint(17, 37)
        real = rng.randint(-(1 << bits), (1 << bits) - 1)
        imaginary = rng.randint(-(1 << bits), (1 << bits) - 1)
        x0, y0 = normalize(real, imaginary, 0)
        if max(abs(x0), abs(y0)) < (1 << 16):
            continue
        start = rng.randrange(65536)
        expected = math.atan2(imaginary, real) * 32768.0 / math.pi + start
        error = (cordic(x0, y0, start) - expected + 32768.0) % 65536.0 - 32768.0
        worst = max(worst, abs(error))
    assert worst <= CORDIC_BOUND, worst


def test_update():
    config = Config(8192, 512, 100, limit=0x0400)
    assert update(0, -2048, config) == (256, False)
    assert update(300, 99, config) == (288, True)
    assert update(300, -100, config) == (313, False)
    assert update(1000, -32768, config) == (0x0400, False)
    assert update(-1000, 32767, config) == (-0x0400, False)
    assert update(0, -32768, Config(8192, 512, 0xFFFF))[1]
    assert not update(0, -32768, Config(8192, 512, 0x8000))[1]


def test_result_packing():
    word = pack_result(Window(-3, 4, True, False), 7, 0x1A5)
    assert word == 0xA5 << 24 | 1 << 22 | 4 << 19 | 7 << 16 | 0xFFFD
    assert unpack_result(word) == {"lag": -3, "window": 7, "passes": 4, "converged": 1, "low": 0, "tag": 0xA5}


# search behaviour

def test_quarter_sample_delay():
    config, beats = make_cases.quarter()
    windows = run_stream(beats, config).windows[0]
    assert [abs(window.lag - 256) <= 2 and window.converged for window in windows] == [True] * 8


def test_sign_convention():
    rng = random.Random(31)
    echo = make_cases.Echo(rng)
    config = Config(8192, 512, 0x40)
    for delay in (-1.0, -0.5, 0.5, 1.0):
        reference, frame = make_cases.quantize(
            [make_cases.reference_line(echo), make_cases.tracking_line(echo, make_cases.constant(delay))])
        windows = search_line(frame, reference, config)
        assert (windows[0].trace[0].phase > 0) == (delay < 0)
        assert all(abs(window.lag - 1024 * delay) <= 8 for window in windows[1:]), delay


def test_blanked_window():
    config, beats = make_cases.blanked()
    windows = run_stream(beats, config).windows[0]
    assert (windows[3].low, windows[3].converged, windows[3].passes) == (True, False, 1)
    assert windows[3].lag == windows[2].lag
    assert windows[3].trace[0].real == 0 and windows[3].trace[0].imaginary == 0
    assert not any(window.low for index, window in enumerate(windows) if index != 3)


def results_with_saturate(case, replacement):
    config, beats = case()
    original = salzburg_de_model.saturate
    salzburg_de_model.saturate = replacement
    try:
        return run_stream(beats, config).results
    finally:
        salzburg_de_model.saturate = original


def test_faint_case_sees_low_bits():
    original = salzburg_de_model.saturate

    def cleared(value, bits):
        return original(value, bits) & ~4

    config, beats = make_cases.faint()
    expected = run_stream(beats, config).results
    changed = results_with_saturate(make_cases.faint, cleared)
    assert sum(a != b for a, b in zip(expected, changed)) >= len(expected) // 2


def test_rails_case_sees_the_positive_rail():
    original = salzburg_de_model.saturate

    def lower_rail(value, bits):
        clipped = original(value, bits)
        return clipped - 4 if value > clipped else clipped

    config, beats = make_cases.rails()
    expected = run_stream(beats, config).results
    changed = results_with_saturate(make_cases.rails, lower_rail)
    assert all(a != b for a, b in zip(expected[::8], changed[::8]))


# stream level

def tags_and_windows(results):
    return [(unpack_result(word)["tag"], unpack_result(word)["window"]) for word in results]


def test_malformed_lines_dropped():
    config, beats = make_cases.malformed()
    outcome = run_stream(beats, config)
    assert (outcome.accepted, outcome.dropped, outcome.unreferenced) == (3, 2, 0)
    assert tags_and_windows(outcome.results) == [(tag, window) for tag in range(3) for window in range(8)]


def test_tracking_line_without_reference():
    config, beats = make_cases.noref()
    outcome = run_stream(beats, config)
    assert (outcome.accepted, outcome.dropped, outcome.unreferenced) == (2, 0, 1)
    assert tags_and_windows(outcome.results) == [(tag, window) for tag in range(2) for window in range(8)]


def test_malformed_reference_leaves_no_reference():
    config, beats = make_cases.tail()
    outcome = run_stream(beats, config)
    assert (outcome.accepted, outcome.dropped, outcome.unreferenced) == (1, 1, 1)

    reference = [(100 * k, -50 * k) for k in range(128)]
    good = line_beats(reference, True)
    cut = good[:20]
    cut[-1] = Beat(1, 1, cut[-1].data)
    frame = line_beats(reference, False)
    outcome = run_stream(good + cut + frame + good + frame, config)
    assert (outcome.accepted, outcome.dropped, outcome.unreferenced) == (1, 1, 1)
    assert tags_and_windows(outcome.results) == [(0, window) for window in range(8)]


def test_kind_from_first_beat():
    reference = [(1000, 2000)] * 128
    beats = line_beats(reference, True)
    frame = line_beats(reference, False)
    frame = [Beat(1 if index else 0, beat.tlast, beat.data) for index, beat in enumerate(frame)]
    outcome = run_stream(beats + frame, Config(8192, 512, 0x40))
    assert outcome.accepted == 1 and len(outcome.results) == 8


# committed vectors

def test_vectors_reproduce():
    files, _ = make_cases.build()
    for name, text in files.items():
        path = make_cases.CASES_DIR / name
        assert path.is_file(), f"missing {path}"
        assert path.read_text() == text, f"{path} differs from the generator"


if __name__ == "__main__":
    if not __debug__:
        sys.exit("the tests are assertions, so run without -O")

    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
