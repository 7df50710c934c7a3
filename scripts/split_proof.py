#!/usr/bin/env python3
"""Split an equivalence proof of a netlist against its RTL at registers.

    split_proof.py GOLDEN NETLIST REGISTERS OUT RECORD... -- LIBERTY...

GOLDEN is the RTL written as one flat module of word-level cells ($add,
$adff ..) and library cells; NETLIST is a flat gate-level netlist of the
same ports. REGISTERS lists the registers of the RTL whose logic a change
touches, by the names of their outputs, one a line ('*' stands for any
text and every other character for itself, '#' starts a comment). Call
them the changed set K. Their support S is every other register that their
inputs (data, clock, clear) reach through logic, in either design. The
script writes two pairs of designs:

OUT/unchanged/golden.v, netlist.v: both designs with each register of K
    replaced by one input port a bit (cut_*), which drives what its output
    drove; each register of S observed at one output port a bit (obs_*).
    Its proof shows that every output and every register of S agrees for
    any values of K.
OUT/changed/golden.v, netlist.v: both designs with each register of S
    replaced by input ports (cut_*), the registers of K observed at output
    ports (obs_*), and the design's own outputs left off. Its proof shows
    that K agrees whenever S and the inputs agree.

Every boundary is a register's output, so neither part reads the other
within a cycle, and the two proofs together state that the whole netlist
acts as the RTL (specification, derivative ECO revision, how the proof is
split). A register of K or S is paired across the designs by the names of
its output bits: the RTL's word 'a.b' of n bits is the netlist's nets
'a.b[0]' .. 'a.b[n-1]' (or 'a.b' for one bit), each driven by one flip-flop.
The script stops where a pattern matches no register, where a register has
no partner of the same bits, where a cone reaches a macro or a latch, and
on any statement that it cannot read. Each RECORD is a synthesis's register
record (source, fate, instance, pin, polarity): a flip-flop recorded as
inverted holds the complement of its register, and its cut and observed
ports go through an inverter. OUT/split.txt lists K and S.
"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from patch_netlist import read_liberty  # noqa: E402


def fail(message):
    sys.exit("split_proof: " + message)


# word-level cells of the RTL, by their output pins
WORD_CELLS = {
    "$adff": {"Q"}, "$dff": {"Q"},
    "$mux": {"Y"}, "$pmux": {"Y"}, "$add": {"Y"}, "$sub": {"Y"}, "$mul": {"Y"}, "$div": {"Y"}, "$mod": {"Y"},
    "$neg": {"Y"}, "$and": {"Y"}, "$or": {"Y"}, "$xor": {"Y"}, "$xnor": {"Y"}, "$not": {"Y"},
    "$eq": {"Y"}, "$ne": {"Y"}, "$lt": {"Y"}, "$le": {"Y"}, "$gt": {"Y"}, "$ge": {"Y"},
    "$shiftx": {"Y"}, "$shift": {"Y"}, "$shl": {"Y"}, "$shr": {"Y"}, "$sshl": {"Y"}, "$sshr": {"Y"},
    "$reduce_or": {"Y"}, "$reduce_and": {"Y"}, "$reduce_xor": {"Y"}, "$reduce_bool": {"Y"},
    "$logic_not": {"Y"}, "$logic_and": {"Y"}, "$logic_or": {"Y"}, "$pos": {"Y"},
}
WORD_REGISTERS = {"$adff", "$dff"}

TOKEN = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|[A-Za-z_][\w$]*|[{},]")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.match(r"[A-Za-z_][\w$]*\Z", name) else "\\" + name + " "


def port_name(prefix, bit):
    return prefix + re.sub(r"[^A-Za-z0-9]", "_", bit)


class Statement:
    def __init__(self, kind, text, cell=None, name=None, pins=None, lhs=None, rhs=None):
        self.kind = kind  # decl, assign, instance
        self.text = text
        self.cell = cell
        self.name = name
        self.pins = pins or []  # (pin, [bits])
        self.lhs = lhs
        self.rhs = rhs


class Design:
    def __init__(self, path, liberty_outputs, cells):
        self.path = path
        text = open(path).read()
        start = re.search(r"^\s*module\s+(\S+)\s*\((.*?)\)\s*;", text, re.M | re.S)
        if not start:
            fail(path + " has no module header")
        self.top = start.group(1)
        self.header_ports = [port.strip() for port in start.group(2).split(",") if port.strip()]
        end = text.rfind("endmodule")
        if end < 0 or text.find("module", start.end()) < end - 1 and re.search(r"^\s*module\s", text[start.end():end], re.M):
            fail(path + " must hold one module")
        self.prefix = text[:start.start()]
        self.widths = {}
        self.directions = {}
        self.statements = []
        self.liberty_outputs = liberty_outputs
        self.cells = cells
        for raw in text[start.end():end].split(";"):
            statement = raw.strip()
            if not statement:
                continue
            self.statements.append(self.read(statement))

    def read(self, statement):
        if statement.startswith("(*"):
            fail("attributes are not read: " + statement[:60])
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire", "reg"):
            if words[0] == "inout":
                fail("inout ports are not read: " + statement[:60])
            match = re.match(r"(input|output|wire|reg)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            high = int(match.group(2)) if match.group(2) else 0
            low = int(match.group(3)) if match.group(3) else 0
            if low != 0 or high < low:
                fail("only [n:0] widths are read: " + statement[:60])
            for name in match.group(4).split(","):
                name = plain(name.strip())
                self.widths[name] = (high + 1) if match.group(2) else None
                if match.group(1) in ("input", "output"):
                    self.directions[name] = match.group(1)
            return Statement("decl", statement)
        if words[0] == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if not match:
                fail("unread assign: " + statement[:60])
            return Statement("assign", statement, lhs=match.group(1), rhs=match.group(2))
        match = re.match(r"(\\\S+|[\w$]+)\s*(#\s*\(.*?\)\s*\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            match = re.match(r"(\\\S+|[\w$]+)\s*()(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail("unread statement in %s: %s" % (self.path, statement[:80]))
        cell = plain(match.group(1))
        if cell.startswith("$"):
            if cell not in WORD_CELLS:
                fail("word-level cell %s is not read (%s)" % (cell, match.group(3)))
        elif cell not in self.cells:
            fail("cell %s of %s is in no Liberty file" % (cell, match.group(3)))
        pins = []
        body = match.group(4)
        for pin in re.finditer(r"\.([\w$]+)\s*\(", body):
            depth = 1
            position = pin.end()
            while depth:
                if position >= len(body):
                    fail("unbalanced connection in " + statement[:80])
                depth += {"(": 1, ")": -1}.get(body[position], 0)
                position += 1
            pins.append((pin.group(1), body[pin.end():position - 1]))
        return Statement("instance", statement, cell=cell, name=plain(match.group(3)), pins=pins)

    def bits(self, expression):
        """The bits of an expression, most significant first: net names or '0'/'1'/'x'."""
        tokens = TOKEN.findall(expression)
        if re.sub(r"\s+", "", "".join(tokens)) != re.sub(r"\s+", "", expression):
            fail("unread expression in %s: %s" % (self.path, expression[:80]))
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take(expected=None):
            token = peek()
            if token is None or (expected is not None and token != expected):
                fail("unread expression in %s: %s" % (self.path, expression[:80]))
            position[0] += 1
            return token

        def item():
            token = take()
            if token == "{":
                if re.match(r"\d+\Z", peek() or ""):
                    count = int(take())
                    take("{")
                    inner = items("}")
                    take("}")
                    take("}")
                    return inner * count
                inner = items("}")
                take("}")
                return inner
            if "'" in token:
                size, value = token.split("'")
                base, digits = value[0].lower(), value[1:].replace("_", "")
                size = int(size)
                if base == "b":
                    text = digits
                elif base == "h":
                    text = "".join("x" * 4 if digit in "xX" else format(int(digit, 16), "04b") for digit in digits)
                else:
                    text = format(int(digits), "b")
                return list(text.rjust(size, "0")[-size:])
            name = plain(token)
            if name not in self.widths:
                fail("net %s of %s is not declared" % (name, self.path))
            width = self.widths[name]
            if peek() is not None and peek().startswith("["):
                numbers = [int(number) for number in re.findall(r"\d+", take())]
                high, low = numbers[0], numbers[-1]
                return ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1)]
            return [name] if width is None else ["%s[%d]" % (name, bit) for bit in range(width - 1, -1, -1)]

        def items(end):
            result = item()
            while peek() == ",":
                take(",")
                result = result + item()
            return result

        result = items(None)
        if position[0] != len(tokens):
            fail("unread expression in %s: %s" % (self.path, expression[:80]))
        return result

    def outputs_of(self, statement):
        if statement.cell.startswith("$"):
            return WORD_CELLS[statement.cell]
        return self.liberty_outputs[statement.cell]

    def is_register(self, statement):
        return statement.cell in WORD_REGISTERS or re.match(r"sg13g2_s?df", statement.cell)

    def is_blocked(self, statement):
        return statement.cell.startswith("RM_") or re.match(r"sg13g2_dl", statement.cell)

    def index(self):
        """Each net bit's driver, and the registers by their output bits."""
        self.driver = {}
        self.register_of = {}
        for number, statement in enumerate(self.statements):
            if statement.kind == "assign":
                lhs = self.bits(statement.lhs)
                rhs = self.bits(statement.rhs)
                if len(lhs) != len(rhs):
                    fail("assign of unequal widths: " + statement.text[:80])
                for left, right in zip(lhs, rhs):
                    self.driver[left] = ("assign", right)
            elif statement.kind == "instance":
                outputs = self.outputs_of(statement)
                for pin, expression in statement.pins:
                    if pin in outputs:
                        for bit in self.bits(expression):
                            if bit in "01x":
                                continue
                            self.driver[bit] = ("instance", number)
                            if self.is_register(statement):
                                if pin != "Q":
                                    fail("register %s drives its pin %s; only Q is read" % (statement.name, pin))
                                self.register_of[bit] = number

    def cone(self, starts):
        """Registers reached from the input pins of the registers in starts."""
        seen_bits = set()
        reached = set()
        stack = []
        for number in starts:
            statement = self.statements[number]
            outputs = self.outputs_of(statement)
            for pin, expression in statement.pins:
                if pin not in outputs:
                    stack.extend(self.bits(expression))
        while stack:
            bit = stack.pop()
            if bit in seen_bits or bit in "01x":
                continue
            seen_bits.add(bit)
            driver = self.driver.get(bit)
            if driver is None:
                name = bit.split("[")[0] if bit not in self.directions else bit
                if self.directions.get(name) == "input" or self.directions.get(bit) == "input":
                    continue
                fail("net %s of %s has no driver" % (bit, self.path))
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            statement = self.statements[driver[1]]
            if self.is_register(statement):
                reached.add(driver[1])
                continue
            if self.is_blocked(statement):
                fail("a cone of the changed registers reaches %s (%s) in %s" % (statement.name, statement.cell, self.path))
            outputs = self.outputs_of(statement)
            for pin, expression in statement.pins:
                if pin not in outputs:
                    stack.extend(self.bits(expression))
        return reached

    def register_bits(self, number):
        statement = self.statements[number]
        for pin, expression in statement.pins:
            if pin == "Q":
                return self.bits(expression)
        fail("register %s has no Q" % statement.name)

    def write(self, path, cut, observe, drop_outputs, cells):
        """The design with the registers in cut made inputs and the nets in observe made outputs.

        cut maps a register to the names of its output bits; observe is a
        list of (net bit, name); with cells (buffer, inverter, inverted
        registers), ports connect through a buffer, or an inverter where
        the register is inverted, and without them by assign."""
        removed = set(cut)
        new_ports = []
        new_declarations = []
        new_statements = []
        serial = [0]

        def connect(source, sink, inverted):
            if cells:
                serial[0] += 1
                cell, output = (cells[1], "Y") if inverted else (cells[0], "X")
                new_statements.append("%s split_%s_%d (.A(%s), .%s(%s))" % (cell, "inv" if inverted else "buf", serial[0],
                                                                            source, output, sink))
            else:
                new_statements.append("assign %s = %s" % (sink, source))

        for number in sorted(cut):
            for bit, name in zip(self.register_bits(number), cut[number]):
                port = port_name("cut_", name)
                new_ports.append(port)
                new_declarations.append("input %s" % port)
                connect(port, self.net_text(bit), cells and number in cells[2])
        for bit, name, number in observe:
            port = port_name("obs_", name)
            new_ports.append(port)
            new_declarations.append("output %s" % port)
            connect(self.net_text(bit), port, cells and number in cells[2])
        if len(set(new_ports)) != len(new_ports):
            fail("two register bits give one port name")
        ports = [port for port in self.header_ports
                 if not (drop_outputs and self.directions.get(plain(port)) == "output")]
        with open(path, "w") as handle:
            handle.write("// written by scripts/split_proof.py from %s\n" % os.path.basename(self.path))
            handle.write("module %s(%s);\n" % (self.top, ", ".join(ports + new_ports)))
            for declaration in new_declarations:
                handle.write("  %s ;\n" % declaration)
            for number, statement in enumerate(self.statements):
                if number in removed:
                    continue
                text = statement.text
                if drop_outputs and statement.kind == "decl" and text.startswith("output"):
                    names = [plain(name.strip()) for name in re.sub(r"^output\s+(\[\d+:\d+\]\s*)?", "", text).split(",")]
                    if all(("wire", name) in self.wire_declared for name in names):
                        continue
                    text = "wire" + text[len("output"):]
                handle.write("  %s ;\n" % text)
            for statement in new_statements:
                handle.write("  %s ;\n" % statement)
            handle.write("endmodule\n")

    def net_text(self, bit):
        match = re.match(r"(.*)\[(\d+)\]$", bit)
        if match and self.widths.get(match.group(1)) is not None:
            return "%s[%s]" % (escaped(match.group(1)), match.group(2))
        return escaped(bit)

    def declared_wires(self):
        self.wire_declared = set()
        for statement in self.statements:
            if statement.kind == "decl" and statement.text.startswith("wire"):
                names = re.sub(r"^wire\s+(\[\d+:\d+\]\s*)?", "", statement.text).split(",")
                for name in names:
                    self.wire_declared.add(("wire", plain(name.strip())))


