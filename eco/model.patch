--- a/model/README.rst
+++ b/model/README.rst
@@ -1,19 +1,20 @@
 Reference model
 ===============
 
-`salzburg_de_model.py` computes the search arithmetic of the specification with Python integers, and frames a beat stream into lines, tags and results as the interface description requires. `make_cases.py` builds band-limited echoes and their delayed frames, runs them through the model, checks what each case must show and writes the vectors into `tests/cases` (`make model`). Its seeds are fixed, and `python3 model/make_cases.py --check` fails when a committed vector differs from the generated one. The self-test runs with `python3 -m pytest model` or `python3 model/test_model.py`.
+`salzburg_de_model.py` computes the search arithmetic of the specification with Python integers, and frames a beat stream into lines, tags and results as the interface description requires. This copy is the ECO revision, whose lag update halves a step that changes sign within a window (specification, "ECO revision: lag-step damping"). `make_cases.py` builds band-limited echoes and their delayed frames, runs them through the model, checks what each case must show and writes the vectors into `tests/cases/eco` (`make eco-cases`). Both scripts run from the repository root, where the damping check also loads the base revision's model from `model/salzburg_de_model.py`. The seeds are fixed, and `make_cases.py --check` fails when a committed vector differs from the generated one. `make eco-model` runs the self-test and that check.
 
 Every vector file is plain hex for `$readmemh`, one value a line. `taps.hex` holds the 64 cubic Lagrange tap words, phase 0 first. For a case NAME, `NAME.cfg.hex` holds `THETA`, `GAIN`, `THRESHOLD`, `LIMIT` and `FLOOR`, `NAME.beats.hex` one beat a line ({`tuser`, `tlast`} in the first digit, then `tdata`), `NAME.results.hex` the result words in output order, and `NAME.size.hex` the beat and result counts. The testbench resets the core and loads the taps before each case. The results do not depend on `ENGINES`.
 
-All cases use `THETA` = 8192 and `GAIN` = 512, and `LIMIT` = 0x7FFF and `FLOOR` = 0 unless the table says otherwise.
+All cases use `THETA` = 8192 and `GAIN` = 512, and `LIMIT` = 0x7FFF and `FLOOR` = 0 unless the table says otherwise. The base cases keep their beats and configuration, and only their results follow the damped search.
 
 =========  =====  =======  =========  =========================================================
 Case       Beats  Results  THRESHOLD  Exercises
 =========  =====  =======  =========  =========================================================
 workload   1664   192      0          two references with 12 tracking lines each, smooth
                                       displacements within 1.9 samples, four passes a window
-mixed      832    96       0x100      12 lines whose pass counts differ from line to line,
-                                      with 1-pass and 4-pass, converged and open windows
+mixed      832    96       0x100      12 lines whose pass counts differ from line to line
+                                      (lines 9 and 10 excepted), with 1-pass and 4-pass,
+                                      converged and open windows
 quarter    128    8        0x40       a +0.25 sample delay, every window returns 256 +-2
 blanked    128    8        0x80       a zero reference window 3, which ends low after one pass
 malformed  356    24       0x80       lines of 30 and 70 beats between three good ones
@@ -28,6 +29,11 @@
                                       whose half-sample interpolation passes both rails, against
                                       a reference that cancels the correlation there to 4 + 4j,
                                       so that the exact rail values decide the phase
+damping    448    48       0x100      `GAIN` = 1024, twice the one-pass gain, on six lines of a
+                                      narrow-band echo with constant, ramped and periodic
+                                      delays. The base revision's search swings across the
+                                      delay and ends every window open after four passes, and
+                                      the damped search converges in every window
 =========  =====  =======  =========  =========================================================
 
 Once a correlation sum is normalized (`m` of 2^16 or more) the CORDIC is within 7 angle units of atan2. Smaller sums are not scaled up and can be far off, which a `FLOOR` of 16 or more avoids.
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,6 +1,8 @@
 #!/usr/bin/env python3
 import argparse
 import cmath
