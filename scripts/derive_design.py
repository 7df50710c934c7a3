#!/usr/bin/env python3
"""usage: derive_design.py [--check] BASE DERIVED NAME=VALUE...: write the
derivative's design description as the base's with the given defines, or with
--check fail when the committed one differs from that"""

import json
import sys


def derive(base_path, defines):
    with open(base_path) as handle:
        base = json.load(handle)
    derived = {}
    for key, value in base.items():
        derived[key] = value
        if key == "inc":
            derived["defines"] = defines
    if "defines" not in derived:
        derived["defines"] = defines
    return json.dumps(derived, indent=2) + "\n"


def main():
    arguments = sys.argv[1:]
    check = bool(arguments) and arguments[0] == "--check"
    if check:
        arguments = arguments[1:]
    if len(arguments) < 3 or any("=" not in item for item in arguments[2:]):
        raise SystemExit(__doc__)
    base_path, derived_path = arguments[:2]
    defines = dict(item.split("=", 1) for item in arguments[2:])
    text = derive(base_path, defines)
    if check:
        try:
            with open(derived_path) as handle:
                committed = handle.read()
        except OSError as error:
            raise SystemExit(f"derive_design: {error}")
        if committed != text:
            print(f"derive_design: {derived_path} differs from {base_path} with {defines}")
            sys.exit(1)
        print(f"derive_design: {derived_path} is {base_path} with {defines}")
        return
    with open(derived_path, "w") as handle:
        handle.write(text)
    print(f"derive_design: wrote {derived_path}")


if __name__ == "__main__":
    main()
