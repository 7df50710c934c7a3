#!/usr/bin/env python3
"""usage: strip_spares.py IN.v OUT.v [SPARE_REGISTERS.txt]: the netlist for a
register-by-register proof against a netlist without spares: each unused
spare flop (its data input on its own tie net) is taken out and its output
held at 0, the value that its reset and tied input give it, and each used
spare flop named in SPARE_REGISTERS.txt takes the name of the register that
it stands for"""

import re
import sys

STATEMENT = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)")


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    renames = {}
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as handle:
            for line in handle:
                if line.strip():
                    spare, register = line.split()
                    renames[spare] = register
    with open(source) as handle:
        text = handle.read()

    removed = 0
    renamed = set()
    held = []
    pieces = []
    last = 0
    for match in STATEMENT.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if not re.fullmatch(r"spare_[a-z0-9]+(_[a-z]+)?_\d+", name) or not master.startswith("sg13g2_sdf"):
            continue
        pins = dict(PIN.findall(body))
        tied = pins.get("D", "").strip() == f"{name}_lo"
        if name in renames:
            if tied:
                raise SystemExit(f"strip_spares: {name} stands for {renames[name]} but its data input is tied")
            pieces.append(text[last:match.start()])
            pieces.append(match.group(0).replace(f" {name} (", f" \\{renames[name]} (", 1))
            last = match.end()
            renamed.add(name)
        elif tied:
            pieces.append(text[last:match.start()])
            last = match.end()
            held.append(pins["Q"])
            removed += 1
    pieces.append(text[last:])
    text = "".join(pieces)
    if removed + len(renamed) == 0:
        raise SystemExit(f"strip_spares: no spare flop in {source}")
    missing = set(renames) - renamed
    if missing:
        raise SystemExit(f"strip_spares: {len(missing)} spare flops of the list are not in {source}, such as {sorted(missing)[:3]}")
    ends = [match.start() for match in re.finditer(r"^endmodule", text, re.M)]
    assigns = "".join(f" assign {net} = 1'b0;\n" for net in held)
    text = text[:ends[-1]] + assigns + text[ends[-1]:]
    with open(target, "w") as out:
        out.write(text)
    print(f"strip_spares: {removed} unused spare flops taken out and their outputs held at 0, {len(renamed)} used ones renamed")


if __name__ == "__main__":
    main()
