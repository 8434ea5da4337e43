include = ["signoff/iecc.limits.toml", "signoff/iecc-common.toml"]
name = "iecc-eco"
design = "build/eco/src/design.json"
patience = 4

# ecolayout = 7_1_error_log_placed judges the changed netlist before it is routed
[vars]
flowdir = "build/flow"
ecodir = "build/eco/flow"
ecolayout = "final"

[files]
synth = "$ecodir/1_synth.v"
def = "$ecodir/$ecolayout.def"
gds = "$ecodir/final.gds"

[frozen]
start = "$flowdir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 changes the error log by gates added to release 1.1's routed layout; no cell, pin or clock tree cell moves"

# the change needs eleven cells: three gates for the hold, two for the word of a beat, five for the
# version's address decode and its drive buffer; five more allow antenna diodes or drive buffers that
# the reroutes may need
[[goal]]
figure = "cells_added"
max = 16

# no start cell may be taken out, resized or moved: the ECO places its cells in free sites only
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the new cells' 11 nets and the 24 whose pins change, and the neighbours that the router moves
# aside; about a hundred stays a small patch of the 128,782 nets
[[goal]]
figure = "nets_rerouted"
max = 100
