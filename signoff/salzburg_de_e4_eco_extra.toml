# the kit's main and extra DRC rules on the derivative's ECO revision's
# layout with its fill: run once on the final filled GDS as 'signoff run
# signoff/salzburg_de_e4_eco_extra.toml --only drc' (make extra-rules),
# which a release run of over 10,000 cells leaves out
include = ["signoff/salzburg_de_e4.limits.toml", "signoff/salzburg_de_e4.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de_e4-eco-extra"
design = "e4/eco_design.json"
patience = 3

[files]
synth = "build/e4/eco/reference/salzburg_de.v"
def = "build/e4/eco/pnr/6_final.def"
gds = "build/e4/eco/pnr/fill/6_fill.gds"
