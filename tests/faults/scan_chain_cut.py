# deliberate test bug: writes a copy of a netlist in which one flop of scan chain 7 is cut off its chain
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_shift import read_netlist, trace_chains  # noqa: E402

CHAIN = 7
POSITION = 200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--pin", choices=["SCD", "SCE"], default="SCD",
                        help="SCD cuts the scan data link, SCE ties the flop's scan enable low")
    args = parser.parse_args()

    traced, problems, _ = trace_chains(read_netlist(args.netlist))
    if problems:
        raise SystemExit(f"scan_chain_cut: the netlist is already broken: {problems[0]}")
    victim = traced[CHAIN][0][POSITION]

    with open(args.netlist) as handle:
        text = handle.read()
    written = "\\" + victim + " " if re.search(r"[^\w$]", victim) else victim + " "
    start = re.search(re.escape(written) + r"\s*\(", text).start()
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{args.pin}\([^)]*\)", f".{args.pin}(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"scan_chain_cut: no {args.pin} pin on {victim}")

    os.makedirs(os.path.dirname(os.path.abspath(args.copy)), exist_ok=True)
    with open(args.copy, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"scan_chain_cut: {args.pin} of {victim} (chain {CHAIN}, flop {POSITION}) tied low in {args.copy}")


if __name__ == "__main__":
    main()
