"""Layer densities of a layout against the kit's density rules.

Usage: $PYTHON_EXE scripts/density.py LAYOUT.gds [--top NAME] [--strict]
"""

import argparse
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_PROPERTIES = os.path.join(TECH, "sg13g2.lyp")
RULE_VALUES = os.path.join(TECH, "drc", "rule_decks", "sg13g2_tech_default.json")

# layer, shapes joined, shapes cut, global (min, max) rules, window (min, max) rules, window size rule
LAYERS = [
    ("Activ", ["Activ.drawing", "Activ.filler", "Activ.mask"], [],
     ("AFil.g", "AFil.g1"), ("AFil.g2", "AFil.g3"), "AFil.g.w"),
    ("GatPoly", ["GatPoly.drawing", "GatPoly.filler"], [], ("GFil.g", None), None, None),
    ("Metal1", ["Metal1.drawing", "Metal1.filler"], ["Metal1.slit"],
     ("M1.j", "M1.k"), ("M1Fil.h", "M1Fil.k"), "MFil.h.w"),
]
for number in range(2, 6):
    LAYERS.append((f"Metal{number}", [f"Metal{number}.drawing", f"Metal{number}.filler"], [f"Metal{number}.slit"],
                   (f"M{number}.j", f"M{number}.k"), (f"M{number}Fil.h", f"M{number}Fil.k"), "MFil.h.w"))
for name, rules in (("TopMetal1", ("TM1.c", "TM1.d")), ("TopMetal2", ("TM2.c", "TM2.d"))):
    LAYERS.append((name, [f"{name}.drawing", f"{name}.filler"], [f"{name}.slit"], rules, None, None))


class LayoutError(Exception):
    pass


