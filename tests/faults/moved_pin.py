#!/usr/bin/env python3
"""Deliberate test bug: a copy of a final DEF with pass_out_data[0] moved one
Metal3 track (0.42 um) north along its edge, for the view comparison to refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"(- pass_out_data\[0\] .*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", text, re.S)
if not pin:
    raise SystemExit("pass_out_data[0] is not placed in the DEF")
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
moved = int(pin.group(3)) + round(0.42 * units)
text = text[:pin.start()] + f"{pin.group(1)}{pin.group(2)} {moved}{pin.group(4)}" + text[pin.end():]
open(target, "w").write(text)
