#!/usr/bin/env python3
"""Proves that an RTL change alters no output of a module from a start of
zeros: the module and its changed copy are joined in a miter, and the
miter's difference output is proved constant 0 by property-directed
reachability. Exits 0 only on a proof."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def copy_tree(files, root):
    for name in files:
        target = os.path.join(root, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(name, target)


def read_commands(root, files, top, params, label):
    lines = [f"read_verilog -sv {' '.join(os.path.join(root, name) for name in files)}"]
    for key, value in params:
        lines.append(f"chparam -set {key} {value} {top}")
    lines += [f"hierarchy -check -top {top}", "proc", "flatten", f"rename {top} {label}", f"design -stash {label}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    params = [item.split("=", 1) for item in args.param]
    shutil.rmtree(args.out, ignore_errors=True)
    gold = os.path.join(args.out, "gold")
    gate = os.path.join(args.out, "gate")
    copy_tree(args.files, gold)
    copy_tree(args.files, gate)
    with open(args.patch) as handle:
        patched = subprocess.run(["patch", "-p1", "-s", "-d", gate], stdin=handle)
    if patched.returncode != 0:
        print(f"MUTANT PROOF FAIL {args.patch}: the change does not apply")
        return 1

    script = read_commands("gold", args.files, args.top, params, "gold")
    script += read_commands("gate", args.files, args.top, params, "gate")
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter",
        "hierarchy -top miter",
        "zinit -all",
    ]
    task = f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
{chr(10).join(script)}

[files]
gold
gate
"""
    with open(os.path.join(args.out, "proof.sby"), "w") as handle:
        handle.write(task)
    try:
        proof = subprocess.run(["sby", "-f", "proof.sby"], cwd=args.out, capture_output=True, text=True,
                               timeout=args.seconds)
        output = proof.stdout + proof.stderr
    except subprocess.TimeoutExpired:
        output = "time-out"
    with open(os.path.join(args.out, "proof.log"), "w") as log:
        log.write(output)
    if re.search(r"DONE \(PASS", output):
        print(f"MUTANT PROOF PASS {args.patch}: {args.top} has no output that the change alters")
        return 0
    if re.search(r"DONE \(FAIL", output):
        print(f"MUTANT PROOF FAIL {args.patch}: the change reaches an output of {args.top}, see {args.out}/proof.log")
        return 1
    print(f"MUTANT PROOF FAIL {args.patch}: undecided, see {args.out}/proof.log")
    return 1


if __name__ == "__main__":
    sys.exit(main())