+import functools
+import importlib.util
 import math
 import random
 import sys
@@ -12,7 +14,9 @@
     LINE_BEATS, LINE_SAMPLES, TAPS, Beat, Config, gain_for, line_beats, run_stream, tap_word,
 )
 
-CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
+# the patched copy runs from build/eco/src, so both paths are taken from the repository root, the working folder
+CASES_DIR = Path("tests") / "cases" / "eco"
+BASE_MODEL = Path("model") / "salzburg_de_model.py"
 FULL_SCALE = 32767
 THETA = 8192
 
@@ -240,6 +244,28 @@
     return config(threshold=0), beats
 
 
+def damping():
+    rng = random.Random(1320)
+    # a narrow band keeps the phase slope near THETA, so that twice the gain lands on the mirror image of the lag
+    echo = Echo(rng, spread=0.01, band=0.03)
+    profiles = [
+        constant(0.25),
+        constant(-0.4),
+        lambda t: -0.6 + 1.2 * t / 127.0,
+        lambda t: 0.5 - 1.0 * t / 127.0,
+        lambda t: 0.5 * math.sin(2.0 * math.pi * t / 64.0),
+        lambda t: 0.3 + 0.2 * math.cos(2.0 * math.pi * t / 48.0),
+    ]
+    lines = [reference_line(echo)]
+    for displacement in profiles:
+        lines.append(add_noise(rng, tracking_line(echo, displacement), 0.01))
+    samples = quantize(lines)
+    beats = line_beats(samples[0], True)
+    for frame in samples[1:]:
+        beats += line_beats(frame, False)
+    return Config(THETA, 2 * gain_for(THETA), 0x0100), beats
+
+
 def rails():
     # the frame is a full-scale square wave of period 4 in I, whose half-sample interpolation overshoots both rails
     frame = [(FULL_SCALE if t % 4 < 2 else -FULL_SCALE, 0) for t in range(LINE_SAMPLES)]
@@ -271,6 +297,7 @@
     "limits": limits,
     "faint": faint,
     "rails": rails,
+    "damping": damping,
 }
 
 
@@ -297,7 +324,8 @@
     assert any(window.converged for window in windows)
     assert any(window.passes == 4 and not window.converged for window in windows)
     totals = [sum(window.passes for window in line) for line in outcome.windows]
-    assert all(a != b for a, b in zip(totals, totals[1:])), totals
+    # damping gives lines 9 and 10 the same total, where the base revision gives every pair of neighbours different ones
+    assert sum(a == b for a, b in zip(totals, totals[1:])) <= 1, totals
 
 
 def check_quarter(outcome):
@@ -353,6 +381,43 @@
         assert magnitude(second.real) | magnitude(second.imaginary) < 8 and not second.low, second
 
 
+@functools.cache
+def base_model():
+    spec = importlib.util.spec_from_file_location("salzburg_de_base", BASE_MODEL)
+    module = importlib.util.module_from_spec(spec)
+    sys.modules[spec.name] = module
+    spec.loader.exec_module(module)
+    return module
+
+
+def check_damping(outcome):
+    case_config, beats = damping()
+    base = base_model()
+    undamped = base.run_stream(beats, base.Config(*case_config.registers()))
+    assert undamped.accepted == outcome.accepted == 6
+    for window in windows_of(undamped):
+        signs = [step.phase < 0 for step in window.trace]
+        assert window.passes == 4 and not window.converged and not window.low, window
+        assert all(a != b for a, b in zip(signs, signs[1:])), window
+
+    windows = windows_of(outcome)
+    assert all(window.converged and not window.low for window in windows)
+    assert sum(window.passes == 3 for window in windows) > len(windows) // 2
+    halved = [step for step in passes_of(outcome) if step.halved]
+    assert any(step.step > 0 for step in halved) and any(step.step < 0 for step in halved)
+    assert not any(window.trace[0].halved for window in windows)
+    assert any(not step.halved and step.step != 0 for window in windows for step in window.trace[1:])
+
+    # first steps whose sign differs from the last step of the window before, which a halving would change
+    flips = 0
+    for line in outcome.windows:
+        for before, after in zip(line, line[1:]):
+            first = after.trace[0].step
+            if (first < 0) != (before.trace[-1].step < 0) and first >> 1 != first:
+                flips += 1
+    assert flips >= 8, flips
+
+
 CHECKS = {name: globals()["check_" + name] for name in CASES}
 
 
