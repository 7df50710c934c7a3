#!/usr/bin/env python3
import argparse
import collections
import re
import sys

ISLANDS = [f"e{engine}_{unit}" for engine in range(4) for unit in ("lag", "gain", "cordic")] + ["ingest", "merge", "control"]
SPARE = re.compile(r"spare_(%s)_(0|[1-9][0-9]*)(_tie)?" % "|".join(ISLANDS))
TIE_MASTER = "sg13g2_tielo"
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")
ROTATED = ("E", "W", "FE", "FW")


class Failure(Exception):
    pass


def read_lefs(paths):
    views = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = words[1]
                    views[macro] = {"class": "", "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    views[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif pin and key in ("DIRECTION", "USE") and len(words) > 1:
                    views[macro]["pins"][pin][key.lower()] = words[1]
                elif not pin and key == "CLASS":
                    views[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif not pin and key == "SIZE" and len(words) >= 4:
                    views[macro]["size"] = (float(words[1]), float(words[3]))
    return views


def plain(name):
    return name.replace("\\", "")


def statements(stream, section):
    text = ""
    for line in stream:
        if line.startswith("END " + section):
            break
        text += line
        if text.rstrip().endswith(";"):
            yield text
            text = ""


# masters of every component, placements of the spares and connections of
# the nets that reach a spare, read line by line
def read_def(path):
    layout = {"path": path, "units": None, "masters": {}, "placed": {}, "nets": {}, "pins": collections.defaultdict(dict)}
    masters = layout["masters"]
    placed = layout["placed"]
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for text in statements(stream, "COMPONENTS"):
                    words = text.split(None, 3)
                    if len(words) < 3 or words[0] != "-":
                        continue
                    name, master = words[1], words[2]
                    masters[name] = master
                    if name.startswith("spare_"):
                        match = PLACEMENT.search(text)
                        placed[name] = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
            elif line.startswith("NETS "):
                read_nets(stream, layout)
            elif line.startswith(("SPECIALNETS ", "PINS ", "BLOCKAGES ", "VIAS ")):
                section = line.split()[0]
                for line in stream:
                    if line.startswith("END " + section):
                        break
    if layout["units"] is None:
        raise Failure(f"{path} has no UNITS DISTANCE MICRONS line")
    return layout


def read_nets(stream, layout):
    # the connection list of a net can run over several lines, up to its
    # first + or ; and the routing after it is skipped
    header = ""
    open_list = False
    for line in stream:
        text = line.lstrip()
        if not text:
            continue
        first = text[0]
        if first == "-":
            keep_net(header, layout)
            header = text
            open_list = "+" not in text and ";" not in text
        elif first == "(" and open_list:
            header += text
            open_list = "+" not in text and ";" not in text
        elif text.startswith("END NETS"):
            break
        else:
            open_list = False
    keep_net(header, layout)


def keep_net(header, layout):
    if "spare_" not in header:
        return
    words = header.split(None, 2)
    name = words[1]
    connections = CONNECTION.findall(header.split("+", 1)[0].split(";", 1)[0])
    layout["nets"][name] = connections
    for instance, pin in connections:
        if instance.startswith("spare_"):
            layout["pins"][instance][pin] = name


def kind(master, views):
    view = views[master]
    if "ANTENNACELL" in view["class"]:
        return "diode"
    if "CLK" in view["pins"] and "D" in view["pins"]:
        return "flop"
    return "gate"


def tied_pins(master, views):
    if kind(master, views) == "flop":
        return {"D"}
    return {pin for pin, view in views[master]["pins"].items()
            if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")}


def output_pins(master, views):
    return [pin for pin, view in views[master]["pins"].items() if view["direction"] == "OUTPUT"]


def loads(layout, net, driver, views):
    found = []
    for instance, pin in layout["nets"].get(net, []):
        if instance == driver:
            continue
        if instance == "PIN":
            found.append((instance, pin))
            continue
        view = views.get(layout["masters"].get(instance))
        if view is None or view["pins"].get(pin, {}).get("direction", "INPUT") != "OUTPUT":
            found.append((instance, pin))
    return found


def find_spares(layout, views, problems):
    spares = {}
    ties = {}
    for name, master in layout["masters"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.fullmatch(name)
        if not match:
            problems.append(f"{plain(name)} does not parse as spare_<island>_<index> or spare_<island>_<index>_tie")
            continue
        if master not in views:
            problems.append(f"{plain(name)}: master {master} is not in the cell LEF")
            continue
        record = {"name": name, "island": match.group(1), "index": int(match.group(2)), "master": master}
        if match.group(3):
            ties[name[:-len("_tie")]] = record
        else:
            record["kind"] = kind(master, views)
            spares[name] = record
    if not spares and not problems:
        problems.append(f"no spare cell (spare_<island>_<index>) in {layout['path']}")
    return spares, ties


def check_final(layout, spares, ties, views, problems):
    for name, tie in sorted(ties.items()):
        if name not in spares:
            problems.append(f"tie cell {name}_tie has no spare {name}")
        elif spares[name]["kind"] == "diode":
            problems.append(f"diode {name} has a tie cell {name}_tie")
        if tie["master"] != TIE_MASTER:
            problems.append(f"tie cell {name}_tie is a {tie['master']}, not a {TIE_MASTER}")
        if layout["placed"].get(tie["name"]) is None:
            problems.append(f"tie cell {name}_tie is not placed")

    for name, spare in sorted(spares.items()):
        if layout["placed"].get(name) is None:
            problems.append(f"spare {name} is not placed")
        pins = layout["pins"].get(name, {})
        if spare["kind"] == "diode":
            if "A" in pins:
                problems.append(f"diode {name} is already on net {plain(pins['A'])}")
            continue
        # a spare flop's Q stays on the scan chain, so only gates must be open
        if spare["kind"] == "gate":
            for pin in output_pins(spare["master"], views):
                if loads(layout, pins.get(pin), name, views):
                    problems.append(f"spare {name} already drives net {plain(pins[pin])}")
        if name not in ties:
            problems.append(f"spare {name} has no tie cell {name}_tie")
            continue
        tie = ties[name]
        tie_outputs = output_pins(tie["master"], views)
        tie_net = layout["pins"].get(tie["name"], {}).get(tie_outputs[0]) if tie_outputs else None
        if tie_net is None:
            problems.append(f"tie cell {name}_tie drives no net")
            continue
        spare["tie_net"] = tie_net
        tied = tied_pins(spare["master"], views)
        for pin in sorted(tied):
            if pins.get(pin) != tie_net:
                problems.append(f"spare {name} pin {pin} is not on its tie net {plain(tie_net)}")
        for instance, pin in layout["nets"][tie_net]:
            if instance == tie["name"]:
                continue
            if instance != name:
                problems.append(f"tie net {plain(tie_net)} ties {plain(instance)} {pin}, which is not {name}")
            elif pin not in tied:
                problems.append(f"tie net {plain(tie_net)} ties pin {pin} of {name}, which must not be tied")


def mark_used(eco, spares, views, problems):
    eco_spares, _ = find_spares(eco, views, problems)
    for name in sorted(set(eco_spares) - set(spares)):
        problems.append(f"spare {name} is in the ECO layout but not in the final layout")
    for name, spare in sorted(spares.items()):
        if name not in eco_spares:
            problems.append(f"spare {name} is missing from the ECO layout")
            continue
        if eco["masters"][name] != spare["master"]:
            problems.append(f"spare {name} is a {spare['master']} in the final layout and a {eco['masters'][name]} in the ECO layout")
            continue
        if eco["placed"].get(name) != spare["placed"]:
            problems.append(f"spare {name} is placed differently in the ECO layout")
        pins = eco["pins"].get(name, {})
        spare["used"] = None
        if spare["kind"] == "diode":
            spare["used"] = pins.get("A")
        elif spare["kind"] == "flop":
            if pins.get("D") not in (None, spare.get("tie_net")):
                spare["used"] = pins["D"]
        else:
            for pin in output_pins(spare["master"], views):
                if loads(eco, pins.get(pin), name, views):
                    spare["used"] = pins[pin]
                    break


def outline(spare, layout, views):
    x, y, orient = layout["placed"][spare["name"]]
    width, height = views[spare["master"]]["size"]
    if orient in ROTATED:
        width, height = height, width
    units = layout["units"]
    return x / units, y / units, x / units + width, y / units + height


def short(master):
    return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master


def contents(spares):
    counts = collections.Counter(short(spare["master"]) for spare in spares)
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def table(header, rows, right):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, align):
        cells = [cell.rjust(width) if align and column in right else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(header, False), rule] + [line(row, True) for row in rows] + [rule]


def island_rows(layout, spares, ties, views, eco):
    rows = []
    for island in ISLANDS + [None]:
        members = [spare for spare in spares.values() if island in (None, spare["island"])]
        tie_cells = [tie for tie in ties.values() if island in (None, tie["island"])]
        area = sum(views[spare["master"]]["size"][0] * views[spare["master"]]["size"][1] for spare in members)
        centre = box = ""
        if island and members:
            boxes = [outline(cell, layout, views) for cell in members + tie_cells]
            left, bottom = min(b[0] for b in boxes), min(b[1] for b in boxes)
            right, top = max(b[2] for b in boxes), max(b[3] for b in boxes)
            centre = f"{(left + right) / 2:.2f}, {(bottom + top) / 2:.2f}"
            box = f"{right - left:.2f} x {top - bottom:.2f}"
        row = [island or "total", centre, box, str(len(members)), str(len(tie_cells)), f"{area:.2f}"]
        if eco:
            used = sum(1 for spare in members if spare.get("used"))
            row += [str(used), str(len(members) - used)]
        rows.append(row + [contents(members) or "none"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Map the spare cells of a final layout by island, and with an ECO layout the spares it uses.")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated for macros")
    parser.add_argument("--eco", help="the ECO layout's DEF")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    parser.add_argument("final", help="the final layout's DEF")
    arguments = parser.parse_args()

    problems = []
    try:
        views = read_lefs(arguments.lef)
        final = read_def(arguments.final)
        spares, ties = find_spares(final, views, problems)
        if not problems:
            check_final(final, spares, ties, views, problems)
            for name, spare in spares.items():
                spare["placed"] = final["placed"].get(name)
        eco = None
        if arguments.eco and not problems:
            eco = read_def(arguments.eco)
            mark_used(eco, spares, views, problems)
    except (Failure, OSError) as error:
        problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"SPARE MAP FAIL {problem}")
        print(f"spare_map: {len(problems)} {'problem' if len(problems) == 1 else 'problems'} in {arguments.final}")
        sys.exit(1)

    source = f"the final layout {arguments.final}"
    if eco:
        source += f" and the ECO layout {arguments.eco}"
    lines = [f"This table was written by scripts/spare_map.py from {source}.", ""]
    header = ["island", "centre x, y (um)", "box w x h (um)", "spares", "ties", "area (um2)"]
    right = {3, 4, 5}
    if eco:
        header += ["used", "left"]
        right |= {6, 7}
    header.append("contents")
    lines += table(header, island_rows(final, spares, ties, views, eco), right)

    if eco:
        used = sorted((spare for spare in spares.values() if spare.get("used")),
                      key=lambda spare: (ISLANDS.index(spare["island"]), spare["index"]))
        lines.append("")
        if used:
            lines += ["The ECO layout uses these spares:", ""]
            rows = [[f"``{plain(spare['name'])}``", short(spare["master"]), spare["island"], f"``{plain(spare['used'])}``"]
                    for spare in used]
            lines += table(["instance", "type", "island", "net"], rows, set())
        else:
            lines.append("The ECO layout uses no spare.")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    total = len(spares)
    summary = f"spare_map: {total} spares and {len(ties)} tie cells in {arguments.final}"
    if eco:
        summary += f", {sum(1 for spare in spares.values() if spare.get('used'))} used by the ECO"
    print(f"{summary}, written to {arguments.out}")


if __name__ == "__main__":
    main()
