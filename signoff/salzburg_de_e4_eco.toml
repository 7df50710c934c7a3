# the four-engine derivative's ECO revision: the lag-step damping made from
# the derivative's spare cells by a change of the metal and via masks alone
include = ["signoff/salzburg_de_e4.limits.toml", "signoff/salzburg_de_e4.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de_e4-eco"
design = "e4/eco_design.json"
patience = 3

# the reference of the equivalence proof: the derivative's synthesis netlist
# with the changed registers' cones from the patched RTL's synthesis netlist
# at four engines (make e4-eco-reference), proved equal to the patched RTL
[files]
synth = "build/e4/eco/reference/salzburg_de.v"
def = "build/e4/eco/pnr/6_final.def"
# the final layout with its fill (flow/fill.tcl, flow/fill_eco.tcl)
gds = "build/e4/eco/pnr/fill/6_fill.gds"

# the kit's main DRC rules alone, as the release of a design of over 10,000
# cells runs them; the extra rules run once on each filled GDS in a
# configuration of their own (signoff/*_extra.toml, make extra-rules), and
# the density rules in another (signoff/*_density.toml, make density-rules)
[decks]
extra_rules = false

# the grid is frozen, so the feed points are the derivative's
[[rebuilt]]
committed = "signoff/salzburg_de_e4.sources.toml"
built = "build/e4/eco/pnr/salzburg_de.sources.toml"

[frozen]
start = "build/e4/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# the ECO routes its nets on Metal2 and Metal3 alone, and the derivative's
# layout keeps every net that it routes again on those layers: the masks
# from Via3 up, the grid's TopMetal1 and TopVia1 among them, stay as they
# are; the Metal1 mask does too (the new Via1 pads lie on the cells' pins),
# but this check counts each new Via1 as a change of Metal1, so Metal1 is
# left to the layer-by-layer comparison of the two GDS files
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "the ECO revision is made on the derivative's final routed layout, whose base layers are already made: the ECO may change Via1, Metal2, Via2 and Metal3 alone"

# a change of the metal and via masks alone adds, removes, moves and resizes no cell
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
