# the four-engine derivative's ECO revision: the lag-step damping made from
# the derivative's spare cells by a change of the metal and via masks alone
include = ["signoff/salzburg_de_e4.limits.toml", "signoff/salzburg_de_e4.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de_e4-eco"
design = "e4/eco_design.json"
patience = 3

# the patched RTL's netlist at four engines is the reference of the equivalence proof
[files]
synth = "build/e4/eco/synth/salzburg_de.v"
def = "build/e4/eco/pnr/6_final.def"
gds = "build/e4/eco/pnr/6_final.gds"

# the grid is frozen, so the feed points are the derivative's
[[rebuilt]]
committed = "signoff/salzburg_de_e4.sources.toml"
built = "build/e4/eco/pnr/salzburg_de.sources.toml"

[frozen]
start = "build/e4/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# the grid's TopMetal1 and its vias from Metal5 carry no signal wire of
# either layout; the ECO routes its nets on Metal2 and Metal3 alone, but the
# nets that it routes again take their Metal4 and Metal5 wires with them
# (the specification's section on the derivative's metal-only ECO), so the
# masks from Via3 to Metal5 change
layers = ["TopVia1", "TopMetal1"]
reason = "the ECO revision is made on the derivative's final routed layout, whose base layers are already made: only the metal and via masks below Via3 may change"

# a change of the metal and via masks alone adds, removes, moves and resizes no cell
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
