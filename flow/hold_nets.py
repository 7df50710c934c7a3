#!/usr/bin/env python3
"""usage: hold_nets.py special TECH.lef CELLS.lef PATCHED.def CHANGED.txt LAYERS REACH SCRATCH.def REROUTED.txt
       hold_nets.py splice PATCHED.def ROUTED.def REROUTED.txt OUT.def

special: the patched layout with every routed net that CHANGED.txt does not
name turned into a special net, its wires as special wires widened by half
their width at each end, so that the router takes them as fixed shapes and
routes the changed nets alone. A signal net that is not a clock net, has
wiring within REACH um of a spare cell that a changed net reaches, and is
wired on the routing layers LAYERS (as Metal2-Metal3, with Metal1 and the
vias between them) alone is left to the router as well, without its wiring,
since it may cover a pin that the spare cell has never used; the changed
and so released nets are written to REROUTED.txt.
splice: the patched layout with the rerouted nets' wiring taken from the
router's result; every other net keeps its wiring as it was."""

import re
import sys


def read_widths(lef):
    widths = {}
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";":
                widths.setdefault(layer, float(words[1]))
    return widths


def split_def(path):
    """the text before NETS, the net entries in order, and the text after"""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        raise SystemExit(f"hold_nets: no NETS section in {path}")
    body = text[start.end():end.start()]
    entries = []
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return text[:start.start()], entries, text[end.end():]


def read_names(path):
    with open(path) as handle:
        names = {line.strip() for line in handle if line.strip()}
    if not names:
        raise SystemExit(f"hold_nets: {path} names no net")
    return names


def special_wiring(entry, widths, units):
    """the routing of a regular net entry as special wiring"""
    head, _, routing = entry.partition("+ ROUTED")
    if not routing:
        return None
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
    paths = []
    for path in re.split(r"\bNEW\b", routing.rstrip().rstrip(";")):
        tokens = path.replace("TAPER", " ").split()
        layer = tokens[0]
        points = re.findall(r"\(([^)]*)\)", path)
        after = path[path.rfind(")") + 1:].split()
        half = round(widths[layer] * units / 2)
        if "RECT" in tokens:
            x, y = (int(value) for value in points[0].split()[:2])
            x1, y1, x2, y2 = (int(value) for value in points[1].split())
            # a special wire's width must be even, so an odd patch grows by
            # one unit, which only widens the router's obstruction
            width = min(x2 - x1, y2 - y1)
            width += width % 2
            if x2 - x1 >= y2 - y1:
                line = f"( {x + x1} {y + (y1 + y2) // 2} ) ( {x + x2} * )"
            else:
                line = f"( {x + (x1 + x2) // 2} {y + y1} ) ( * {y + y2} )"
            paths.append(f"{layer} {width} {line}")
            continue
        first = points[0].split()
        x0, y0 = int(first[0]), int(first[1])
        if len(points) == 1:
            if not after:
                continue
            paths.append(f"{layer} 0 ( {x0} {y0} ) {after[0]}")
            continue
        second = points[1].split()
        x1 = x0 if second[0] == "*" else int(second[0])
        y1 = y0 if second[1] == "*" else int(second[1])
        if y0 == y1:
            low, high = sorted((x0, x1))
            line = f"( {low - half} {y0} ) ( {high + half} {y0} )"
        else:
            low, high = sorted((y0, y1))
            line = f"( {x0} {low - half} ) ( {x0} {high + half} )"
        paths.append(f"{layer} {2 * half} {line}")
        if after:
            paths.append(f"{layer} 0 ( {x1} {y1} ) {after[0]}")
    if not paths:
        return None
    return head + "\n      + ROUTED " + "\n      NEW ".join(paths) + " ;\n"


