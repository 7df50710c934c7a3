# the kit's density rules on the ECO revision's layout with its fill, with
# the main rules and without the extra ones: run as 'signoff run
# signoff/salzburg_de_eco_density.toml --only drc' (make density-rules),
# never as a release run, since TM2.c, a global TopMetal2 density of at
# least 25%, cannot pass on a block whose TopMetal2 is the chip's (its
# pending row)
include = ["signoff/salzburg_de.limits.toml", "signoff/salzburg_de.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de-eco-density"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/salzburg_de.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/fill/6_fill.gds"

[decks]
density = true
extra_rules = false
