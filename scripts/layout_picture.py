import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ENGINE_COLORS = ["#4e79a7", "#59a14f", "#f28e2b", "#b07aa1", "#2f4b7c", "#a05195"]
UNITS = [
    ("ingest", "#e15759", ("u_ingest",)),
    ("result merge", "#ff9da7", ("u_result_merge",)),
    ("apb and control", "#76b7b2",
     ("u_apb_bridge", "u_control_registers", "u_core_reset", "u_apb_reset")),
    ("pass-through", "#edc948", ("u_pass_through",)),
    ("bist", "#9c755f", ("u_bist_access",)),
    ("spare cells", "#000000", ("spare_",)),
]
OTHER_COLOR = "#d4d4d4"
PIN_GROUPS = [
    ("sample", "SAMPLE", "#e15759"),
    ("apb", "APB", "#76b7b2"),
    ("result", "RESULT", "#ff9da7"),
    ("bist", "BIST", "#9c755f"),
    ("scan, test, clock, reset", "SCAN/CLK/RST", "#404040"),
    ("pass in", "PASS IN", "#c9a800"),
    ("pass out", "PASS OUT", "#c9a800"),
]
SHORT = {"ingest": "INGEST", "result merge": "MERGE", "apb and control": "APB/CTRL",
         "pass-through": "PASS", "bist": "BIST", "spare cells": "SPARES", "other": "OTHER"}
BANKS = {"ref": "ref", "frame": "frame", "tap": "taps"}
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
ENGINE = re.compile(r"g_engine\[(\d+)\]\.")
BANK = re.compile(r"g_engine\[(\d+)\]\..*\bu_(ref|frame|tap)_bank\b")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
PIN = re.compile(r"-\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
NUMBER = re.compile(r"-?\d+")

PIXEL_TEXT = 11
PIXEL_LANE = 11
PIXEL_LANE_GAP = 3
PIXEL_EDGE_GAP = 3
PIXEL_LABEL = 9
PIXEL_LEGEND = 16


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_lefs(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        macro = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes.setdefault(macro, size)
                    elif site:
                        sites.setdefault(site, size)
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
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


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": [], "pins": []}
    with open(path) as stream:
        for line in stream:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                for line in stream:
                    if line.startswith("END "):
                        break
            elif line.startswith("COMPONENTS "):
                for text in statements(stream):
                    match = COMPONENT.search(text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
            elif line.startswith("PINS "):
                for text in statements(stream):
                    match = PIN.search(text)
                    if match and "+ SPECIAL" not in text:
                        name, x, y = match.groups()
                        design["pins"].append((name.replace("\\", ""), int(x), int(y)))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in NUMBER.findall(line)]
                xs, ys = values[0::2], values[1::2]
                design["die"] = db.Box(min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("ROW "):
                words = line.split()
                if len(words) >= 13 and words[6] == "DO":
                    counts = [int(words[index]) for index in (7, 9, 11, 12)]
                else:
                    counts = [1, 1, 0, 0]
                design["rows"].append((words[2], int(words[3]), int(words[4]), *counts))
    return design


def unit_of(name):
    match = ENGINE.match(name)
    if match:
        return f"engine {match.group(1)}"
    for unit, color, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return "other"


def pin_group(name):
    base = name.split("[")[0]
    if base.startswith("sample_"):
        return "sample"
    if base.startswith("result_"):
        return "result"
    if base.startswith("apb_"):
        return "apb"
    if base.startswith("bist_"):
        return "bist"
    if base.startswith("pass_in_"):
        return "pass in"
    if base.startswith("pass_out_"):
        return "pass out"
    if base.startswith("scan_") or base in ("test_mode", "clk", "pclk", "rst_n", "preset_n"):
        return "scan, test, clock, reset"
    return None


def blend(color, other, amount):
    first = [int(color[index:index + 2], 16) for index in (1, 3, 5)]
    second = [int(other[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(a + (b - a) * amount):02x}" for a, b in zip(first, second))


class Picture:

    def __init__(self, units, pixel):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.pixel = pixel
        self.styles = []
        self.labels = db.Region()
        self.font = db.TextGenerator.default_generator()
        self.cap = self.font.text("E", self.layout.dbu, 1.0).bbox().height()

    def pixels(self, count):
        return round(count * self.pixel)

    def layer(self, fill, frame, hollow=False, width=1, dashed=False):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, hollow, width, dashed))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, string, pixels, anchor, halign="center", valign="center", rotate=False):
        scale = pixels * self.pixel / self.cap
        region = self.font.text(string, self.layout.dbu, 1.0)
        region = region.transformed(db.ICplxTrans(scale, 90 if rotate else 0, False, 0, 0))
        box = region.bbox()
        x = {"left": box.left, "center": box.center().x, "right": box.right}[halign]
        y = {"bottom": box.bottom, "center": box.center().y, "top": box.top}[valign]
        return region.moved(anchor[0] - x, anchor[1] - y)

    def render(self, path, box, width, height):
        self.layer("#000000", "#000000").insert(self.labels)
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "false")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow, line_width, dashed in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            if dashed:
                node.line_style = 2
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        dbu = self.layout.dbu
        target = db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)
        view.zoom_box(target)
        view.save_image_with_options(path, width, height, 1, 2, 0, target, False)


