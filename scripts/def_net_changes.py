#!/usr/bin/env python3
"""usage: def_net_changes.py [--nets FILE] [--cells FILE] BASE.def CHANGED.def [HELD_LAYER...]:
the nets whose wiring differs between two layouts, the wire and vias added or
taken away on each layer, and a failure when a held layer changed; --nets
writes the names of those nets that CHANGED.def holds to FILE, one a line,
and --cells the instances of CHANGED.def whose cell, place and orientation
BASE.def has on no instance (new, moved or resized cells)"""

import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\(|\)|[^\s()]+")


def nets(path):
    found = {}
    units = 1000
    with open(path) as handle:
        inside = False
        name = None
        text = []
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                found[name] = " ".join(text)
                name = None
    if not found:
        raise SystemExit(f"def_net_changes: no NETS section in {path}")
    return found, units


PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    """(name, cell, x, y, orientation) of every placed instance"""
    found = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = PLACED.match(line)
            if match:
                found.append(match.groups())
            elif line.strip().startswith("- "):
                raise SystemExit(f"def_net_changes: unread component line in {path}: {line.strip()}")
    if not found:
        raise SystemExit(f"def_net_changes: no COMPONENTS section in {path}")
    return found


def wiring(text, units):
    """wire length in um by layer, via count by name, and the segments and
    vias themselves"""
    lengths = defaultdict(float)
    vias = defaultdict(int)
    shapes = set()
    start = text.find("+ ROUTED")
    if start < 0:
        return lengths, vias, shapes
    tokens = TOKEN.findall(text[start:])
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            index += 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                shapes.add((layer, min(last, (x, y)), max(last, (x, y))))
            last = (x, y)
            continue
        if token in ("+", ";"):
            if token == "+" and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                break
            index += 1
            continue
        if token == "RECT":
            index += 1
            while tokens[index] != ")":
                index += 1
            index += 1
            continue
        if token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
            index += 2 if token != "TAPER" else 1
            continue
        if last is not None and not token.lstrip("-").isdigit():
            vias[token] += 1
            shapes.add((token, last))
        index += 1
    return lengths, vias, shapes


def main():
    arguments = sys.argv[1:]
    names_file = None
    cells_file = None
    while arguments[:1] in (["--nets"], ["--cells"]):
        if len(arguments) < 2:
            raise SystemExit(__doc__)
        if arguments[0] == "--nets":
            names_file = arguments[1]
        else:
            cells_file = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    base, units = nets(arguments[0])
    changed, _ = nets(arguments[1])
    held = set(arguments[2:])
    rerouted = []
    added = defaultdict(float)
    removed = defaultdict(float)
    via_change = defaultdict(int)
    held_changes = []
    for name in sorted(set(base) | set(changed)):
        old = base.get(name, "")
        new = changed.get(name, "")
        old_route = old[old.find("+ ROUTED"):] if "+ ROUTED" in old else ""
        new_route = new[new.find("+ ROUTED"):] if "+ ROUTED" in new else ""
        if old_route == new_route:
            continue
        rerouted.append(name)
        old_lengths, old_vias, old_shapes = wiring(old, units)
        new_lengths, new_vias, new_shapes = wiring(new, units)
        for shape in old_shapes ^ new_shapes:
            if any(shape[0] == layer or shape[0].startswith(layer + "_") for layer in held):
                held_changes.append(f"{name} {shape[0]}")
        for layer in set(old_lengths) | set(new_lengths):
            difference = new_lengths[layer] - old_lengths[layer]
            if difference > 0:
                added[layer] += difference
            else:
                removed[layer] -= difference
        for via in set(old_vias) | set(new_vias):
            via_change[via] += new_vias[via] - old_vias[via]
    print(f"nets with changed wiring: {len(rerouted)}")
    if cells_file is not None:
        placed = {tuple(entry[1:]) for entry in components(arguments[0])}
        moved = [entry[0] for entry in components(arguments[1]) if tuple(entry[1:]) not in placed]
        print(f"instances new, moved or resized: {len(moved)}")
        with open(cells_file, "w") as handle:
            handle.write("".join(f"{name}\n" for name in moved))
    if names_file is not None:
        with open(names_file, "w") as handle:
            # nets of the changed layout alone: a net that it lacks left only room
            handle.write("".join(f"{name}\n" for name in rerouted if name in changed))
    for layer in sorted(set(added) | set(removed)):
        print(f"layer {layer}: {added[layer]:.1f} um added, {removed[layer]:.1f} um taken away")
    for via in sorted(via_change):
        if via_change[via]:
            print(f"via {via}: {via_change[via]:+d}")
    if held_changes:
        print(f"FAIL  held layers changed on {len(held_changes)} nets, such as {held_changes[:5]}")
        sys.exit(1)
    if held:
        print(f"held layers unchanged: {' '.join(sorted(held))}")


if __name__ == "__main__":
    main()
