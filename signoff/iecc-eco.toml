include = ["signoff/iecc.limits.toml", "signoff/iecc-common.toml"]
name = "iecc-eco"
design = "build/eco/src/design.json"
patience = 4

[vars]
flowdir = "build/flow"
ecodir = "build/eco/flow"

[files]
synth = "$ecodir/1_synth.v"
def = "$ecodir/final.def"
gds = "$ecodir/final.gds"

[frozen]
start = "$flowdir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 changes the error log by gates added to release 1.1's routed layout; no cell, pin or clock tree cell moves"
