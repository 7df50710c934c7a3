#!/usr/bin/env python3
"""usage: pin_order.py FINAL_DEF PINS_CSV

Writes the signal pins of a final layout with their direction, edge, layer,
centre and order along the edge (west and east edges from south to north,
north and south edges from west to east)."""

import csv
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nPINS ")
    body = text[start:text.index("\nEND PINS", start)]
    pins = []
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        direction = words[words.index("DIRECTION") + 1]
        layer = words[words.index("LAYER") + 1]
        numbers = re.findall(r"\( (-?\d+) (-?\d+) \)", statement)
        placed = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x0, y0 = float(words[placed + 2]), float(words[placed + 3])
        orient = words[placed + 5]
        corners = [ORIENT[orient](float(x), float(y)) for x, y in numbers[:2]]
        xs = sorted(x0 + x for x, _ in corners)
        ys = sorted(y0 + y for _, y in corners)
        box = [xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units]
        edges = [edge for edge, hit in (("west", abs(box[0] - die[0]) < 1e-3), ("east", abs(box[2] - die[2]) < 1e-3),
                                        ("south", abs(box[1] - die[1]) < 1e-3), ("north", abs(box[3] - die[3]) < 1e-3)) if hit]
        if len(edges) != 1:
            raise SystemExit(f"pin {name} lies on {len(edges)} die edges")
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        pins.append([name, direction.lower(), edges[0], layer, centre[0], centre[1]])
    if not pins:
        raise SystemExit("no signal pins in the DEF")

    rows = []
    for edge in ("west", "north", "east", "south"):
        along = 5 if edge in ("west", "east") else 4
        on_edge = sorted((pin for pin in pins if pin[2] == edge), key=lambda pin: (pin[along], pin[0]))
        for order, pin in enumerate(on_edge, 1):
            rows.append(pin[:4] + [f"{pin[4]:.3f}", f"{pin[5]:.3f}", order])
    with open(sys.argv[2], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um", "order"])
        writer.writerows(rows)
    print(f"{len(rows)} signal pins written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
