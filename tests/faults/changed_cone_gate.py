#!/usr/bin/env python3
"""Deliberate test bug: a copy of a patched netlist with the first two-input
NAND that the patch copied in (patch_N) turned into a NOR, for the proof of
the changed registers to refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"(^\s*)sg13g2_nand2_1(\s+patch_\d+\s)", r"\1sg13g2_nor2_1\2", text, count=1, flags=re.M)
if count != 1:
    raise SystemExit("no NAND copied by the patch to change")
open(target, "w").write(text)
