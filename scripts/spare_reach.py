#!/usr/bin/env python3
"""Distance from the units that the spare islands were not placed for to the
nearest spare of each type, for an ECO that the plan did not foresee."""
import argparse
import re
import sys

import numpy

from spare_map import Failure, find_spares, plain, read_lefs, short, table

# units by the start of their cells' names; engine units once per engine
UNITS = [(f"interpolator {engine}", f"g_engine[{engine}].u_engine.u_interpolator.") for engine in range(4)] + \
        [(f"correlator {engine}", f"g_engine[{engine}].u_engine.u_correlator.") for engine in range(4)] + \
        [("ingest", "u_ingest.")]
TYPES = ["flop", "mux", "gate", "inverter", "buffer", "delay", "diode"]
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_placements(path):
    layout = {"path": path, "units": None, "masters": {}, "placed": {}, "nets": {}, "pins": {}}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                text = ""
                for line in stream:
                    if line.startswith("END COMPONENTS"):
                        break
                    text += line
                    if not text.rstrip().endswith(";"):
                        continue
                    words = text.split(None, 3)
                    if len(words) >= 3 and words[0] == "-":
                        layout["masters"][words[1]] = words[2]
                        match = PLACEMENT.search(text)
                        if match:
                            layout["placed"][words[1]] = (int(match.group(1)), int(match.group(2)))
                    text = ""
                break
    if layout["units"] is None:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS line")
    return layout


def spare_type(master):
    if master.startswith("sdf"):
        return "flop"
    if master.startswith("mux"):
        return "mux"
    if master.startswith("inv"):
        return "inverter"
    if master.startswith("buf"):
        return "buffer"
    if master.startswith("dly"):
        return "delay"
    if master.startswith("antenna"):
        return "diode"
    return "gate"


def centre(name, layout, views):
    x, y = layout["placed"][name]
    width, height = views[layout["masters"][name]]["size"]
    return x / layout["units"] + width / 2, y / layout["units"] + height / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated for macros")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    parser.add_argument("final", help="the final layout's DEF")
    arguments = parser.parse_args()

    problems = []
    try:
        views = read_lefs(arguments.lef)
        layout = read_placements(arguments.final)
        spares, ties = find_spares(layout, views, problems)
    except (Failure, OSError) as error:
        problems.append(str(error))
    if not problems:
        for name in spares:
            if name not in layout["placed"]:
                problems.append(f"spare {plain(name)} is not placed")
    if problems:
        for problem in problems:
            print(f"SPARE REACH FAIL {problem}")
        sys.exit(1)

    # spare positions by type
    types = {}
    for name, spare in spares.items():
        types.setdefault(spare_type(short(spare["master"])), []).append(centre(name, layout, views))
    names = [kind for kind in TYPES if kind in types]
    positions = {master: numpy.array(types[master]) for master in names}

    rows = []
    for label, prefix in UNITS:
        cells = [name for name in layout["masters"]
                 if plain(name).startswith(prefix) and name in layout["placed"] and not name.startswith("spare_")]
        if not cells:
            problems.append(f"no placed cell of {label} ({prefix}*)")
            continue
        points = numpy.array([centre(name, layout, views) for name in cells])
        row = [label, str(len(cells))]
        for master in names:
            # manhattan distance from each cell of the unit to its nearest spare of the type
            nearest = numpy.full(len(points), numpy.inf)
            for x, y in positions[master]:
                nearest = numpy.minimum(nearest, numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y))
            row.append(f"{numpy.median(nearest):.0f} / {nearest.max():.0f}")
        rows.append(row)
    if problems:
        for problem in problems:
            print(f"SPARE REACH FAIL {problem}")
        sys.exit(1)

    lines = [f"This table was written by scripts/spare_reach.py from the final layout {arguments.final}. "
             "Each entry is the median and the largest distance, in um along x plus y, from a cell of the unit "
             "to the nearest spare of the type; the count of spares of each type is in its heading "
             "(gate: the two-input to four-input logic gates).", ""]
    header = ["unit", "cells"] + [f"{master} ({len(types[master])})" for master in names]
    lines += table(header, rows, set(range(1, len(header))))
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare_reach: {len(rows)} units, {len(names)} spare types in {arguments.final}, written to {arguments.out}")


if __name__ == "__main__":
    main()
