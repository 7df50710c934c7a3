#!/usr/bin/env python3
"""Deliberate test bug: a copy of a placed DEF whose die is one placement site
(0.48 um) narrower than the fixed outline, for the floorplan check to refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
if not match:
    raise SystemExit("no DIEAREA to narrow")
x1, y1, x2, y2 = (int(value) for value in match.groups())
site = round(0.48 * units)
text = text.replace(match.group(0), f"DIEAREA ( {x1} {y1} ) ( {x2 - site} {y2} ) ;", 1)
open(target, "w").write(text)
