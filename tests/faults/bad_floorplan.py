#!/usr/bin/env python3
"""Deliberate test bug: a copy of a placed DEF with one macro turned by 90
degrees, the die widened by a tenth and pass_in_data[0] moved to the north
edge, for the floorplan check to refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# one macro in orientation E
text, turned = re.subn(r"(RM_IHPSG13_1P_\w+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FS)( ;)", r"\1E\3", text, count=1)

# the die a tenth wider
match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
x1, y1, x2, y2 = (int(value) for value in match.groups())
text = text.replace(match.group(0), f"DIEAREA ( {x1} {y1} ) ( {x2 + (x2 - x1) // 10} {y2} ) ;", 1)

# pass_in_data[0] at the top edge
pin = re.search(r"(- pass_in_data\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", text, re.S)
text = text[:pin.start()] + f"{pin.group(1)}{(x1 + x2) // 2} {y2}{pin.group(4)}S" + text[pin.end():]

if not turned:
    raise SystemExit("no macro to turn")
open(target, "w").write(text)