@@ -390,7 +455,7 @@
     if not __debug__:
         sys.exit("the case checks are assertions, so run without -O")
 
-    parser = argparse.ArgumentParser(description="write or check the test vectors in tests/cases")
+    parser = argparse.ArgumentParser(description="write or check the test vectors of the ECO revision in tests/cases/eco")
     parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
     parser.add_argument("--out", type=Path, default=CASES_DIR)
     arguments = parser.parse_args()
--- a/model/salzburg_de_model.py
+++ b/model/salzburg_de_model.py
@@ -141,9 +141,23 @@
     return to_signed(z, 16)
 
 
-def update(lag, phase, config):
-    step = (config.gain * phase) >> 12
-    following = max(-config.limit, min(config.limit, lag - step))
+def lag_step(phase, config):
+    return (config.gain * phase) >> 12
+
+
+def step_sign(step):
+    return int(step < 0)
+
+
+def damped(step, count, last_sign):
+    if count != 1 and step_sign(step) != last_sign:
+        return step >> 1
+    return step
+
+
+def update(lag, phase, config, count=1, last_sign=0):
+    used = damped(lag_step(phase, config), count, last_sign)
+    following = max(-config.limit, min(config.limit, lag - used))
     converged = abs(phase) < config.threshold
     return following, converged
 
@@ -160,6 +174,8 @@
     saturated: int = 0
     clamped: bool = False
     carrier_wrapped: bool = False
+    step: int = 0
+    halved: bool = False
 
 
 @dataclass
@@ -171,7 +187,7 @@
     trace: list = field(default_factory=list)
 
 
-def search_pass(frame, reference, base, lag, config, taps=TAPS):
+def search_pass(frame, reference, base, lag, config, taps=TAPS, count=1, last_sign=0):
     interpolated, saturated = interpolate(frame, base, lag, taps)
     real, imaginary = correlate(interpolated, reference, base)
     normalized = normalize(real, imaginary, config.floor)
@@ -180,26 +196,33 @@
 
     start = carrier(config.theta, lag)
     phase = cordic(normalized[0], normalized[1], start)
-    following, converged = update(lag, phase, config)
+    following, converged = update(lag, phase, config, count, last_sign)
+    step = lag_step(phase, config)
+    used = damped(step, count, last_sign)
     return Pass(
         lag, False, real, imaginary, phase, following, converged, saturated,
-        clamped=abs(lag - ((config.gain * phase) >> 12)) > config.limit,
+        clamped=abs(lag - used) > config.limit,
         carrier_wrapped=not fits_signed((config.theta * lag) >> 10, 16),
+        step=step,
+        halved=used != step,
     )
 
 
 def search_window(frame, reference, window, start, config, taps=TAPS):
     base = WINDOW_SAMPLES * window
     lag = start
+    # the first pass never reads last_sign, so the flop's value from an earlier window cannot matter
+    last_sign = 0
     trace = []
     for count in range(1, MAX_PASSES + 1):
-        current = search_pass(frame, reference, base, lag, config, taps)
+        current = search_pass(frame, reference, base, lag, config, taps, count, last_sign)
         trace.append(current)
         if current.low:
             return Window(lag, count, False, True, trace)
         if current.converged or count == MAX_PASSES:
             return Window(current.following, count, current.converged, False, trace)
         lag = current.following
