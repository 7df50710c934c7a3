# the four-engine derivative: the frozen RTL at four engines, in an outline of its own
include = ["signoff/salzburg_de_e4.limits.toml", "signoff/salzburg_de_e4.sources.toml", "signoff/salzburg_de.common.toml"]
design = "e4/design.json"
patience = 3

[files]
synth = "build/e4/synth/salzburg_de.v"
def = "build/e4/pnr/6_final.def"
gds = "build/e4/pnr/6_final.gds"

# the supply feed points follow the final layout
[[rebuilt]]
committed = "signoff/salzburg_de_e4.sources.toml"
built = "build/e4/pnr/salzburg_de.sources.toml"
