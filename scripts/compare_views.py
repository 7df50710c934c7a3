#!/usr/bin/env python3
"""usage: compare_views.py TOP BASE_VIEWS ECO_VIEWS

Holds the ECO revision's pin order file and abstract to the base revision's:
every pin with the same direction, edge, layer, position and order, and the
abstracts equal in size, pins and obstructions."""

import csv
import os
import re
import sys


def read_pins(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][0] != "pin":
        raise SystemExit(f"{path} is not a pin order file")
    return {row[0]: row[1:] for row in rows[1:]}


def lef_sections(path):
    """The abstract's SIZE line, each PIN block and the OBS block, by name."""
    text = open(path).read()
    macro = re.search(r"\nMACRO (\S+)\n(.*?)\nEND \1", text, re.S)
    if not macro:
        raise SystemExit(f"{path} holds no macro")
    body = macro.group(2)
    sections = {"SIZE": re.search(r"^\s*SIZE .*$", body, re.M).group(0).strip()}
    for name, block in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1", body, re.S):
        sections[f"PIN {name}"] = " ".join(block.split())
    obstruction = re.search(r"\n\s*OBS\n(.*?)\n\s*END\b", body, re.S)
    sections["OBS"] = " ".join(obstruction.group(1).split()) if obstruction else ""
    return sections


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    top, base, eco = sys.argv[1:]
    problems = []

    base_pins = read_pins(os.path.join(base, f"{top}_pins.csv"))
    eco_pins = read_pins(os.path.join(eco, f"{top}_pins.csv"))
    for name in sorted(set(base_pins) | set(eco_pins)):
        if name not in eco_pins:
            problems.append(f"pin {name} is missing from the ECO revision")
        elif name not in base_pins:
            problems.append(f"pin {name} is new in the ECO revision")
        elif base_pins[name] != eco_pins[name]:
            problems.append(f"pin {name}: base {' '.join(base_pins[name])}, ECO {' '.join(eco_pins[name])}")
    print(f"pin order: {len(base_pins)} pins in the base, {len(eco_pins)} in the ECO revision")

    base_lef = lef_sections(os.path.join(base, f"{top}.lef"))
    eco_lef = lef_sections(os.path.join(eco, f"{top}.lef"))
    for name in sorted(set(base_lef) | set(eco_lef)):
        if base_lef.get(name) != eco_lef.get(name):
            problems.append(f"abstract {name} differs")
    print(f"abstract: {len(base_lef)} sections in the base, {len(eco_lef)} in the ECO revision")

    for problem in problems[:20]:
        print(f"FAIL  {problem}")
    if problems:
        print(f"compare_views: {len(problems)} differences")
        sys.exit(1)
    print("compare_views: pin order and abstract equal")


if __name__ == "__main__":
    main()
