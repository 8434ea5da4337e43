include = ["signoff/iecc.limits.toml", "signoff/iecc-common.toml"]
name = "iecc-trunk"
design = "build/eco/src/design.json"
patience = 4

[vars]
ecodir = "build/eco/flow"
trunkdir = "build/trunk/flow"

# the netlist is release 1.2's, so release 1.2's synthesis of its patched rtl is the reference
[files]
synth = "$ecodir/1_synth.v"
def = "$trunkdir/final.def"
gds = "$trunkdir/final.gds"

[frozen]
start = "$ecodir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "base_layers", "clock_tree"]
layers = ["li1", "mcon", "met1", "via", "met2", "via2", "via3", "via4", "met5"]
reason = "release 1.3 widens narrow clock trunk segments on met3 and met4 of release 1.2's routed layout, the two layers that change; no cell, pin, connection, via or other wire changes"

# metal only: no cell may be added, taken out, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# only trunk nets with narrow segments change: 619 nets on release 1.2's layout by the clock check
[[goal]]
figure = "nets_rerouted"
max = 619