def read_sizes(lef):
    sizes = {}
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def spare_boxes(before, entries, names, sizes, units, reach):
    """boxes of the spare cells that the changed nets reach, widened by REACH"""
    used = set()
    for name, entry in entries:
        if name in names:
            used.update(re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", entry))
    boxes = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", before, re.M):
        inst, master, x, y, orient = match.groups()
        if inst not in used:
            continue
        if master not in sizes:
            raise SystemExit(f"hold_nets: no size for {master} in the cell LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y, margin = int(x), int(y), round(reach * units)
        boxes.append((x - margin, y - margin, x + round(width * units) + margin, y + round(height * units) + margin))
    if len(boxes) != len(used):
        raise SystemExit(f"hold_nets: {len(used) - len(boxes)} used spare cells are not placed in the layout")
    return boxes


def wiring_layers(entry):
    layers = set()
    for path in re.split(r"\bNEW\b|\+ ROUTED", entry.partition("+ ROUTED")[2]):
        tokens = path.split()
        if tokens:
            layers.add(tokens[0])
        after = path[path.rfind(")") + 1:].split()
        if after and after[0] not in (";", "+"):
            via = re.match(r"(Top)?Via\d+", after[0], re.I)
            if not via:
                raise SystemExit(f"hold_nets: cannot read the via {after[0]}")
            layers.add(via.group(0))
    return layers


GRID = 20000  # database units of the grid that finds boxes near a segment


def box_grid(boxes):
    grid = {}
    for box in boxes:
        x1, y1, x2, y2 = box
        for gx in range(x1 // GRID, x2 // GRID + 1):
            for gy in range(y1 // GRID, y2 // GRID + 1):
                grid.setdefault((gx, gy), []).append(box)
    return grid


def wiring_near(entry, grid):
    """whether a wire segment, via or patch of the net meets one of the boxes"""
    routing = entry.partition("+ ROUTED")[2]
    for path in re.split(r"\bNEW\b", routing):
        points = []
        x = y = 0
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path.split("RECT")[0]):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        segments = list(zip(points, points[1:])) or [(point, point) for point in points]
        for (xa, ya), (xb, yb) in segments:
            left, right, bottom, top = min(xa, xb), max(xa, xb), min(ya, yb), max(ya, yb)
            for gx in range(left // GRID, right // GRID + 1):
                for gy in range(bottom // GRID, top // GRID + 1):
                    for x1, y1, x2, y2 in grid.get((gx, gy), ()):
                        if left <= x2 and x1 <= right and bottom <= y2 and y1 <= top:
                            return True
    return False


def special(lef, cell_lef, patched, changed, layers, reach, scratch, rerouted):
    widths = read_widths(lef)
    names = read_names(changed)
    before, entries, after = split_def(patched)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", before).group(1))
    bottom, top = (int(re.search(r"\d+$", layer).group(0)) for layer in layers.split("-"))
    allowed = {f"Metal{index}" for index in range(1, top + 1)} | {f"Via{index}" for index in range(1, top)}
    boxes = spare_boxes(before, entries, names, sizes=read_sizes(cell_lef), units=units, reach=float(reach))
    grid = box_grid(boxes)
    released = set()
    for name, entry in entries:
        if name in names or "+ ROUTED" not in entry or re.search(r"\+ USE (CLOCK|POWER|GROUND)", entry):
            continue
        if name.startswith("clknet") or "NONDEFAULTRULE" in entry:
            continue
        if wiring_layers(entry) <= allowed and wiring_near(entry, grid):
            released.add(name)
    kept = []
    held = []
    for name, entry in entries:
        if name in released:
            kept.append(entry.partition("+ ROUTED")[0].rstrip() + " ;\n")
            continue
        wiring = None if name in names else special_wiring(entry, widths, units)
        if wiring is None:
            kept.append(entry)
        else:
            held.append(wiring)
    found = {name for name, _ in entries} & names
    if found != names:
        raise SystemExit(f"hold_nets: {len(names - found)} changed nets are not in {patched}")
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", before, re.M | re.S)
    if not match:
        raise SystemExit(f"hold_nets: no SPECIALNETS section ahead of NETS in {patched}")
    count = int(match.group(1)) + len(held)
    specials = f"SPECIALNETS {count} ;\n{match.group(2)}{''.join(held)}END SPECIALNETS\n"
    before = before[:match.start()] + specials + before[match.end():]
    with open(scratch, "w") as out:
        out.write(before)
        out.write(f"NETS {len(kept)} ;\n")
        out.write("\n".join(entry.rstrip("\n") for entry in kept) + "\n")
        out.write("END NETS\n")
        out.write(after)
    with open(rerouted, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(names | released)))
    print(f"hold_nets: {len(held)} nets held as special wiring, {len(kept)} left to route or unrouted, "
          f"{len(released)} of them neighbours of {len(boxes)} used spares released from their wiring")


def splice(patched, routed, changed, out_path):
    names = read_names(changed)
    before, entries, after = split_def(patched)
    _, routed_entries, _ = split_def(routed)
    new = {name: entry for name, entry in routed_entries if name in names}
    if set(new) != names:
        raise SystemExit(f"hold_nets: {len(names - set(new))} changed nets are not in {routed}")
    unrouted = [name for name in names if "+ ROUTED" not in new[name] and new[name].count("(") > 2]
    spliced = [new[name] if name in names else entry for name, entry in entries]
    with open(out_path, "w") as out:
        out.write(before)
        out.write(f"NETS {len(spliced)} ;\n")
        out.write("\n".join(entry.rstrip("\n") for entry in spliced) + "\n")
        out.write("END NETS\n")
        out.write(after)
    print(f"hold_nets: wiring of {len(new)} changed nets spliced in, {len(unrouted)} of them without wiring")


def main():
    if len(sys.argv) == 10 and sys.argv[1] == "special":
        special(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
