#!/usr/bin/env python3
"""usage: spare_access.py TECH.lef CELLS.lef ROUTED.def LAYERS OUT.txt

Lists the spare gates of a routed layout whose output pin no change of the
lower metal can reach. A spare's output has never been routed, so wires of
other nets may run over it. A metal-only ECO that holds every net wired above
LAYERS (as Metal2-Metal3) keeps those nets' Metal2 where it is; a pin is
reachable if a Metal1-to-Metal2 via fits on it with the Metal2 spacing to every
Metal2 shape of such a net. Nets wired on LAYERS alone are routed again when
they lie beside a used spare, and clock nets are held. OUT.txt names each
covered spare, one a line; the ECO script leaves them out of its pool."""

import re
import sys
from collections import defaultdict

STEP = 5  # database units between candidate via positions


def read_lef_vias(lef):
    """Metal1 and Metal2 rectangles of each fixed via, in microns"""
    vias = {}
    name = layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Via"] or words[:1] == ["VIA"]:
                name, layer = words[1], None
                vias[name] = defaultdict(list)
            elif name and words[:1] == ["LAYER"]:
                layer = words[1]
            elif name and layer and words[:1] == ["RECT"]:
                vias[name][layer].append(tuple(float(value) for value in words[1:5]))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def read_spacing(lef, layer_name):
    """the layer's narrowest spacing: a SPACING line, or the first entry of
    its spacing table's first WIDTH row"""
    layer = None
    in_table = False
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer, in_table = words[1], False
            elif layer == layer_name and words[:1] == ["SPACING"] and len(words) >= 2:
                return float(words[1])
            elif layer == layer_name and words[:1] == ["SPACINGTABLE"]:
                in_table = True
            elif layer == layer_name and in_table and words[:1] == ["WIDTH"] and len(words) >= 3:
                return float(words[2])
    raise SystemExit(f"spare_access: no spacing for {layer_name}")


def read_output_pins(lef):
    """each cell's output pins as Metal1 rectangles and its size"""
    cells = {}
    macro = pin = None
    direction = None
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                cells[macro] = {"size": None, "outputs": {}}
            elif macro and words[:1] == ["SIZE"]:
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin, direction, rects, layer = words[1], None, [], None
            elif macro and pin and words[:1] == ["DIRECTION"]:
                direction = words[1]
            elif macro and pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif macro and pin and words[:1] == ["RECT"] and layer == "Metal1":
                rects.append(tuple(float(value) for value in words[1:5]))
            elif macro and pin and words[:1] == ["END"] and words[1:2] == [pin]:
                if direction == "OUTPUT":
                    cells[macro]["outputs"][pin] = rects
                pin = None
    return cells


def place(rect, orient, width, height, x, y, units):
    x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        raise SystemExit(f"spare_access: orientation {orient} is not read")
    return (x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units))