def main():
    if len(sys.argv) < 6:
        fail("usage: split_proof.py GOLDEN NETLIST REGISTERS OUT LIBERTY...")
    golden_path, netlist_path, registers_path, out = sys.argv[1:5]
    if "--" not in sys.argv[5:]:
        fail("usage: split_proof.py GOLDEN NETLIST REGISTERS OUT RECORD... -- LIBERTY...")
    separator = sys.argv.index("--", 5)
    records = sys.argv[5:separator]
    cells, liberty_outputs = read_liberty(sys.argv[separator + 1:])
    for cell in ("sg13g2_buf_1", "sg13g2_inv_1"):
        if cell not in cells:
            fail("no %s in the Liberty files" % cell)
    polarity = {}
    for record in records:
        rows = 0
        for line in open(record):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                fail("unread line in %s: %s" % (record, line[:80]))
            if fields[1] == "kept":
                if fields[4] not in ("same", "inverted"):
                    fail("unread polarity in %s: %s" % (record, line[:80]))
                if polarity.get(fields[2], fields[4]) != fields[4]:
                    fail("the records disagree on the polarity of " + fields[2])
                polarity[fields[2]] = fields[4]
            rows += 1
        if not rows:
            fail(record + " records no register")
    golden = Design(golden_path, liberty_outputs, cells)
    netlist = Design(netlist_path, liberty_outputs, cells)
    if golden.top != netlist.top:
        fail("tops differ: %s and %s" % (golden.top, netlist.top))
    for design in (golden, netlist):
        design.index()
        design.declared_wires()
    golden_ports = {name: golden.directions[name] for name in golden.directions}
    netlist_ports = {name: netlist.directions[name] for name in netlist.directions}
    if golden_ports != netlist_ports:
        fail("the designs' ports differ: %s" % sorted(set(golden_ports.items()) ^ set(netlist_ports.items()))[:5])

    patterns = []
    for line in open(registers_path):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        fail(registers_path + " names no register")
    compiled = [(pattern, re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + r"\Z")) for pattern in patterns]

    # the registers of each design, by output bit; the RTL's by word
    golden_registers = sorted({number for number in golden.register_of.values()})
    words = {}
    for number in golden_registers:
        bits = golden.register_bits(number)
        names = {re.sub(r"\[\d+\]$", "", bit) for bit in bits}
        if len(names) != 1:
            fail("register %s of the RTL drives several nets: %s" % (golden.statements[number].name, sorted(names)[:3]))
        words[number] = names.pop()

    # a flip-flop of the netlist keeps its register's name, before a '$'
    by_register = {}
    for number in set(netlist.register_of.values()):
        name = netlist.statements[number].name
        if "$" in name:
            key = name.split("$")[0]
            if key in by_register:
                fail("two flip-flops of the netlist are named after %s" % key)
            by_register[key] = number

    def netlist_partner(bits):
        numbers = set()
        for bit in bits:
            number = by_register.get(bit)
            if number is None:
                fail("no flip-flop of the netlist is named after %s" % bit)
            if len(netlist.register_bits(number)) != 1:
                fail("flip-flop %s drives more than one net" % netlist.statements[number].name)
            numbers.add(number)
        return numbers

    register_name = {number: key for key, number in by_register.items()}

    changed = set()
    for pattern, expression in compiled:
        hits = [number for number in golden_registers if expression.match(words[number])]
        if not hits:
            fail("pattern %s matches no register of the RTL" % pattern)
        changed.update(hits)
    changed_bits = [bit for number in sorted(changed) for bit in golden.register_bits(number)]
    netlist_changed = netlist_partner(changed_bits)

    # support: registers that the changed registers' inputs reach, in either design
    golden_support = golden.cone(changed) - changed
    netlist_support = netlist.cone(netlist_changed) - netlist_changed
    support = set(golden_support)
    golden_word_of_bit = {bit: number for number in golden_registers for bit in golden.register_bits(number)}
    for number in netlist_support:
        bit = register_name.get(number)
        word = golden_word_of_bit.get(bit)
        if word is None:
            fail("the netlist's support register %s has no register of the RTL" % netlist.statements[number].name)
        if word not in changed:
            support.add(word)
    support_bits = [bit for number in sorted(support) for bit in golden.register_bits(number)]
    netlist_support_all = netlist_partner(support_bits)

    for number in set(netlist.register_of.values()):
        if netlist.statements[number].name not in polarity:
            fail("no record gives the polarity of " + netlist.statements[number].name)
    inverted = {number for number in set(netlist.register_of.values())
                if polarity[netlist.statements[number].name] == "inverted"}
    netlist_cells = ("sg13g2_buf_1", "sg13g2_inv_1", inverted)

    def golden_cut(numbers):
        return {number: golden.register_bits(number) for number in numbers}

    def netlist_cut(numbers):
        return {number: [register_name[number]] for number in numbers}

    def golden_observe(bits):
        return [(bit, bit, None) for bit in bits]

    def netlist_observe(bits):
        return [(netlist.register_bits(by_register[bit])[0], bit, by_register[bit]) for bit in bits]

    for part in ("unchanged", "changed"):
        os.makedirs(os.path.join(out, part), exist_ok=True)
    golden.write(os.path.join(out, "unchanged", "golden.v"), golden_cut(changed), golden_observe(support_bits), False, None)
    netlist.write(os.path.join(out, "unchanged", "netlist.v"), netlist_cut(netlist_changed), netlist_observe(support_bits),
                  False, netlist_cells)
    golden.write(os.path.join(out, "changed", "golden.v"), golden_cut(support), golden_observe(changed_bits), True, None)
    netlist.write(os.path.join(out, "changed", "netlist.v"), netlist_cut(netlist_support_all), netlist_observe(changed_bits),
                  True, netlist_cells)

    with open(os.path.join(out, "split.txt"), "w") as report:
        report.write("# written by scripts/split_proof.py\n")
        report.write("changed %d registers, %d bits\n" % (len(changed), len(changed_bits)))
        report.write("support %d registers, %d bits\n" % (len(support), len(support_bits)))
        for number in sorted(changed, key=lambda number: words[number]):
            report.write("K %s %d\n" % (words[number], len(golden.register_bits(number))))
        for number in sorted(support, key=lambda number: words[number]):
            report.write("S %s %d\n" % (words[number], len(golden.register_bits(number))))
        report.write("inverted flip-flops cut or observed: %d\n" % len((set(netlist_changed) | netlist_support_all) & inverted))
    print("split_proof: changed %d registers (%d bits), support %d registers (%d bits), %d of their flip-flops inverted"
          % (len(changed), len(changed_bits), len(support), len(support_bits),
             len((set(netlist_changed) | netlist_support_all) & inverted)))


if __name__ == "__main__":
    main()
