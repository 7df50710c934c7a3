"""Activ fill of a filled layout, drawn into its top cell beside the GatPoly fill.

Usage: $PYTHON_EXE scripts/fill_activ.py FILLED.gds OUT.gds --def FINAL.def --lef LEF... [--top NAME]
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout",
                                "tech", "sg13g2.lyp")

# filler rules of the kit (SG13G2 layout rules, sections 5.6 and 5.9), in um
ACTIV_WIDTH = (1.0, 5.0)          # AFil.a1, AFil.a
ACTIV_SPACE = 0.42                # AFil.b
ACTIV_TO_ACTIV = 0.42             # AFil.c1
ACTIV_TO_GATE = 1.1               # AFil.c, Cont and GatPoly
ACTIV_TO_WELL = 1.0               # AFil.d, NWell and nBuLay
ACTIV_TO_TRANS = 1.0              # AFil.e
ACTIV_TO_PWELL_BLOCK = 1.5        # AFil.i
GATPOLY_WIDTH = (0.7, 5.0)        # GFil.b, GFil.a
GATPOLY_SPACE = 0.8               # GFil.c
GATPOLY_TO_DRAWN = 1.1            # GFil.d
GATPOLY_TO_WELL = 1.1             # GFil.e
GATPOLY_TO_TRANS = 1.1            # GFil.f
GATPOLY_DENSITY = 0.15            # GFil.g
ACTIV_DENSITY = 0.35              # AFil.g

# the region of the flow's GatPoly fill: the die less 1.1 um, every row and
# SRAM grown by 1.5 um cut out
DIE_MARGIN = 1.1
CELL_MARGIN = 1.5

# GFil.j allows GatPoly fill across Activ fill with an end cap of 0.18 um;
# the two fills are kept apart by AFil.c's 1.1 um instead, so that no fill
# forms a gate and GFil.j never applies
FILL_TO_FILL = 1.1

# the GatPoly fill is drawn again with the Activ fill: shapes in um as
# (layer, x1, y1, x2, y2), tried in turn, each on a grid of the given pitch
PATTERNS = [
    ("joint", [("Activ", 0.0, 0.0, 5.0, 5.0), ("GatPoly", 0.0, 6.1, 5.0, 7.5)], (5.8, 8.6)),
    ("Activ 5 x 5", [("Activ", 0.0, 0.0, 5.0, 5.0)], (5.42, 5.42)),
    ("GatPoly 5 x 1.4", [("GatPoly", 0.0, 0.0, 5.0, 1.4)], (5.8, 2.2)),
    ("GatPoly 2 x 0.7", [("GatPoly", 0.0, 0.0, 2.0, 0.7)], (2.8, 1.5)),
    ("Activ 2 x 2", [("Activ", 0.0, 0.0, 2.0, 2.0)], (2.42, 2.42)),
]
GRID = 0.005

LAYERS = {
    "Activ": ["Activ.drawing", "Activ.pin", "Activ.mask"],
    "Activ.filler": ["Activ.filler"],
    "Activ.nofill": ["Activ.nofill"],
    "GatPoly": ["GatPoly.drawing", "GatPoly.pin"],
    "GatPoly.filler": ["GatPoly.filler"],
    "GatPoly.nofill": ["GatPoly.nofill"],
    "Cont": ["Cont.drawing"],
    "Well": ["NWell.drawing", "nBuLay.drawing"],
    "TRANS": ["TRANS.drawing"],
    "PWell.block": ["PWell.block"],
    "Implant": ["pSD.drawing", "nSD.block", "SalBlock.drawing"],
}

NUMBER = re.compile(r"-?\d+")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)


class FillError(Exception):
    pass


def layer_numbers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise FillError(f"cannot read the kit's layer properties {path}: {error}")
    numbers = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            numbers[name.strip()] = (int(layer), int(datatype))
    for names in LAYERS.values():
        for name in names:
            if name not in numbers:
                raise FillError(f"the kit's layer properties {path} define no layer {name}")
    return numbers


def read_lefs(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        macro = site = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                    elif words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                    elif words[0] == "SIZE" and len(words) >= 4:
                        size = (float(words[1]), float(words[3]))
                        if macro:
                            sizes.setdefault(macro, size)
                        elif site:
                            sites.setdefault(site, size)
                    elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK":
                        blocks.add(macro)
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == macro:
                            macro = None
                        elif words[1] == site:
                            site = None
        except OSError as error:
            raise FillError(f"cannot read {path}: {error}")
    return sizes, blocks, sites


def statements(stream):
    text = ""
    for line in stream:
        if line.startswith("END "):
            return
        text += line
        if text.rstrip().endswith(";"):
            yield text
            text = ""


# rows and SRAM outlines, in database units, from the final DEF
def read_def(path, lefs, dbu):
    sizes, blocks, sites = lefs
    units = die = None
    cells = []
    try:
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                    if round(1 / dbu) != units:
                        raise FillError(f"{path}: {line.strip()} against a database unit of {dbu} um")
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in NUMBER.findall(line)]
                    die = db.Box(min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif line.startswith("ROW "):
                    words = line.split()
                    site, x, y = words[2], int(words[3]), int(words[4])
                    if site not in sites:
                        raise FillError(f"{path}: row site {site} is in no LEF given")
                    columns, rows = int(words[7]), int(words[9])
                    step_x, step_y = (int(words[11]), int(words[12])) if words[10] == "STEP" else (0, 0)
                    width, height = (round(value * units) for value in sites[site])
                    cells.append(db.Box(x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
                elif line.startswith("COMPONENTS "):
                    for text in statements(stream):
                        match = COMPONENT.search(text)
                        if not match:
                            continue
                        name, master, x, y, orient = match.groups()
                        if master not in sizes:
                            raise FillError(f"{path}: component {name} of {master}, which no LEF given holds")
                        if master in blocks:
                            width, height = (round(value * units) for value in sizes[master])
                            if orient in ("E", "W", "FE", "FW"):
                                width, height = height, width
                            cells.append(db.Box(int(x), int(y), int(x) + width, int(y) + height))
                    break
    except OSError as error:
        raise FillError(f"cannot read {path}: {error}")
    if units is None or die is None:
        raise FillError(f"{path} has no units or die area")
    if not cells:
        raise FillError(f"{path} has no rows")
    return die, cells


def gather(layout, top, numbers, names, search):
    shapes = db.Region()
    for name in names:
        index = layout.find_layer(*numbers[name])
        if index is not None:
            shapes.insert(db.RecursiveShapeIterator(layout, top, index, search, False))
    shapes.merge()
    return shapes


def place(layout, region, shapes, pitch, indexes):
    units = [round(value / layout.dbu) for value in pitch]
    pattern = layout.create_cell("fill_activ_pattern")
    for layer, *box in shapes:
        pattern.shapes(indexes[layer]).insert(db.Box(*(round(value / layout.dbu) for value in box)))
    scratch = layout.create_cell("fill_activ_scratch")
    scratch.fill_region(region, pattern.cell_index(), pattern.bbox(), db.Vector(units[0], 0),
                        db.Vector(0, units[1]), None)
    placed = {}
    for layer in set(layer for layer, *_ in shapes):
        placed[layer] = db.Region()
        placed[layer].insert(scratch.begin_shapes_rec(indexes[layer]))
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(pattern.cell_index())
    return placed


def main():
    parser = argparse.ArgumentParser(description="Activ fill, with the GatPoly fill drawn again beside it")
    parser.add_argument("layout", help="filled GDS")
    parser.add_argument("output", help="GDS to write")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the rows and SRAMs")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the row sites and SRAM sizes")
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    parser.add_argument("--layer-properties", default=LAYER_PROPERTIES, help="the kit's KLayout layer properties")
    arguments = parser.parse_args()
    start = time.time()

    if os.path.exists(arguments.output) and os.path.samefile(arguments.layout, arguments.output):
        raise FillError(f"{arguments.output} is the input; write the filled layout to a new file")
    numbers = layer_numbers(arguments.layer_properties)
    lefs = read_lefs(arguments.lef)

    layout = db.Layout()
    try:
        layout.read(arguments.layout)
    except Exception as error:
        raise FillError(f"cannot read {arguments.layout}: {error}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            raise FillError(f"{arguments.layout} has no cell {arguments.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise FillError(f"{arguments.layout} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    for name in ("Activ.drawing", "GatPoly.drawing"):
        if layout.find_layer(*numbers[name]) is None:
            raise FillError(f"{arguments.layout} has no {name} layer {'/'.join(map(str, numbers[name]))}")
    dbu = layout.dbu

    def units(value):
        return round(value / dbu)

    def grown(region, value):
        return region.sized(units(value))

    # fill region
    die, cells = read_def(arguments.def_file, lefs, dbu)
    keepouts = db.Region()
    for box in cells:
        keepouts.insert(box.enlarged(units(CELL_MARGIN), units(CELL_MARGIN)))
    keepouts.merge()
    region = db.Region(die.enlarged(-units(DIE_MARGIN), -units(DIE_MARGIN))) - keepouts

    # the flow's GatPoly fill in that region is taken out and drawn again
    indexes = {"Activ": layout.layer(*numbers["Activ.filler"]), "GatPoly": layout.layer(*numbers["GatPoly.filler"])}
    if not top.shapes(indexes["Activ"]).is_empty():
        raise FillError(f"{arguments.layout} holds Activ fill already")
    old_fill = db.Region()
    old_fill.insert(top.shapes(indexes["GatPoly"]))
    old_area = old_fill.interacting(region).area()
    top.shapes(indexes["GatPoly"]).clear()
    top.shapes(indexes["GatPoly"]).insert(old_fill.not_interacting(region))

    # front-end shapes near the region
    search = grown(region, 2 * CELL_MARGIN)
    shapes = {name: gather(layout, top, numbers, names, search) for name, names in LAYERS.items()}

    activ_region = (region
                    - grown(shapes["Activ"], ACTIV_TO_ACTIV)
                    - grown(shapes["Cont"] + shapes["GatPoly"], ACTIV_TO_GATE)
                    - grown(shapes["Well"], ACTIV_TO_WELL)
                    - grown(shapes["TRANS"], ACTIV_TO_TRANS)
                    - grown(shapes["PWell.block"], ACTIV_TO_PWELL_BLOCK)
                    - shapes["Activ.nofill"]
                    - grown(shapes["Activ.filler"], ACTIV_SPACE)
                    - grown(shapes["GatPoly.filler"], FILL_TO_FILL))
    gatpoly_region = (region
                      - grown(shapes["Activ"] + shapes["GatPoly"] + shapes["Cont"] + shapes["Implant"],
                              GATPOLY_TO_DRAWN)
                      - grown(shapes["Well"], GATPOLY_TO_WELL)
                      - grown(shapes["TRANS"], GATPOLY_TO_TRANS)
                      - shapes["GatPoly.nofill"]
                      - grown(shapes["GatPoly.filler"], GATPOLY_SPACE)
                      - grown(shapes["Activ.filler"], FILL_TO_FILL))

    # fill patterns in turn
    fills = {"Activ": db.Region(), "GatPoly": db.Region()}
    for name, pattern, pitch in PATTERNS:
        layers = set(layer for layer, *_ in pattern)
        available = activ_region if "Activ" in layers else gatpoly_region
        if layers == {"Activ", "GatPoly"}:
            available = activ_region & gatpoly_region
        placed = place(layout, available, pattern, pitch, indexes)
        for layer, found in placed.items():
            fills[layer] += found
            if layer == "Activ":
                activ_region -= grown(found, ACTIV_SPACE)
                gatpoly_region -= grown(found, FILL_TO_FILL)
            else:
                gatpoly_region -= grown(found, GATPOLY_SPACE)
                activ_region -= grown(found, FILL_TO_FILL)
        counts = ", ".join(f"{layer} {found.count()} shapes" for layer, found in sorted(placed.items()))
        print(f"fill_activ: {name}: {counts}")

    check(fills, region, shapes, dbu)

    for layer, found in fills.items():
        top.shapes(indexes[layer]).insert(found)

    die_area = die.area()
    activ_area = fills["Activ"].area()
    gatpoly_area = fills["GatPoly"].area()
    print(f"fill_activ: Activ fill {activ_area * dbu * dbu:.0f} um2 ({100 * activ_area / die_area:.2f}% of the die), "
          f"GatPoly fill {old_area * dbu * dbu:.0f} um2 taken out and {gatpoly_area * dbu * dbu:.0f} um2 drawn "
          f"({100 * (gatpoly_area - old_area) / die_area:+.2f}% of the die)")

    # global densities as the density deck takes them
    whole = db.Region(die)
    densities = {}
    for layer, names in (("Activ", ["Activ.drawing", "Activ.filler", "Activ.mask"]),
                         ("GatPoly", ["GatPoly.drawing", "GatPoly.filler"])):
        densities[layer] = gather(layout, top, numbers, names, whole).area() / die_area
    print(f"fill_activ: global density Activ {100 * densities['Activ']:.2f}%, GatPoly {100 * densities['GatPoly']:.2f}%")
    if densities["GatPoly"] < GATPOLY_DENSITY:
        raise FillError(f"GatPoly global density {100 * densities['GatPoly']:.2f}% is below GFil.g "
                        f"({100 * GATPOLY_DENSITY:.0f}%)")
    if densities["Activ"] < ACTIV_DENSITY:
        print(f"fill_activ: warning: Activ global density is below AFil.g ({100 * ACTIV_DENSITY:.0f}%)",
              file=sys.stderr)

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.output, options)
    print(f"fill_activ: written to {arguments.output} in {time.time() - start:.0f} s")
    return 0


# every rule of the new fill, checked again on the shapes as drawn
def check(fills, region, shapes, dbu):
    def units(value):
        return round(value / dbu)

    faults = []
    activ = fills["Activ"]
    gatpoly = fills["GatPoly"]
    for name, fill, (low, high), space in (("Activ", activ, ACTIV_WIDTH, ACTIV_SPACE),
                                           ("GatPoly", gatpoly, GATPOLY_WIDTH, GATPOLY_SPACE)):
        for box in fill.each():
            bbox = box.bbox()
            if min(bbox.width(), bbox.height()) < units(low) or max(bbox.width(), bbox.height()) > units(high):
                faults.append(f"{name} fill {bbox} outside widths {low} to {high} um")
            if any(value % units(GRID) for value in (bbox.left, bbox.bottom, bbox.right, bbox.top)):
                faults.append(f"{name} fill {bbox} off the {GRID} um grid")
        if fill.count() != fill.merged().count():
            faults.append(f"{name} fill shapes touch or overlap")
        if fill.space_check(units(space), False, db.Metrics.Euclidian).count():
            faults.append(f"{name} fill closer than {space} um")
        if not (fill - region).is_empty():
            faults.append(f"{name} fill outside the fill region")
    kept = shapes["GatPoly.filler"]
    for others, fill, value, name in ((gatpoly + kept, activ, FILL_TO_FILL, "Activ and GatPoly"),
                                      (kept, gatpoly, GATPOLY_SPACE, "GatPoly")):
        if others.separation_check(fill, units(value), False, db.Metrics.Euclidian).count() or \
                not (others & fill).is_empty():
            faults.append(f"{name} fill closer than {value} um")
    for others, fill, value, rule in ((shapes["Activ"], activ, ACTIV_TO_ACTIV, "AFil.c1"),
                                      (shapes["Cont"] + shapes["GatPoly"], activ, ACTIV_TO_GATE, "AFil.c"),
                                      (shapes["Well"], activ, ACTIV_TO_WELL, "AFil.d"),
                                      (shapes["TRANS"], activ, ACTIV_TO_TRANS, "AFil.e"),
                                      (shapes["PWell.block"], activ, ACTIV_TO_PWELL_BLOCK, "AFil.i"),
                                      (shapes["Activ"] + shapes["GatPoly"] + shapes["Cont"] + shapes["Implant"],
                                       gatpoly, GATPOLY_TO_DRAWN, "GFil.d"),
                                      (shapes["Well"], gatpoly, GATPOLY_TO_WELL, "GFil.e"),
                                      (shapes["TRANS"], gatpoly, GATPOLY_TO_TRANS, "GFil.f")):
        if others.is_empty():
            continue
        if others.separation_check(fill, units(value), False, db.Metrics.Euclidian).count() or \
                not (others & fill).is_empty():
            faults.append(f"{rule}: fill closer than {value} um")
    if faults:
        raise FillError("the new fill breaks its rules:\n  " + "\n  ".join(faults[:20]))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FillError as error:
        print(f"fill_activ: error: {error}", file=sys.stderr)
        sys.exit(1)