def sections(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        raise SystemExit(f"spare_access: no COMPONENTS or NETS in {path}")
    return units, components.group(1), nets.group(1)


def held(name, entry, allowed):
    if name.startswith("clknet") or re.search(r"\+ USE CLOCK", entry) or "NONDEFAULTRULE" in entry:
        return True
    routing = entry.partition("+ ROUTED")[2]
    for token in re.findall(r"\b(?:Top)?(?:Metal|Via)\d\w*", routing):
        if re.match(r"(?:Top)?(?:Metal|Via)\d", token).group(0) not in allowed:
            return True
    return False


def metal2_shapes(entry, vias, units, half, layers_below):
    """Metal2 rectangles of a net's regular wiring"""
    shapes = []
    routing = entry.partition("+ ROUTED")[2]
    for path in re.split(r"\bNEW\b", routing.rstrip().rstrip(";")):
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        x = y = None
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if "RECT" in tokens:
            numbers = [int(value) for value in re.findall(r"-?\d+", path.split("RECT")[1])[:4]]
            if layer == "Metal2":
                x0, y0 = points[0]
                shapes.append((x0 + numbers[0], y0 + numbers[1], x0 + numbers[2], y0 + numbers[3]))
            continue
        if layer == "Metal2":
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                shapes.append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
        after = path[path.rfind(")") + 1:].split()
        if after and after[0] not in (";", "+") and points:
            via = vias.get(after[0])
            if via is None:
                raise SystemExit(f"spare_access: the via {after[0]} is not in the technology LEF")
            xv, yv = points[-1]
            for x1, y1, x2, y2 in via.get("Metal2", []):
                shapes.append((xv + round(x1 * units), yv + round(y1 * units), xv + round(x2 * units), yv + round(y2 * units)))
    return shapes


def reachable(pin_rects, shapes, pad1, pad2, spacing):
    """a via position on the pin whose Metal1 pad lies on the pin and whose
    Metal2 pad keeps the spacing to every held shape"""
    for x1, y1, x2, y2 in pin_rects:
        xs = range(x1 - pad1[0], x2 - pad1[2] + 1, STEP)
        ys = range(y1 - pad1[1], y2 - pad1[3] + 1, STEP)
        for x in xs:
            for y in ys:
                px1, py1, px2, py2 = x + pad2[0], y + pad2[1], x + pad2[2], y + pad2[3]
                if all(px2 + spacing <= a or b + spacing <= px1 or py2 + spacing <= c or d + spacing <= py1
                       for a, c, b, d in shapes):
                    return True
    return False


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    tech, cell_lef, routed, layers, out = sys.argv[1:]
    vias = read_lef_vias(tech)
    spacing_um = read_spacing(tech, "Metal2")
    cells = read_output_pins(cell_lef)
    units, components, nets = sections(routed)
    top = int(re.search(r"\d+$", layers.split("-")[1]).group(0))
    allowed = {f"Metal{index}" for index in range(1, top + 1)} | {f"Via{index}" for index in range(1, top)}
    spacing = round(spacing_um * units)
    via = vias.get("Via1_YY")
    if via is None or not via.get("Metal1") or not via.get("Metal2"):
        raise SystemExit("spare_access: no Via1_YY with Metal1 and Metal2 pads in the technology LEF")
    pad1 = tuple(round(value * units) for value in via["Metal1"][0])
    pad2 = tuple(round(value * units) for value in via["Metal2"][0])

    spares = []
    for match in re.finditer(r"^\s*- (spare_\S+_\d+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        cell = cells.get(master)
        if cell is None:
            raise SystemExit(f"spare_access: {master} is not in the cell LEF")
        if master.startswith("sg13g2_sdf") or not cell["outputs"]:
            continue
        width, height = cell["size"]
        pins = [place(rect, orient, width, height, int(x), int(y), units)
                for rects in cell["outputs"].values() for rect in rects]
        spares.append((name, pins))
    if not spares:
        raise SystemExit(f"spare_access: {routed} has no spare gate")

    # held Metal2 shapes near the spares only
    reach = 2 * units
    boxes = [(min(p[0] for p in pins) - reach, min(p[1] for p in pins) - reach,
              max(p[2] for p in pins) + reach, max(p[3] for p in pins) + reach) for _, pins in spares]
    grid = defaultdict(list)
    cell_size = 20 * units
    for index, (x1, y1, x2, y2) in enumerate(boxes):
        for gx in range(x1 // cell_size, x2 // cell_size + 1):
            for gy in range(y1 // cell_size, y2 // cell_size + 1):
                grid[gx, gy].append(index)
    near = defaultdict(list)
    half = round(0.1 * units)
    held_nets = 0
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.M | re.S):
        name, entry = match.group(1), match.group(0)
        if "+ ROUTED" not in entry or not held(name, entry, allowed):
            continue
        held_nets += 1
        for shape in metal2_shapes(entry, vias, units, half, allowed):
            x1, y1, x2, y2 = shape
            for gx in range(x1 // cell_size, x2 // cell_size + 1):
                for gy in range(y1 // cell_size, y2 // cell_size + 1):
                    for index in grid.get((gx, gy), ()):
                        bx1, by1, bx2, by2 = boxes[index]
                        if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                            near[index].append(shape)
    covered = [name for index, (name, pins) in enumerate(spares)
               if not reachable(pins, set(near[index]), pad1, pad2, spacing)]
    with open(out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in covered))
    print(f"spare_access: {len(covered)} of {len(spares)} spare gates have an output that Metal2 of the "
          f"{held_nets} held nets covers")


if __name__ == "__main__":
    main()