+        last_sign = step_sign(current.step)
 
 
 def search_line(frame, reference, config, taps=TAPS):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,8 +8,8 @@
 import make_cases  # noqa: E402
 import salzburg_de_model  # noqa: E402
 from salzburg_de_model import (  # noqa: E402
-    TAPS, Beat, Config, Window, carrier, cordic, line_beats, normalize, pack_result, run_stream,
-    search_line, split_lag, tap_word, unpack_result, update,
+    TAPS, Beat, Config, Window, carrier, cordic, damped, lag_step, line_beats, normalize, pack_result, run_stream,
+    search_line, split_lag, step_sign, tap_word, unpack_result, update,
 )
 
 CORDIC_BOUND = 8
@@ -76,6 +76,56 @@
     assert not update(0, -32768, Config(8192, 512, 0x8000))[1]
 
 
+def test_damping_rounds_down():
+    assert [damped(step, 2, 1 - step_sign(step)) for step in (5, 1, 0, -1, -5)] == [2, 0, 0, -1, -3]
+    assert [damped(step, 3, step_sign(step)) for step in (5, 1, -1, -5)] == [5, 1, -1, -5]
+    assert damped(5, 1, 1) == 5 and damped(-5, 1, 0) == -5
+    assert damped(-5, 4, 0) == -3 and damped(5, 4, 1) == 2
+
+
+def test_step_sign():
+    assert step_sign(lag_step(-1, Config(8192, 512, 0))) == 1
+    assert step_sign(lag_step(-1, Config(8192, 0, 0))) == 0
+    assert step_sign(lag_step(0, Config(8192, 512, 0))) == 0
+    assert lag_step(-32768, Config(8192, 0xFFFF, 0)) == -(1 << 19) + 8
+
+
+def test_damped_update():
+    config = Config(8192, 4096, 100, limit=0x0400)
+    assert update(0, 5, config, 2, 1) == (-2, True)
+    assert update(0, 5, config, 2, 0) == (-5, True)
+    assert update(0, -5, config, 3, 0) == (3, True)
+    assert update(0, 5, config, 1, 1) == (-5, True)
+    assert update(0, -3000, config, 2, 0) == (0x0400, False)
+
+
+# the example of the specification's ECO section, on the ideal phase theta * (L - delay)
+
+def ideal_window(config, delay, damping):
+    base = make_cases.base_model()
+    lag = 0
+    last_sign = 0
+    steps = []
+    for count in range(1, 5):
+        phase = (config.theta * (lag - delay)) >> 10
+        if damping:
+            following, converged = update(lag, phase, config, count, last_sign)
+        else:
+            following, converged = base.update(lag, phase, base.Config(*config.registers()))
+        steps.append(lag - following)
+        lag = following
+        last_sign = step_sign(lag_step(phase, config))
+        if converged:
+            break
+    return steps, lag, converged
+
+
+def test_specification_example():
+    config = Config(4096, 2048, 0x40)
+    assert ideal_window(config, 256, False) == ([-512, 512, -512, 512], 0, False)
+    assert ideal_window(config, 256, True) == ([-512, 256, 0], 256, True)
+
+
 def test_result_packing():
     word = pack_result(Window(-3, 4, True, False), 7, 0x1A5)
     assert word == 0xA5 << 24 | 1 << 22 | 4 << 19 | 7 << 16 | 0xFFFD
@@ -146,6 +196,19 @@
     assert all(a != b for a, b in zip(expected[::8], changed[::8]))
 
 
+def test_damping_case_needs_the_eco_revision():
+    config, beats = make_cases.damping()
+    make_cases.check_damping(run_stream(beats, config))
+
+    base = make_cases.base_model()
+    undamped = base.run_stream(beats, base.Config(*config.registers()))
+    try:
+        make_cases.check_damping(undamped)
+    except AssertionError:
+        return
+    raise AssertionError("the damping check accepts the results of the base revision")
+
+
 # stream level
 
 def tags_and_windows(results):
