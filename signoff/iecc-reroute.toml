include = ["signoff/iecc.limits.toml", "signoff/iecc-common.toml"]
name = "iecc-reroute"
design = "build/eco/src/design.json"
patience = 4

[vars]
ecodir = "build/eco/flow"
trunkdir = "build/trunk/flow"
reroutedir = "build/reroute/flow"
layout = "final"

# the netlist is release 1.2's, so release 1.2's synthesis of its patched rtl is the reference
[files]
synth = "$ecodir/1_synth.v"
def = "$reroutedir/$layout.def"
gds = "$reroutedir/$layout.gds"

[frozen]
start = "$trunkdir/final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "base_layers", "clock_tree"]
layers = ["via4", "met5"]
reason = "release 1.4 routes every signal and clock wire of release 1.3's layout again, so wires and vias on li1 (via enclosures), mcon, met1, via, met2, via2, met3, via3 and met4 change; the supply grid's via4 and met5 straps, every cell, pin and connection stay"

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

# a route from empty may take any net a new way; release 1.3 has 8.654e6 um, and 2 % more, the
# record check's own tolerance on a main figure, bounds the growth of the wire's capacitance
[[goal]]
figure = "wire_length_um"
max = 8.827e6
