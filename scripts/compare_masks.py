import argparse
import collections
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"MASK COMPARE FAIL {message}")
    sys.exit(1)


def read_map(path):
    names = {}
    purposes = collections.defaultdict(set)
    layers = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) < 4 or words[0].startswith("#") or not (words[2].isdigit() and words[3].isdigit()):
            continue
        key = (int(words[2]), int(words[3]))
        if words[0] == "NAME":
            names[key] = f"{words[1].split('/')[0]} label"
        else:
            layers.setdefault(key, words[0])
            purposes[key].update(words[1].split(","))
    for key, layer in layers.items():
        kinds = purposes[key]
        if kinds & {"NET", "SPNET"}:
            suffix = " drawing"
        elif kinds & {"VIA", "ALL"}:
            suffix = ""
        elif "FILL" in kinds:
            suffix = " fill"
        elif "LEFOBS" in kinds:
            suffix = " obstruction"
        elif kinds & {"PIN", "LEFPIN"}:
            suffix = " pin"
        else:
            suffix = " " + "/".join(sorted(kinds)).lower()
        names.setdefault(key, layer + suffix)
    return names


def read_properties(path):
    names = {}
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    for entry in tree.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.strip().isdigit() and datatype.strip().isdigit():
            names.setdefault((int(layer), int(datatype)), name.replace(".", " "))
    return names