def layer_numbers(path):
    """Layer and datatype of each kit layer name, from the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise LayoutError(f"cannot read the kit's layer properties {path}: {error}")
    numbers = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[name.strip()] = (int(layer), int(datatype))
    return numbers


def rule_values(path):
    try:
        with open(path) as file:
            return json.load(file)["drc_rules"]
    except (OSError, ValueError, KeyError) as error:
        raise LayoutError(f"cannot read the kit's rule values {path}: {error}")


def rule_value(values, rule):
    # the deck's keys name Metal2 to Metal5 and their fillers together (Mn_j, MFil_h)
    key = rule.replace(".", "_")
    key = re.sub(r"^M[2-5]_", "Mn_", key)
    key = re.sub(r"^M[1-5]Fil_", "MFil_", key)
    if key not in values:
        raise LayoutError(f"the kit's rule values have no {key} for rule {rule}")
    return float(values[key])


def region(layout, top, numbers, names):
    shapes = db.Region()
    for name in names:
        if name not in numbers:
            raise LayoutError(f"the kit's layer properties define no layer {name}")
        index = layout.find_layer(*numbers[name])
        if index is not None:
            shapes += db.Region(top.begin_shapes_rec(index))
    return shapes


def positions(start, length, window, step):
    count = max(1 + math.floor((length - window) / step), 1)
    found = [start + index * step for index in range(count)]
    if length > window + (count - 1) * step:
        found.append(start + max(length - window, 0))
    return found


# windows as the deck places them: stepped by half their size from the lower
# left corner, with a last row and column flush with the top and right edges
def windows(chip, size):
    width = chip.width()
    height = chip.height()
    step = size // 2
    boxes = []
    for y in positions(chip.bottom, height, size, step):
        for x in positions(chip.left, width, size, step):
            boxes.append(db.Box(x, y, x + size, y + size) & chip)
    return boxes


def verdict(value, low, high):
    if low is not None and value < low:
        return "FAIL"
    if high is not None and value > high:
        return "FAIL"
    return "pass"


def limits(low, high):
    return f"{'' if low is None else f'{100 * low:.0f}'}..{'' if high is None else f'{100 * high:.0f}'}"


def main():
    parser = argparse.ArgumentParser(description="layer densities of a GDS against the kit's density rules")
    parser.add_argument("layout")
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    parser.add_argument("--strict", action="store_true", help="exit 1 when a rule fails")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="the kit's KLayout layer properties")
    parser.add_argument("--rule-values", default=RULE_VALUES, help="the kit's DRC rule values")
    arguments = parser.parse_args()

    numbers = layer_numbers(arguments.layer_properties)
    values = rule_values(arguments.rule_values)
    for name, joined, cut, global_rules, window_rules, size_rule in LAYERS:
        for layer in joined + cut + ["prBoundary.drawing", "EdgeSeal.boundary"]:
            if layer not in numbers:
                raise LayoutError(f"the kit's layer properties define no layer {layer}")
        for rule in global_rules + (window_rules or ()) + (size_rule,):
            if rule is not None:
                rule_value(values, rule)

    layout = db.Layout()
    try:
        layout.read(arguments.layout)
    except Exception as error:
        raise LayoutError(f"cannot read {arguments.layout}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            raise LayoutError(f"{arguments.layout} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise LayoutError(f"{arguments.layout} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    # chip area as the deck takes it: prBoundary, else the seal ring, else the extent
    chip = region(layout, top, numbers, ["prBoundary.drawing"])
    source = "prBoundary"
    if chip.is_empty():
        chip = region(layout, top, numbers, ["EdgeSeal.boundary"])
        source = "EdgeSeal boundary"
    if chip.is_empty():
        chip = db.Region(top.bbox())
        source = "layout extent"
    chip_box = chip.bbox()
    chip_area = chip.area()
    if chip_area == 0:
        raise LayoutError(f"{arguments.layout}: cell {top.name} is empty")
    dbu = layout.dbu
    print(f"{arguments.layout}: cell {top.name}, chip area {chip_area * dbu * dbu:.0f} um2 ({source}, "
          f"{chip_box.width() * dbu:.2f} x {chip_box.height() * dbu:.2f} um)")

    failed = []
    rows = []
    for name, joined, cut, global_rules, window_rules, size_rule in LAYERS:
        shapes = region(layout, top, numbers, joined)
        slits = region(layout, top, numbers, cut)
        if not slits.is_empty():
            shapes = shapes - slits
        shapes.merge()
        area = shapes.area()
        density = area / chip_area
        low, high = (None if rule is None else rule_value(values, rule) for rule in global_rules)
        result = verdict(density, low, high)
        if result == "FAIL":
            failed.append(global_rules[0] if low is not None and density < low else global_rules[1])
        row = [name, f"{area * dbu * dbu:.0f}", f"{100 * density:.2f}", limits(low, high), result]

        if window_rules:
            size = round(rule_value(values, size_rule) / dbu)
            low, high = (rule_value(values, rule) for rule in window_rules)
            ratios = []
            for box in windows(chip_box, size):
                window_area = (chip & db.Region(box)).area()
                ratios.append((shapes.area(box) / window_area, box))
            lowest, lowest_box = min(ratios, key=lambda item: item[0])
            highest, highest_box = max(ratios, key=lambda item: item[0])
            window_result = "pass"
            if lowest < low:
                failed.append(window_rules[0])
                window_result = "FAIL"
            if highest > high:
                failed.append(window_rules[1])
                window_result = "FAIL"
            row += [f"{100 * lowest:.2f}", f"{lowest_box.left * dbu:.0f},{lowest_box.bottom * dbu:.0f}",
                    f"{100 * highest:.2f}", f"{highest_box.left * dbu:.0f},{highest_box.bottom * dbu:.0f}",
                    f"{len(ratios)} x {size * dbu:.0f}", limits(low, high), window_result]
        else:
            row += ["", "", "", "", "", "", ""]
        rows.append(row)

    header = ["layer", "area um2", "global %", "limits %", "global",
              "lowest %", "at", "highest %", "at", "windows", "limits %", "window"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"failed rules: {' '.join(failed) if failed else 'none'}")
    return 1 if failed and arguments.strict else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)
