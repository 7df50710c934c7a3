include = ["signoff/salzburg_de.limits.toml", "signoff/salzburg_de.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de-eco"
design = "eco/design.json"
patience = 3

# the patched RTL's netlist is the reference of the equivalence proof
[files]
synth = "build/eco/synth/salzburg_de.v"
def = "build/eco/pnr/6_final.def"
# the final layout with its fill (flow/fill.tcl, flow/fill_eco.tcl)
gds = "build/eco/pnr/fill/6_fill.gds"

# the kit's main DRC rules alone, as the release of a design of over 10,000
# cells runs them; the extra rules run once on each filled GDS in a
# configuration of their own (signoff/*_extra.toml, make extra-rules), and
# the density rules in another (signoff/*_density.toml, make density-rules)
[decks]
extra_rules = false

[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the grid: TopMetal1 and its vias from Metal5 carry only the supply straps
# (no signal net of either revision's DEF uses them)
layers = ["TopMetal1", "TopVia1"]
reason = "the ECO revision is made on the base revision's final routed layout: its ports, pins and outline are those the chip already uses, and the specification freezes macros, grid and clock tree for the layout ECO"
# the damping logic's six new registers are new sinks of existing clock leaves by design
except = [
    "g_engine[0].u_engine.u_lag_update.last_sign$_DFFE_PN0P_",
    "g_engine[0].u_engine.u_lag_update.step_flip$_DFF_PN0_",
    "g_engine[1].u_engine.u_lag_update.last_sign$_DFFE_PN0P_",
    "g_engine[1].u_engine.u_lag_update.step_flip$_DFF_PN0_",
    "g_engine[2].u_engine.u_lag_update.last_sign$_DFFE_PN0P_",
    "g_engine[2].u_engine.u_lag_update.step_flip$_DFF_PN0_",
]

# the grid is frozen, so the feed points are the base's
[[rebuilt]]
committed = "signoff/salzburg_de.sources.toml"
built = "build/eco/pnr/salzburg_de.sources.toml"

# the specification's limit on the layout ECO
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400
