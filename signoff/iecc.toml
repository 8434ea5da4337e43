include = ["signoff/iecc.limits.toml", "signoff/iecc-common.toml"]
design = "build/bench/src/design.json"
patience = 4

[vars]
flowdir = "build/flow"
trunkdir = "build/trunk/flow"

# the hand-off layout is the flow's layout after its trunk stage, which changes wires alone
[files]
synth = "$flowdir/1_synth.v"
def = "$trunkdir/final.def"
gds = "$trunkdir/final.gds"
