#!/usr/bin/env python3
"""usage: scale_rules.py IN OUT FACTOR: the extraction rules with every
coupling and fringe capacitance times FACTOR, resistance unchanged"""

import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    table = None
    scaled = 0
    with open(source) as rules, open(target, "w") as out:
        for line in rules:
            words = line.split()
            if words[:1] == ["Metal"] and len(words) >= 3:
                table = words[2]
            elif words[:2] == ["END", "DIST"]:
                table = None
            elif table and table != "RESOVER" and len(words) == 4 and words[0][0].isdigit():
                values = [float(word) for word in words]
                values[1] *= factor
                values[2] *= factor
                line = " ".join(f"{value:.6g}" for value in values) + "\n"
                scaled += 1
            out.write(line)
    if scaled == 0:
        raise SystemExit(f"scale_rules: no capacitance table in {source}")
    print(f"scale_rules: {scaled} rows, capacitance times {factor:g}")


if __name__ == "__main__":
    main()