def open_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layer_index(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def own_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def own_texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((text.string, str(text.trans)) for text in db.Texts(cell.shapes(index)).each())


def placements(layout, cell):
    names = {}
    found = collections.Counter()
    for instance in cell.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        array = instance.cell_inst
        if array.is_complex():
            for trans in array.each_cplx_trans():
                found[names[index], trans] += 1
        elif array.size() == 1:
            found[names[index], instance.trans] += 1
        else:
            for trans in array.each_trans():
                found[names[index], trans] += 1
    return found


class Pair:
    def __init__(self, path_a, path_b, top_name):
        self.a, self.top_a = open_layout(path_a, top_name)
        self.b, self.top_b = open_layout(path_b, top_name)
        if abs(self.a.dbu - self.b.dbu) > 1e-12:
            fail(f"{path_a} has a database unit of {self.a.dbu} um and {path_b} one of {self.b.dbu} um")
        self.index_a = layer_index(self.a)
        self.index_b = layer_index(self.b)
        self.keys = sorted(set(self.index_a) | set(self.index_b))
        self.same = {}

    def same_cell(self, name):
        # a cell counts as the same only when its whole drawing, children
        # included, is equal in both layouts
        if name in self.same:
            return self.same[name]
        cell_a, cell_b = self.a.cell(name), self.b.cell(name)
        result = cell_b is not None
        if result:
            children_a, children_b = placements(self.a, cell_a), placements(self.b, cell_b)
            result = children_a == children_b and all(self.same_cell(child) for child, _ in children_a)
        if result:
            for key in self.keys:
                index_a, index_b = self.index_a.get(key), self.index_b.get(key)
                if not (own_region(cell_a, index_a) ^ own_region(cell_b, index_b)).is_empty() \
                        or own_texts(cell_a, index_a) != own_texts(cell_b, index_b):
                    result = False
                    break
        self.same[name] = result
        return result


def split_placements(pair):
    found_a, found_b = placements(pair.a, pair.top_a), placements(pair.b, pair.top_b)
    only_a, only_b = collections.Counter(), collections.Counter()
    same = {}
    for key in set(found_a) | set(found_b):
        name = key[0]
        if name not in same:
            same[name] = pair.a.cell(name) is not None and pair.same_cell(name)
        common = min(found_a[key], found_b[key]) if same[name] else 0
        if found_a[key] > common:
            only_a[key] = found_a[key] - common
        if found_b[key] > common:
            only_b[key] = found_b[key] - common
    return found_a, found_b, only_a, only_b


def holder(layout, extra, name):
    cell = layout.create_cell(name)
    for (child, trans), count in extra.items():
        array = db.CellInstArray(layout.cell(child).cell_index(), trans)
        for _ in range(count):
            cell.insert(array)
    return cell


def flat_counts(layout, cell, index, children, memo):
    if cell in memo:
        return memo[cell]
    if cell not in children:
        children[cell] = collections.Counter()
        for instance in layout.cell(cell).each_inst():
            children[cell][instance.cell_index] += instance.size()
    total = layout.cell(cell).shapes(index).size()
    for child, count in children[cell].items():
        total += count * flat_counts(layout, child, index, children, memo)
    memo[cell] = total
    return total


def compare_layer(pair, key, extra_a, extra_b):
    index_a, index_b = pair.index_a.get(key), pair.index_b.get(key)
    own_a, own_b = own_region(pair.top_a, index_a), own_region(pair.top_b, index_b)
    rest_a, rest_b = own_a.not_in(own_b), own_b.not_in(own_a)
    texts_a, texts_b = own_texts(pair.top_a, index_a), own_texts(pair.top_b, index_b)
    if index_a is not None:
        rest_a += db.Region(pair.a.begin_shapes(extra_a, index_a))
        texts_a += collections.Counter((text.string, str(text.trans))
                                       for text in db.Texts(pair.a.begin_shapes(extra_a, index_a)).each())
    if index_b is not None:
        rest_b += db.Region(pair.b.begin_shapes(extra_b, index_b))
        texts_b += collections.Counter((text.string, str(text.trans))
                                       for text in db.Texts(pair.b.begin_shapes(extra_b, index_b)).each())

    # shapes shared by both layouts can cover a difference, so the XOR of the
    # remainders is only a bound: it is cut down to the XOR of the full
    # drawings, read back from both hierarchies inside that bound
    suspect = rest_a ^ rest_b
    xor = db.Region()
    if not suspect.is_empty():
        near_a = db.Region(db.RecursiveShapeIterator(pair.a, pair.top_a, index_a, suspect, False)) if index_a is not None else db.Region()
        near_b = db.Region(db.RecursiveShapeIterator(pair.b, pair.top_b, index_b, suspect, False)) if index_b is not None else db.Region()
        xor = (near_a ^ near_b) & suspect
    return xor, texts_a != texts_b


def table(header, rows, right):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, align):
        return "  ".join(cell.rjust(width) if align and column in right else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    return [rule, line(header, False), rule] + [line(row, True) for row in rows] + [rule]


def summary(counter):
    kinds = collections.Counter()
    for (name, _), count in counter.items():
        kinds[name] += count
    return ", ".join(f"{count} {name}" for name, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0])))


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts layer by layer, with the cell placements.")
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF stream")
    parser.add_argument("--lyp", help="layer properties, for the names of layers the map does not hold")
    parser.add_argument("--out", help="reStructuredText fragment to write")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("top")
    arguments = parser.parse_args()
    start = time.time()

    names = read_map(arguments.map)
    if arguments.lyp:
        for key, name in read_properties(arguments.lyp).items():
            names.setdefault(key, name)

    pair = Pair(arguments.first, arguments.second, arguments.top)
    found_a, found_b, only_a, only_b = split_placements(pair)
    extra_a = holder(pair.a, only_a, "compare_masks_only_a")
    extra_b = holder(pair.b, only_b, "compare_masks_only_b")

    rows = []
    changed = []
    dbu = pair.a.dbu
    children_a, children_b = {}, {}
    for key in pair.keys:
        xor, texts_differ = compare_layer(pair, key, extra_a, extra_b)
        area = xor.area() * dbu * dbu
        index_a, index_b = pair.index_a.get(key), pair.index_b.get(key)
        count_a = flat_counts(pair.a, pair.top_a.cell_index(), index_a, children_a, {}) if index_a is not None else 0
        count_b = flat_counts(pair.b, pair.top_b.cell_index(), index_b, children_b, {}) if index_b is not None else 0
        status = "changed" if not xor.is_empty() or texts_differ else "unchanged"
        name = names.get(key, "-")
        if status == "changed":
            note = ", labels differ" if texts_differ else ""
            changed.append(f"{name} ({key[0]}/{key[1]}), XOR {area:.3f} um2{note}")
        rows.append([name, f"{key[0]}/{key[1]}", status, f"{area:.3f}", str(count_a), str(count_b)])

    lines = [f"This table was written by scripts/compare_masks.py from {arguments.first} (A) and "
             f"{arguments.second} (B), top cell {arguments.top}.", ""]
    lines += table(["layer", "GDS", "status", "XOR (um2)", "shapes A", "shapes B"], rows, {3, 4, 5})

    # the DEF reader names the cells it makes for vias VIA_<name>
    def by_kind(counter):
        kinds = collections.Counter()
        for (name, _), number in counter.items():
            kinds["vias" if name.startswith("VIA") else "cells"] += number
        return kinds

    counts = [by_kind(counter) for counter in (found_a, found_b, only_a, only_b)]
    placement_rows = [[kind] + [str(count[kind]) for count in counts] for kind in ("cells", "vias")]
    placed_same = not counts[2]["cells"] and not counts[3]["cells"]
    lines += ["", "Cell and via placements in the top cell:", ""]
    lines += table(["kind", "in A", "in B", "only in A", "only in B"], placement_rows, {1, 2, 3, 4})
    redrawn = sorted(name for name, same in pair.same.items() if not same and pair.a.cell(name) is not None
                     and pair.b.cell(name) is not None)
    if placed_same and not redrawn:
        lines += ["", "The placed cells are identical in A and B, with the same drawings in the same places."]
    else:
        cells_a = collections.Counter({key: count for key, count in only_a.items() if not key[0].startswith("VIA")})
        cells_b = collections.Counter({key: count for key, count in only_b.items() if not key[0].startswith("VIA")})
        if cells_a:
            lines += ["", f"Placed only in A: {summary(cells_a)}."]
        if cells_b:
            lines += ["", f"Placed only in B: {summary(cells_b)}."]
        if redrawn:
            lines += ["", f"Drawn differently in A and B: {', '.join(redrawn)}."]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    print(text)

    for entry in changed:
        print(f"compare_masks: changed {entry}")
    print(f"compare_masks: {len(changed)} of {len(pair.keys)} layers changed, placed cells "
          f"{'identical' if placed_same and not redrawn else 'differ'}, {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
