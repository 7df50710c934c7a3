#!/usr/bin/env python3
"""usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF, with the settings that flow/flow.mk exports"""

import os
import re
import sys
from fnmatch import fnmatch

UTILIZATION = 60.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.01
# outlines fixed for each design, die and core as x1 y1 x2 y2 in um, by the
# number of SRAMs: the base at the RTL freeze (specification, floorplan) and the
# four-engine derivative (specification, four-engine derivative)
OUTLINES = {
    9: ((0.0, 0.0, 1992.48, 1534.68), (10.08, 11.34, 1982.40, 1523.34)),
    12: ((0.0, 0.0, 2275.20, 1750.14), (10.08, 11.34, 2265.12, 1738.80)),
}
DIE = None
CORE = None
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 16
MACRO_ORIENTATIONS = {"N", "FS"}
PIN_EDGES = [("pass_in_*", "west"), ("pass_out_*", "east"), ("sample_*", "north"), ("*", "south")]
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
FIRST_STAGE = re.compile(r"[./]stage1(\$[^./]*|_reg)?$")


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, blocks


def statements(words, start):
    """Yield the '- name ... ;' statements of the section that opens at words[start]."""
    index = start
    while words[index] != ";":
        index += 1
    index += 1
    current = []
    while not (words[index] == "END" and words[index + 1] == words[start]):
        word = words[index]
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
        index += 1


