include = ["signoff/salzburg_de.limits.toml", "signoff/salzburg_de.sources.toml", "signoff/salzburg_de.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/salzburg_de.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# the supply feed points follow the final layout
[[rebuilt]]
committed = "signoff/salzburg_de.sources.toml"
built = "build/pnr/salzburg_de.sources.toml"
