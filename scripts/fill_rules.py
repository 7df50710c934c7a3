"""Fill rules of the layout's fill stage, one file for each pass of density_fill.

Usage: python3 scripts/fill_rules.py OUT_DIR [--signal-space UM]
"""

import argparse
import json
import os
import sys

# filler rules of the kit (SG13G2 layout rules, sections 5.9, 5.18 and 5.23);
# widths and spaces in um, shapes as width x height, tried in turn
FRONT_END = {
    "GatPoly": {
        "width": (0.7, 5.0),     # GFil.b, GFil.a
        "space": 0.8,            # GFil.c
        "space_to_drawn": 1.1,   # GFil.d
        "shapes": [(5.0, 1.4), (2.0, 0.7)],
    },
}
METAL = {
    "width": (1.0, 5.0),         # MFil.a1, MFil.a2
    "space": 0.42,               # MFil.b
    "space_to_drawn": 0.42,      # MFil.c
    # every size from 5 x 5 down to 1 x 1 um, largest first, so that the gaps
    # between wires of 1.84 to 5.84 um fill to the rule's spacing; with five
    # sizes up to 5 x 2 the derivative's Metal2 and Metal3 stayed under M2.j
    # and M3.j (run record 19)
    "shapes": [(5.0, 5.0), (5.0, 4.0), (4.0, 4.0), (5.0, 3.0), (4.0, 3.0), (5.0, 2.0), (3.0, 3.0),
               (4.0, 2.0), (5.0, 1.0), (3.0, 2.0), (4.0, 1.0), (2.0, 2.0), (3.0, 1.0), (2.0, 1.0),
               (1.0, 1.0)],
}
TOP_METAL = {
    "width": (5.0, 10.0),        # TM1Fil.a, TM1Fil.a1
    "space": 3.0,                # TM1Fil.b
    "space_to_drawn": 3.0,       # TM1Fil.c
    "shapes": [(10.0, 5.0), (5.0, 5.0)],
}

# passes by the keep-outs that they share: the SRAMs' outlines are cut out
# from GatPoly to Metal4, Metal5 and TopMetal1 may be filled over them, and
# TopMetal1 keeps its own distance from the die's edge
PASSES = {
    "front_end": ["GatPoly"],
    "lower_metal": ["Metal1", "Metal2", "Metal3", "Metal4"],
    "metal5": ["Metal5"],
    "top_metal": ["TopMetal1"],
}


def layer_rules(name, rules, space_to_drawn):
    low, high = rules["width"]
    for width, height in rules["shapes"]:
        if not (low <= min(width, height) and max(width, height) <= high):
            raise ValueError(f"{name}: fill shape {width} x {height} is outside {low} to {high} um")
    return {
        "name": name,
        "space_to_outline": 0,
        "non-opc": {
            "datatype": [22],
            "width": [width for width, _ in rules["shapes"]],
            "height": [height for _, height in rules["shapes"]],
            "space_to_fill": rules["space"],
            "space_to_non_fill": space_to_drawn,
        },
    }


def main():
    parser = argparse.ArgumentParser(description="fill rules for density_fill, one file for each pass")
    parser.add_argument("out_dir")
    parser.add_argument("--signal-space", type=float, default=METAL["space_to_drawn"],
                        help="distance in um of Metal1 to Metal5 fill from every drawn shape, at least MFil.c")
    arguments = parser.parse_args()
    if arguments.signal_space < METAL["space_to_drawn"]:
        parser.error(f"--signal-space {arguments.signal_space} is below MFil.c, {METAL['space_to_drawn']} um")

    os.makedirs(arguments.out_dir, exist_ok=True)
    for name, layers in PASSES.items():
        entries = {}
        for layer in layers:
            if layer in FRONT_END:
                entries[layer] = layer_rules(layer, FRONT_END[layer], FRONT_END[layer]["space_to_drawn"])
            elif layer == "TopMetal1":
                entries[layer] = layer_rules(layer, TOP_METAL, TOP_METAL["space_to_drawn"])
            else:
                entries[layer] = layer_rules(layer, METAL, arguments.signal_space)
        path = os.path.join(arguments.out_dir, f"fill_{name}.json")
        with open(path, "w") as file:
            json.dump({"layers": entries}, file, indent=2)
            file.write("\n")
        print(path)


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