def core_box(rows, sites, units):
    core = db.Box()
    for site, x, y, columns, count, step_x, step_y in rows:
        site_width, site_height = sites.get(site, (0, 0))
        right = x + max(columns - 1, 0) * step_x + round(site_width * units)
        top = y + max(count - 1, 0) * step_y + round(site_height * units)
        core += db.Box(x, y, right, top)
    return core


def pin_lanes(pins, die):
    grouped = {}
    for name, x, y in pins:
        group = pin_group(name)
        if group:
            distances = {"west": x - die.left, "east": die.right - x,
                         "south": y - die.bottom, "north": die.top - y}
            grouped.setdefault(group, []).append((min(distances, key=distances.get), x, y))
    lanes = {}
    for group, text, color in PIN_GROUPS:
        if group in grouped:
            edges = [edge for edge, x, y in grouped[group]]
            lanes.setdefault(max(set(edges), key=edges.count), []).append(group)
    return grouped, lanes


def draw_cells(picture, classes, components, sizes, blocks, units):
    shapes = {"other": picture.layer(OTHER_COLOR, OTHER_COLOR)}
    for name, short, color in classes:
        if name not in shapes:
            shapes[name] = picture.layer(color, color)
    macros = []
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master in blocks:
            macros.append((name, master, box))
        else:
            shapes[unit_of(name)].insert(box)
    return macros


def draw_macros(picture, macros):
    layers = {}
    styles = {}
    for name, master, box in macros:
        match = BANK.search(name)
        owner = f"sram engine {match.group(1)}" if match else "sram"
        color = ENGINE_COLORS[int(match.group(1)) % len(ENGINE_COLORS)] if match else "#808080"
        if owner not in layers:
            styles[owner] = (blend(color, "#ffffff", 0.8), blend(color, "#000000", 0.35))
            layers[owner] = picture.layer(*styles[owner], width=2)
        layers[owner].insert(box)
    size = min([PIXEL_TEXT] + [box.height() / picture.pixel * 0.45 for name, master, box in macros])
    for name, master, box in macros:
        match = BANK.search(name)
        string = f"E{match.group(1)} {BANKS[match.group(2)]}" if match else master
        region = picture.text(string, size, (box.center().x, box.center().y))
        if region.bbox().width() > box.width() * 0.9:
            region = picture.text(string, size * box.width() * 0.9 / region.bbox().width(),
                                  (box.center().x, box.center().y))
        picture.labels.insert(region)
    return styles


def draw_pins(picture, grouped, lanes, die, frame):
    tick = max(picture.pixels(1), 1)
    gap = picture.pixels(6)
    for edge, groups in lanes.items():
        along = [x if edge in ("south", "north") else y for group in groups for side, x, y in grouped[group]]
        for number, (group, text, color) in enumerate(item for item in PIN_GROUPS if item[0] in groups):
            near = picture.pixels(PIXEL_EDGE_GAP + number * (PIXEL_LANE + PIXEL_LANE_GAP))
            far = near + picture.pixels(PIXEL_LANE)
            middle = (near + far) // 2
            marks = picture.layer(color, color)
            for side, x, y in grouped[group]:
                if edge == "south":
                    marks.insert(db.Box(x - tick, die.bottom - far, x + tick, die.bottom - near))
                elif edge == "north":
                    marks.insert(db.Box(x - tick, die.top + near, x + tick, die.top + far))
                elif edge == "west":
                    marks.insert(db.Box(die.left - far, y - tick, die.left - near, y + tick))
                else:
                    marks.insert(db.Box(die.right + near, y - tick, die.right + far, y + tick))

            # label before the first pin of the edge, after the last one if there is no room
            if edge in ("south", "north"):
                level = die.bottom - middle if edge == "south" else die.top + middle
                region = picture.text(text, PIXEL_LABEL, (min(along) - gap, level), "right")
                if region.bbox().left < frame.left:
                    region = picture.text(text, PIXEL_LABEL, (max(along) + gap, level), "left")
            else:
                level = die.left - middle if edge == "west" else die.right + middle
                region = picture.text(text, PIXEL_LABEL, (level, min(along) - gap), "center", "top", True)
                if region.bbox().bottom < frame.bottom:
                    region = picture.text(text, PIXEL_LABEL, (level, max(along) + gap), "center", "bottom", True)
            picture.labels.insert(region)


