# the kit's main and extra DRC rules on the four-engine derivative's layout
# with its fill: run once on the final filled GDS as 'signoff run
# signoff/salzburg_de_e4_extra.toml --only drc' (make extra-rules), which a
# release run of over 10,000 cells leaves out
include = ["signoff/salzburg_de_e4.limits.toml", "signoff/salzburg_de_e4.sources.toml", "signoff/salzburg_de.common.toml"]
name = "salzburg_de_e4-extra"
design = "e4/design.json"
patience = 3

[files]
synth = "build/e4/synth/salzburg_de.v"
def = "build/e4/pnr/6_final.def"
gds = "build/e4/pnr/fill/6_fill.gds"
