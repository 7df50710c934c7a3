#!/usr/bin/env python3
"""Functional patch of a synthesis netlist at the gate level.

    patch_netlist.py BASE NEW REGISTERS OUT LIBERTY...

BASE is the synthesis netlist of the frozen RTL, NEW that of the patched
RTL. The patched netlist OUT is BASE with the fan-in cones of the changed
registers taken from NEW: every register of NEW that BASE lacks, and every
register whose instance name matches a pattern of the REGISTERS file (one
a line, '*' stands for any text and every other character for itself,
'#' starts a comment). A cone ends at registers,
clock gates, macros and ports; there it joins BASE's nets of the same
instance and pin. A copied gate that BASE already has, with the same inputs,
is shared. The gates of BASE that no longer drive anything are swept.
Everything else is BASE's, instance for instance, so that the unchanged
logic keeps the structure that the layout was made from.

The script stops with an error where a cone reaches an instance or port
that BASE lacks, where a pattern matches no register, where a register of
BASE is missing from NEW, and where a new register's output reaches a
register that takes its cone from BASE (the list would then be short).
Whether OUT equals the patched RTL is for the equivalence proof to show.
"""

import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxzXZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?|[{},]")


def fail(message):
    sys.exit("patch_netlist: " + message)


def read_liberty(paths):
    """Output pins of each cell, buses included."""
    outputs = defaultdict(set)
    cells = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.add(cell)
                    pin = None
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    if not cells:
        fail("no cell in the Liberty files")
    return cells, outputs


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins  # list of (pin, [nets]), as written


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        start = re.search(r"^\s*module\s", text, re.M)
        if not start:
            fail(path + " has no module")
        self.comments = text[:start.start()]
        body_start = text.index(";", start.start()) + 1
        self.module_line = text[start.start():body_start]
        end = text.rfind("endmodule")
        if end < 0:
            fail(path + " has no endmodule")
        self.declarations = []
        self.instances = []
        self.inputs = set()
        self.outputs = set()
        statements = text[body_start:end].split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("(*"):
                fail("attributes are not read: " + statement[:60])
            words = statement.split()
            if words[0] in ("input", "output", "inout", "wire"):
                self.declarations.append(statement)
                if words[0] in ("input", "output"):
                    self.ports(words)
                continue
            if words[0] == "assign":
                fail("assign statements are not read: " + statement[:60])
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail("unread statement in " + path + ": " + statement[:80])
            self.instances.append(Instance(match.group(1), match.group(2), self.connections(match.group(3), statement)))
        self.by_name = {instance.name: instance for instance in self.instances}
        if len(self.by_name) != len(self.instances):
            fail(path + " has two instances of one name")

    def ports(self, words):
        width = None
        names = words[1:]
        if names and names[0].startswith("["):
            width = re.match(r"\[(\d+):(\d+)\]", names[0])
            names = names[1:]
        for name in " ".join(names).split(","):
            name = name.strip()
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if words[0] == "input" else self.outputs).update(bits)

    @staticmethod
    def connections(text, statement):
        pins = []
        for match in re.finditer(r"\.([\w$]+)\s*\(", text):
            depth = 1
            position = match.end()
            while depth:
                if position >= len(text):
                    fail("unbalanced connection in " + statement[:80])
                if text[position] == "(":
                    depth += 1
                elif text[position] == ")":
                    depth -= 1
                position += 1
            expression = text[match.end():position - 1]
            tokens = TOKEN.findall(expression)
            if "".join(tokens).replace(" ", "") != re.sub(r"\s+", "", expression):
                fail("unread connection ." + match.group(1) + " in " + statement[:80])
            nets = [token for token in tokens if token not in "{},"]
            pins.append((match.group(1), nets))
        return pins


def constant(net):
    return "'" in net