def legend_rows(picture, classes, width):
    swatch = picture.pixels(PIXEL_LABEL)
    rows = [[]]
    x = 0
    for name, short, color in classes:
        span = swatch + picture.pixels(4) + picture.text(short, PIXEL_LABEL, (0, 0), "left").bbox().width()
        if rows[-1] and x + span > width:
            rows.append([])
            x = 0
        rows[-1].append((x, short, color))
        x += span + picture.pixels(14)
    return rows


def draw_legend(picture, rows, frame):
    swatch = picture.pixels(PIXEL_LABEL)
    for number, row in enumerate(rows):
        y = frame.bottom + picture.pixels(PIXEL_LEGEND * (len(rows) - number - 0.5) + 4)
        for x, short, color in row:
            x += frame.left + picture.pixels(8)
            box = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
            picture.layer(color, blend(color, "#000000", 0.3)).insert(box)
            picture.labels.insert(picture.text(short, PIXEL_LABEL, (box.right + picture.pixels(4), y), "left"))


def main():
    parser = argparse.ArgumentParser(description="draw a placed or routed layout from its DEF")
    parser.add_argument("--def", dest="def_path", required=True, metavar="FILE")
    parser.add_argument("--lef", action="append", required=True, metavar="FILE")
    parser.add_argument("--out", required=True, metavar="FILE.png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    for path in [args.def_path] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    if not os.path.isdir(os.path.dirname(os.path.abspath(args.out))):
        fail(f"{args.out}: folder does not exist")

    sizes, blocks, sites = read_lefs(args.lef)
    design = read_def(args.def_path)
    if not design["units"]:
        fail(f"{args.def_path}: no UNITS DISTANCE MICRONS")
    if not design["die"]:
        fail(f"{args.def_path}: no DIEAREA")
    components = [item for item in design["components"] if not item[1].startswith(FILLERS)]
    if not components:
        fail(f"{args.def_path}: no placed components")
    unknown = sorted({master for name, master, x, y, orient in components if master not in sizes})
    if unknown:
        fail(f"no LEF SIZE for master {', '.join(unknown[:8])}")

    units = design["units"]
    die = design["die"]
    grouped, lanes = pin_lanes(design["pins"], die)
    engines = sorted({int(match.group(1)) for name, *rest in components
                      for match in [ENGINE.match(name)] if match})
    classes = [(f"engine {engine}", f"E{engine}", ENGINE_COLORS[engine % len(ENGINE_COLORS)])
               for engine in engines]
    present = {unit_of(name) for name, *rest in components}
    classes += [(unit, SHORT[unit], color) for unit, color, prefixes in UNITS
                if unit != "spare cells" or unit in present]
    classes.append(("other", "OTHER", OTHER_COLOR))

    # scale and margins
    margin = {edge: PIXEL_EDGE_GAP + len(lanes.get(edge, [])) * (PIXEL_LANE + PIXEL_LANE_GAP) + 6
              for edge in ("west", "east", "south", "north")}
    picture = Picture(units, die.width() / (args.width - margin["west"] - margin["east"]))
    rows = legend_rows(picture, classes, picture.pixels(args.width - 16))
    margin["south"] += len(rows) * PIXEL_LEGEND + 4
    height = round(die.height() / picture.pixel) + margin["south"] + margin["north"]
    frame = db.Box(die.left - picture.pixels(margin["west"]), die.bottom - picture.pixels(margin["south"]),
                   die.right + picture.pixels(margin["east"]), die.top + picture.pixels(margin["north"]))

    # cells under macros, outlines, pins and labels
    macros = draw_cells(picture, classes, components, sizes, blocks, units)
    macro_styles = draw_macros(picture, macros)
    picture.layer("#000000", "#000000", hollow=True).insert(die)
    core = core_box(design["rows"], sites, units)
    if not core.empty():
        picture.layer("#606060", "#606060", hollow=True, dashed=True).insert(core)
    draw_pins(picture, grouped, lanes, die, frame)
    draw_legend(picture, rows, frame)
    picture.render(args.out, frame, args.width, height)

    for name, short, color in classes:
        print(f"{name:30s} {color}")
    for owner in sorted(macro_styles):
        print(f"{owner:30s} fill {macro_styles[owner][0]} frame {macro_styles[owner][1]}")
    for group, text, color in PIN_GROUPS:
        if group in grouped:
            print(f"{'pins ' + group:30s} {color}")
    print(f"{args.out}: {len(components)} cells, {len(macros)} macros, {len(design['pins'])} pins, "
          f"{args.width}x{height} pixels")


if __name__ == "__main__":
    main()
