# the four-engine derivative: the frozen RTL at four engines, in an outline of its own
include = ["signoff/salzburg_de_e4.limits.toml", "signoff/salzburg_de_e4.sources.toml", "signoff/salzburg_de.common.toml"]
design = "e4/design.json"
patience = 3

[files]
synth = "build/e4/synth/salzburg_de.v"
def = "build/e4/pnr/6_final.def"
# the final layout with its fill (flow/fill.tcl, flow/fill_eco.tcl)
gds = "build/e4/pnr/fill/6_fill.gds"

# the kit's main DRC rules alone, as the release of a design of over 10,000
# cells runs them; the extra rules run once on each filled GDS in a
# configuration of their own (signoff/*_extra.toml, make extra-rules), and
# the density rules in another (signoff/*_density.toml, make density-rules)
[decks]
extra_rules = false

# the supply feed points follow the final layout
[[rebuilt]]
committed = "signoff/salzburg_de_e4.sources.toml"
built = "build/e4/pnr/salzburg_de.sources.toml"