def main():
    if len(sys.argv) < 6:
        fail("usage: patch_netlist.py BASE NEW REGISTERS OUT LIBERTY...")
    base_path, new_path, registers_path, out_path = sys.argv[1:5]
    cells, outputs = read_liberty(sys.argv[5:])
    base = Netlist(base_path)
    new = Netlist(new_path)

    for netlist in (base, new):
        for instance in netlist.instances:
            if instance.cell not in cells:
                fail("cell %s of %s is in no Liberty file" % (instance.cell, instance.name))

    def sequential(cell):
        return re.match(r"sg13g2_(s?df|dl|s?lgcp)", cell) or cell.startswith("RM_")

    # one function in another drive strength
    def family(cell):
        return re.sub(r"_\d+$", "", cell)

    def register(cell):
        return re.match(r"sg13g2_s?df", cell)

    patterns = []
    for line in open(registers_path):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    compiled = {pattern: re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")
                for pattern in patterns}
    if not patterns:
        fail(registers_path + " names no register")

    def plain(name):
        return name[1:] if name.startswith("\\") else name

    new_registers = [instance for instance in new.instances if register(instance.cell)]
    for instance in base.instances:
        if register(instance.cell) and instance.name not in new.by_name:
            fail("register %s of the base netlist is not in the new one" % plain(instance.name))
    matched = defaultdict(int)
    targets = {}
    for instance in new_registers:
        if instance.name not in base.by_name:
            targets[instance.name] = instance
        for pattern in patterns:
            if compiled[pattern].match(plain(instance.name)):
                matched[pattern] += 1
                targets[instance.name] = instance
    for pattern in patterns:
        if not matched[pattern]:
            fail("no register matches " + pattern)

    # drivers and loads of the new netlist
    new_driver = {}
    new_loads = defaultdict(list)
    for instance in new.instances:
        for pin, nets in instance.pins:
            for index, net in enumerate(nets):
                if constant(net):
                    continue
                if pin in outputs[instance.cell]:
                    if net in new_driver:
                        fail("net %s has two drivers in the new netlist" % net)
                    new_driver[net] = (instance, pin, index)
                else:
                    new_loads[net].append(instance)

    # a new register's output may reach only registers that take their cone
    # from the new netlist
    for instance in targets.values():
        if instance.name in base.by_name:
            continue
        pending = [net for pin, nets in instance.pins if pin in outputs[instance.cell] for net in nets]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in new.outputs:
                fail("new register %s reaches the output %s" % (plain(instance.name), net))
            for load in new_loads[net]:
                if sequential(load.cell):
                    if load.name not in targets:
                        fail("new register %s reaches %s, which is not in the list"
                             % (plain(instance.name), plain(load.name)))
                    continue
                pending.extend(net for pin, nets in load.pins if pin in outputs[load.cell] for net in nets)

    # base nets: existing names, and single-output gates by cell and inputs
    base_nets = set(base.inputs) | set(base.outputs)
    for instance in base.instances:
        for pin, nets in instance.pins:
            base_nets.update(net for net in nets if not constant(net))
    gates = {}
    for instance in base.instances:
        if sequential(instance.cell):
            continue
        out = [(pin, nets) for pin, nets in instance.pins if pin in outputs[instance.cell]]
        if len(out) != 1 or len(out[0][1]) != 1:
            continue
        key = (instance.cell, tuple(sorted((pin, tuple(nets)) for pin, nets in instance.pins
                                           if pin not in outputs[instance.cell])))
        gates.setdefault(key, out[0][1][0])

    added = []
    taken_names = set(base.by_name)
    counter = [0]
    copied = [0]
    shared = [0]
    new_nets = []
    target_q = {}

    def fresh(prefix):
        while True:
            counter[0] += 1
            name = "%s_%d" % (prefix, counter[0])
            if name not in base_nets and name not in taken_names:
                return name

    def target_output(instance, pin, index):
        key = (instance.name, pin, index)
        if key not in target_q:
            if instance.name in base.by_name:
                old = dict(base.by_name[instance.name].pins)
                target_q[key] = old[pin][index]
            else:
                net = dict(instance.pins)[pin][index]
                if net in base_nets:
                    net = fresh("patch_net")
                new_nets.append(net)
                base_nets.add(net)
                target_q[key] = net
        return target_q[key]

    mapped = {}

    def map_net(net):
        if constant(net):
            return net
        if net in mapped:
            return mapped[net]
        if net in new.inputs:
            if net not in base.inputs:
                fail("input %s is not a port of the base netlist" % net)
            mapped[net] = net
            return net
        if net not in new_driver:
            fail("net %s has no driver in the new netlist" % net)
        instance, pin, index = new_driver[net]
        if instance.name in targets:
            result = target_output(instance, pin, index)
        elif sequential(instance.cell):
            old = base.by_name.get(instance.name)
            if old is None or family(old.cell) != family(instance.cell):
                fail("%s (%s) of the new netlist is not in the base one" % (plain(instance.name), instance.cell))
            result = dict(old.pins)[pin][index]
        else:
            inputs = tuple(sorted((p, tuple(map_net(n) for n in nets)) for p, nets in instance.pins
                                  if p not in outputs[instance.cell]))
            out = [(p, nets) for p, nets in instance.pins if p in outputs[instance.cell]]
            key = (instance.cell, inputs)
            if len(out) == 1 and len(out[0][1]) == 1 and key in gates:
                shared[0] += 1
                result = gates[key]
            else:
                name = fresh("patch")
                taken_names.add(name)
                pins = []
                results = {}
                for p, nets in instance.pins:
                    if p in outputs[instance.cell]:
                        made = []
                        for n in nets:
                            made.append(fresh("patch_net"))
                            base_nets.add(made[-1])
                            new_nets.append(made[-1])
                            results[n] = made[-1]
                        pins.append((p, made))
                    else:
                        pins.append((p, [map_net(n) for n in nets]))
                added.append(Instance(instance.cell, name, pins))
                copied[0] += 1
                for n, made in results.items():
                    mapped[n] = made
                if len(out) == 1 and len(out[0][1]) == 1:
                    gates[key] = results[out[0][1][0]]
                result = results[net]
        mapped[net] = result
        return result

    # the changed registers: base registers rewired, new ones added
    released = []
    changed = 0
    for name, instance in targets.items():
        if name in base.by_name:
            old = base.by_name[name]
            if family(old.cell) != family(instance.cell):
                fail("register %s is %s in the base netlist and %s in the new one" % (plain(name), old.cell, instance.cell))
            new_pins = dict(instance.pins)
            pins = []
            for pin, nets in old.pins:
                if pin in outputs[old.cell]:
                    pins.append((pin, nets))
                else:
                    mapped_nets = [map_net(net) for net in new_pins[pin]]
                    if mapped_nets != nets:
                        released.extend(nets)
                    pins.append((pin, mapped_nets))
            old.pins = pins
            changed += 1
        else:
            pins = []
            for pin, nets in instance.pins:
                if pin in outputs[instance.cell]:
                    pins.append((pin, [target_output(instance, pin, index) for index in range(len(nets))]))
                else:
                    pins.append((pin, [map_net(net) for net in nets]))
            added.append(Instance(instance.cell, name, pins))
    new_count = len(targets) - changed

    # sweep base gates that drive nothing any more
    instances = base.instances + added
    loads = defaultdict(int)
    driver = {}
    for instance in instances:
        for pin, nets in instance.pins:
            for net in nets:
                if pin in outputs[instance.cell]:
                    driver[net] = instance
                else:
                    loads[net] += 1
    removed = set()
    pending = list(released)
    while pending:
        net = pending.pop()
        if constant(net) or loads[net] or net in base.outputs or net not in driver:
            continue
        instance = driver[net]
        if instance.name in removed or sequential(instance.cell) or instance in added:
            continue
        if any(loads[n] or n in base.outputs for p, nets in instance.pins if p in outputs[instance.cell] for n in nets):
            continue
        removed.add(instance.name)
        for pin, nets in instance.pins:
            if pin not in outputs[instance.cell]:
                for n in nets:
                    loads[n] -= 1
                    pending.append(n)

    # nets left without any pin lose their declaration
    used = set(base.inputs) | set(base.outputs)
    for instance in instances:
        if instance.name in removed:
            continue
        for pin, nets in instance.pins:
            used.update(nets)

    with open(out_path, "w") as out:
        out.write(base.comments.rstrip("\n") + "\n")
        out.write("/* patched by scripts/patch_netlist.py: the cones of %d registers (%d new) taken from %s;"
                  " %d gates copied, %d shared, %d swept */\n"
                  % (len(targets), new_count, new_path.split("/")[-1], copied[0], shared[0], len(removed)))
        out.write(base.module_line + "\n")
        for statement in base.declarations:
            words = statement.split()
            if words[0] == "wire" and len(words) == 2 and words[1] not in used:
                continue
            # an escaped name ends at white space
            out.write("  " + statement + (" " if words[-1].startswith("\\") else "") + ";\n")
        for net in new_nets:
            out.write("  wire %s%s;\n" % (net, " " if net.startswith("\\") else ""))
        for instance in instances:
            if instance.name in removed:
                continue
            name = instance.name + (" " if instance.name.startswith("\\") else "")
            out.write("  %s %s (\n" % (instance.cell, name))
            lines = []
            for pin, nets in instance.pins:
                written = [n + (" " if n.startswith("\\") else "") for n in nets]
                if len(nets) == 1:
                    lines.append("    .%s(%s)" % (pin, written[0]))
                else:
                    lines.append("    .%s({ %s })" % (pin, ", ".join(written)))
            out.write(",\n".join(lines) + "\n  );\n")
        out.write("endmodule\n")

    print("patch_netlist: %d registers patched (%d new, %d rewired); %d gates copied, %d shared, %d swept"
          % (len(targets), new_count, changed, copied[0], shared[0], len(removed)))
    for pattern in patterns:
        print("patch_netlist: %s: %d registers" % (pattern, matched[pattern]))


if __name__ == "__main__":
    main()
