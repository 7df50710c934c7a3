# the kit's density rules on the four-engine derivative's layout with its
# fill, with the main rules and without the extra ones: run as 'signoff run
# signoff/salzburg_de_e4_density.toml --only drc' (make density-rules),
# never as a release run, since TM2.c, a global TopMetal2 density of at
# least 25%, cannot pass on a block whose TopMetal2 is the chip's (its
# pending row)
include = ["signoff/salzburg_de_e4.limits.toml", "signoff/salzburg_de_e4.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de_e4-density"
design = "e4/design.json"
patience = 3

[files]
synth = "build/e4/synth/salzburg_de.v"
def = "build/e4/pnr/6_final.def"
gds = "build/e4/pnr/fill/6_fill.gds"

[decks]
density = true
extra_rules = false