def read_def(path, want_nets):
    with open(path) as handle:
        words = handle.read().split()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}}
    units = 1000.0
    index = 0
    count = len(words)
    while index < count:
        word = words[index]
        if word == "UNITS" and words[index + 1] == "DISTANCE":
            units = float(words[index + 3])
        elif word == "DIEAREA":
            numbers = [float(w) for w in words[index + 1:index + 12] if re.match(r"^-?\d", w)]
            design["die"] = [n / units for n in numbers[:4]]
        elif word == "ROW":
            row = words[index:index + 16]
            design["rows"].append((row[2], float(row[3]) / units, float(row[4]) / units,
                                   int(row[7]), int(row[9])))
        elif word == "COMPONENTS" and words[index - 1] != "END":
            for statement in statements(words, index):
                name, master = statement[1], statement[2]
                placed = None
                for position, token in enumerate(statement):
                    if token in ("PLACED", "FIXED", "COVER"):
                        placed = (float(statement[position + 2]) / units,
                                  float(statement[position + 3]) / units,
                                  statement[position + 5])
                design["components"][name] = (master, placed)
        elif word == "PINS" and words[index - 1] != "END":
            for statement in statements(words, index):
                design["pins"][statement[1]] = statement
        elif word == "NETS" and words[index - 1] != "END" and want_nets:
            for statement in statements(words, index):
                pins = []
                position = 2
                while position < len(statement) and statement[position] == "(":
                    pins.append((statement[position + 1], statement[position + 2]))
                    position += 4
                design["nets"][statement[1]] = pins
        index += 1
    design["units"] = units
    return design


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def pin_box(statement, units):
    """Layer and bounding box of a pin's first port, in microns."""
    layer = rect = placed = None
    orient = "N"
    for position, token in enumerate(statement):
        if token == "LAYER" and layer is None:
            layer = statement[position + 1]
            numbers = [float(w) for w in statement[position + 2:position + 10] if re.match(r"^-?\d", w)]
            rect = numbers[:4]
        if token in ("PLACED", "FIXED") and placed is None:
            placed = (float(statement[position + 2]), float(statement[position + 3]))
            orient = statement[position + 5]
    if layer is None or placed is None:
        return None, None
    corners = [ORIENT[orient](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = sorted(placed[0] + x for x, _ in corners)
    ys = sorted(placed[1] + y for _, y in corners)
    return layer, [xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units]


def component_box(master, placed, sizes):
    width, height = sizes[master]
    x, y, orient = placed
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.misses += 1


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise SystemExit(f"check_floorplan: setting {name} is not in the environment; run it from make")
    return value


def check_settings(report):
    utilization = float(setting("CORE_UTILIZATION"))
    report.item("setting CORE_UTILIZATION", abs(utilization - UTILIZATION) < 1e-6, f"{utilization:g}")
    ratio = float(setting("DIE_ASPECT_RATIO"))
    report.item("setting DIE_ASPECT_RATIO", abs(ratio - ASPECT_RATIO) < 1e-6, f"{ratio:g}")
    for name, fixed in (("DIE_AREA", DIE), ("CORE_AREA", CORE)):
        value = tuple(float(word) for word in setting(name).split())
        report.item(f"setting {name}", fixed is not None and same_box(value, fixed),
                    " ".join(f"{v:g}" for v in value))
    top = setting("MAX_ROUTING_LAYER")
    report.item("setting MAX_ROUTING_LAYER", top == TOP_SIGNAL_LAYER, top)
    bottom = setting("MIN_ROUTING_LAYER")
    report.item("setting MIN_ROUTING_LAYER", bottom in SIGNAL_LAYERS, bottom)
    layers = setting("IO_PLACER_H").split() + setting("IO_PLACER_V").split()
    report.item("setting pin layers", all(layer in SIGNAL_LAYERS for layer in layers), " ".join(layers))
    chains = int(setting("SCAN_CHAINS"))
    report.item("setting SCAN_CHAINS", chains == SCAN_CHAINS, str(chains))
    halo = float(setting("MACRO_HALO"))
    report.item("setting MACRO_HALO", halo > 0, f"{halo:g} um")
    return halo


def same_box(box, fixed):
    return len(box) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(box, fixed))


def box_text(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um"


def fixed_outline(report, design, blocks):
    global DIE, CORE
    srams = sum(1 for master, _ in design["components"].values() if master in blocks)
    known = srams in OUTLINES
    report.item("fixed outline for the SRAM count", known,
                f"{srams} SRAMs" + ("" if known else f", outlines fixed for {sorted(OUTLINES)}"))
    if known:
        DIE, CORE = OUTLINES[srams]


def check_outline(report, design, sizes, stage):
    if DIE is None:
        report.item(f"outline at {stage}", False, "no fixed outline")
        return
    die = tuple(design["die"])
    report.item(f"die outline at {stage}", same_box(die, DIE), f"{box_text(die)}, fixed {box_text(DIE)}")
    core = core_box(design, sizes)
    report.item(f"core outline at {stage}", same_box(core, CORE), f"{box_text(core)}, fixed {box_text(CORE)}")


def core_box(design, sizes):
    boxes = []
    for site, x, y, columns, rows in design["rows"]:
        width, height = sizes[site]
        boxes.append((x, y, x + columns * width, y + rows * height))
    if not boxes:
        raise SystemExit("check_floorplan: the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(design, sizes, core):
    area = 0.0
    for master, _ in design["components"].values():
        width, height = sizes[master]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_pins(report, design):
    x1, y1, x2, y2 = design["die"]
    wrong = []
    layers = set()
    for name, statement in design["pins"].items():
        if "POWER" in statement or "GROUND" in statement:
            continue
        layer, box = pin_box(statement, design["units"])
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        layers.add(layer)
        edges = []
        if abs(box[0] - x1) < 1e-3:
            edges.append("west")
        if abs(box[2] - x2) < 1e-3:
            edges.append("east")
        if abs(box[1] - y1) < 1e-3:
            edges.append("south")
        if abs(box[3] - y2) < 1e-3:
            edges.append("north")
        expected = next(edge for pattern, edge in PIN_EDGES if fnmatch(name, pattern))
        if edges != [expected]:
            wrong.append(f"{name} on {'/'.join(edges) or 'no edge'}, expected {expected}")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
    count = sum(1 for s in design["pins"].values() if "POWER" not in s and "GROUND" not in s)
    report.item("pins on their edges and layers", not wrong,
                f"{count} signal pins on {' '.join(sorted(layers))}" if not wrong else "; ".join(wrong[:10]))


def check_macros(report, design, sizes, blocks, halo):
    macros = []
    cells = []
    for name, (master, placed) in design["components"].items():
        if placed is None:
            cells.append((name, None))
            continue
        box = component_box(master, placed, sizes)
        if master in blocks:
            macros.append((name, placed[2], box))
        else:
            cells.append((name, box))
    wrong = [f"{name} {orient}" for name, orient, _ in macros if orient not in MACRO_ORIENTATIONS]
    orients = sorted({orient for _, orient, _ in macros})
    report.item("macro orientations", bool(macros) and not wrong,
                f"{len(macros)} macros, {' '.join(orients)}" if not wrong else "; ".join(wrong))

    unplaced = [name for name, box in cells if box is None]
    report.item("every cell placed", not unplaced,
                f"{len(cells)} cells" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")

    zones = [(name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for name, _, b in macros]
    intruders = []
    for name, box in cells:
        if box is None:
            continue
        for macro, zone in zones:
            if box[0] < zone[2] - 1e-6 and box[2] > zone[0] + 1e-6 and \
                    box[1] < zone[3] - 1e-6 and box[3] > zone[1] + 1e-6:
                intruders.append(f"{name} within {halo:g} um of {macro}")
                break
    report.item("keep-outs around macros", not intruders,
                f"no cell within {halo:g} um of a macro" if not intruders
                else f"{len(intruders)} cells, such as {intruders[0]}")


def check_scan(report, design):
    components = design["components"]
    loads = {}
    drivers = {}
    port_net = {}
    ports = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
                ports.setdefault(net, []).append(pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
                drivers[(inst, pin)] = net

    def reach(net):
        """Scan data pins and ports behind a net, through buffers, delay cells and the
        inverters that timing repair puts on shared scan and functional nets."""
        found, reached, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.extend(ports.get(current, []))
            for inst, pin in loads.get(current, []):
                master = components[inst][0]
                if pin == "SCD" and SCAN_FLOP.match(master):
                    found.append(inst)
                elif BUFFER.match(master) and (inst, "X") in drivers:
                    queue.append(drivers[(inst, "X")])
                elif INVERTER.match(master) and (inst, "Y") in drivers:
                    queue.append(drivers[(inst, "Y")])
        return found, reached

    flops = {name for name, (master, _) in components.items() if SCAN_FLOP.match(master)}
    plain = [name for name, (master, _) in components.items() if FLOP.match(master) and not SCAN_FLOP.match(master)]
    report.item("every flop is a scan flop", not plain,
                f"{len(flops)} scan flops" if not plain else f"{len(plain)} without scan, such as {plain[0]}")

    on_chain = {}
    lengths = []
    problems = []
    for chain in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"scan_in[{chain}] is not connected")
            lengths.append(0)
            continue
        net, members, closed = start, [], False
        while True:
            found, reached = reach(net)
            if f"scan_out[{chain}]" in reached and not found:
                closed = True
                break
            if len(found) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops ({len(found)} next)")
                break
            flop = found[0]
            if flop in on_chain:
                problems.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
                break
            on_chain[flop] = chain
            members.append(flop)
            net = drivers.get((flop, "Q"))
            if net is None:
                problems.append(f"chain {chain} stops at {flop}, whose Q drives nothing")
                break
        lengths.append(len(members))
        if closed and members and FIRST_STAGE.search(members[-1]):
            problems.append(f"chain {chain} ends on a synchronizer first stage, {members[-1]}")
    missing = flops - set(on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    report.item(f"{SCAN_CHAINS} scan chains holding every scan flop", not problems,
                f"lengths {' '.join(str(n) for n in lengths)}" if not problems else "; ".join(problems[:6]))
    core_chains = lengths[:SCAN_CHAINS - 1]
    report.item("balanced core clock chains", max(core_chains) - min(core_chains) <= 1,
                f"{min(core_chains)} to {max(core_chains)} flops")


def check_pass_through(report, design):
    """Each pass_in_data bit reaches its pass_out_data bit through exactly two
    flops, with only buffers and inverter pairs between them."""
    components = design["components"]
    loads = {}
    drivers = {}
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
                drivers[(inst, pin)] = net

    def forward(net):
        """Flops whose D pin the net reaches, and ports, through buffers and inverters."""
        flops, outputs, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin_name, pin_net in port_net.items():
                if pin_net == current and pin_name.startswith("pass_out_"):
                    outputs.append(pin_name)
            for inst, pin in loads.get(current, []):
                master = components[inst][0]
                if FLOP.match(master) and pin == "D":
                    flops.append(inst)
                elif BUFFER.match(master) and (inst, "X") in drivers:
                    queue.append(drivers[(inst, "X")])
                elif INVERTER.match(master) and (inst, "Y") in drivers:
                    queue.append(drivers[(inst, "Y")])
        return flops, outputs

    inputs = sorted(name for name in port_net if re.match(r"^pass_in_data\[\d+\]$", name))
    problems = []
    for name in inputs:
        bit = name[name.index("["):]
        stages = 0
        net = port_net[name]
        while True:
            flops, outputs = forward(net)
            if outputs:
                break
            if len(flops) != 1:
                problems.append(f"{name} reaches {len(flops)} flops after {stages} stages")
                break
            stages += 1
            net = drivers.get((flops[0], "Q"))
            if net is None or stages > 4:
                problems.append(f"{name} ends at {flops[0]}")
                break
        if outputs and (outputs != [f"pass_out_data{bit}"] or stages != 2):
            problems.append(f"{name} reaches {' '.join(outputs)} after {stages} stages")
    report.item("pass-through: two stages on every bit", bool(inputs) and not problems,
                f"{len(inputs)} bits" if not problems else "; ".join(problems[:6]))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    report = Report()
    lefs = [setting("TECH_LEF"), setting("SC_LEF")] + setting("ADDITIONAL_LEFS").split()
    sizes, blocks = read_lef_sizes(lefs)

    floorplan = read_def(sys.argv[1], want_nets=False)
    fixed_outline(report, floorplan, blocks)
    halo = check_settings(report)
    check_outline(report, floorplan, sizes, "the floorplan")
    core = core_box(floorplan, sizes)
    first = utilization(floorplan, sizes, core)
    report.item("utilization at first placement", abs(first - UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{first:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core")

    placed = read_def(sys.argv[2], want_nets=True)
    check_outline(report, placed, sizes, "placement")
    x1, y1, x2, y2 = placed["die"]
    ratio = (x2 - x1) / (y2 - y1)
    report.item("die width over height", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE,
                f"{x2 - x1:.2f} x {y2 - y1:.2f} um, {ratio:.4f}")
    print(f"note  utilization after placement and repair: "
          f"{utilization(placed, sizes, core_box(placed, sizes)):.2f}%")
    check_pins(report, placed)
    check_macros(report, placed, sizes, blocks, halo)
    check_scan(report, placed)
    check_pass_through(report, placed)

    if report.misses:
        print(f"check_floorplan: {report.misses} targets missed")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
