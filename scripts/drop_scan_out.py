#!/usr/bin/env python3
"""Copy of a netlist without its scan_out port, which stitching rewires:
drop_scan_out.py NETLIST TOP > OUT"""
import re
import sys

text = open(sys.argv[1]).read()
top = sys.argv[2]
header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("no module " + top + " in " + sys.argv[1])
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("scan_out is not a port of " + top)
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("no single declaration of the output scan_out")
sys.stdout.write(text)
