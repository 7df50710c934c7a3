#!/usr/bin/env python3
"""Filled GDS: the final layout as streamed, with the fill shapes of a DEF's
FILLS section added to its top cell, written without time stamps so that
its checksum repeats.

    fill_gds.py FINAL.gds FILLED.def OUT.gds TOP LAYER=NUMBER/DATATYPE...
"""
import re
import sys

import klayout.db as db

source, def_file, target, top_name, *pairs = sys.argv[1:]
numbers = dict(pair.split("=") for pair in pairs)
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None or layout.top_cells() != [top]:
    sys.exit(f"{source} has no single top cell {top_name}")

pattern = re.compile(r"\s*- LAYER (\S+)(?: \+ \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
counts = {}
seen_fills = False
with open(def_file) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS") and round(1 / layout.dbu) != int(line.split()[3]):
            sys.exit(f"{def_file}: {line.strip()} against a database unit of {layout.dbu} um in {source}")
        if line.startswith("FILLS"):
            seen_fills = True
            break
    for line in file:
        if line.startswith("END FILLS"):
            break
        match = pattern.match(line)
        if not match:
            sys.exit(f"{def_file}: fill not read: {line.strip()}")
        name = match.group(1)
        if name not in numbers:
            sys.exit(f"{def_file}: no GDS layer given for fill on {name}")
        layer, datatype = numbers[name].split("/")
        x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
        top.shapes(layout.layer(int(layer), int(datatype))).insert(db.Box(x1, y1, x2, y2))
        counts[name] = counts.get(name, 0) + 1
if not seen_fills or not counts:
    sys.exit(f"{def_file} has no fill")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print("fill_gds: " + ", ".join(f"{name} {count}" for name, count in counts.items()) + f" shapes added, written to {target}")
