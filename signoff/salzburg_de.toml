include = ["signoff/salzburg_de.limits.toml", "signoff/salzburg_de.sources.toml", "signoff/salzburg_de.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/salzburg_de.v"
def = "build/pnr/6_final.def"
# the final layout with its fill (flow/fill.tcl, flow/fill_eco.tcl)
gds = "build/pnr/fill/6_fill.gds"

# the kit's main DRC rules alone, as the release of a design of over 10,000
# cells runs them; the extra rules run once on each filled GDS in a
# configuration of their own (signoff/*_extra.toml, make extra-rules), and
# the density rules in another (signoff/*_density.toml, make density-rules)
[decks]
extra_rules = false

# the supply feed points follow the final layout
[[rebuilt]]
committed = "signoff/salzburg_de.sources.toml"
built = "build/pnr/salzburg_de.sources.toml"
