include = ["signoff/iecc.limits.toml", "signoff/iecc-common.toml"]
design = "design.json"
patience = 4

[vars]
flowdir = "build/flow"

[files]
synth = "$flowdir/1_synth.v"
def = "$flowdir/final.def"
gds = "$flowdir/final.gds"
