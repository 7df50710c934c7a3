#!/usr/bin/env python3
"""Deliberate test bug: a copy of a netlist with the first two-input NAND of
the result merge turned into a NOR, for the equivalence proof to refuse."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"(^\s*)sg13g2_nand2_1(\s+\\u_result_merge\.)", r"\1sg13g2_nor2_1\2", text, count=1, flags=re.M)
if count != 1:
    raise SystemExit("no NAND of the result merge to change")
open(target, "w").write(text)
