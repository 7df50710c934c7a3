#!/usr/bin/env python3
"""usage: wire_crossings.py ROUTED_DEF

Lists the points where four wires of one net meet on one layer, and marks
those with a via at the same point. The sign-off's extraction, which reads
the DEF, dropped one branch at such a point with a via (net8641 of the
layout with core Metal5 straps), although the layout is connected there."""

import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routes(statement):
    """Yield (layer, points, via) for each ROUTED or NEW part of a net."""
    for route in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
        route = route.split("+")[0]
        words = route.split()
        if not words:
            continue
        layer = words[0]
        rest = re.sub(r"RECT\s*\([^)]*\)", " ", route[route.index(layer) + len(layer):])
        points = []
        for match in POINT.finditer(rest):
            x, y = match.groups()
            if points:
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            points.append((x, y))
        via = bool(POINT.sub(" ", rest).split())
        yield layer, points, via


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    crossings = 0
    with_via = []
    for statement in body.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        ends = defaultdict(int)
        vias = set()
        for layer, points, via in routes(statement):
            if via and points:
                vias.add(points[-1])
            for first, second in zip(points, points[1:]):
                if first != second:
                    ends[(layer, first)] += 1
                    ends[(layer, second)] += 1
        for (layer, point), count in ends.items():
            if count >= 4:
                crossings += 1
                if point in vias:
                    with_via.append((name.group(1), layer, point))
    for net, layer, (x, y) in with_via:
        print(f"{net} {layer} ({x / units:.3f}, {y / units:.3f})")
    print(f"four-way crossings: {crossings}, {len(with_via)} with a via at the crossing")


if __name__ == "__main__":
    main()
