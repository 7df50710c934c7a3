include = ["signoff/salzburg_de.limits.toml", "signoff/salzburg_de.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de-eco"
design = "eco/design.json"
patience = 3

# the patched RTL's netlist is the reference of the equivalence proof
[files]
synth = "build/eco/synth/salzburg_de.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO revision is made on the base revision's final routed layout, whose ports, pins and outline the chip already uses"

# the grid is frozen, so the feed points are the base's
[[rebuilt]]
committed = "signoff/salzburg_de.sources.toml"
built = "build/eco/pnr/salzburg_de.sources.toml"

# the specification's limit on the layout ECO
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400
