#!/usr/bin/env python3
"""usage: scale_spef.py IN OUT FACTOR: every capacitance of a SPEF file, ground
and coupling, times FACTOR (the sign-off's slow corner takes the extraction
rules' capacitance 1.12 times over)"""

import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    nets = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET" and len(words) == 3:
                    line = f"{words[0]} {words[1]} {float(words[2]) * factor:.6g}\n"
                    nets += 1
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                    section = keyword
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    if nets == 0:
        raise SystemExit(f"scale_spef: no *D_NET in {source}")
    print(f"scale_spef: {nets} nets, capacitance times {factor:g}")


if __name__ == "__main__":
    main()
