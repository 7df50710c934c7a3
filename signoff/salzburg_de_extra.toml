# the kit's main and extra DRC rules on the base layout with its fill: run
# once on the final filled GDS as 'signoff run
# signoff/salzburg_de_extra.toml --only drc' (make extra-rules), which a
# release run of over 10,000 cells leaves out
include = ["signoff/salzburg_de.limits.toml", "signoff/salzburg_de.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de-extra"
design = "design.json"
patience = 3

[files]
synth = "build/synth/salzburg_de.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/fill/6_fill.gds"
