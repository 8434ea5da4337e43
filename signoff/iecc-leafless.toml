include = ["signoff/iecc.limits.toml", "signoff/iecc-common.toml"]
name = "iecc-leafless"
design = "build/eco/src/design.json"
patience = 4

[vars]
ecodir = "build/eco/flow"
trunkdir = "build/trunk/flow"
leafdir = "build/leafless/trunk"

# a new layout of release 1.2's netlist, so release 1.2's synthesis of its patched rtl is the reference
[files]
synth = "$ecodir/1_synth.v"
def = "$leafdir/final.def"
gds = "$leafdir/final.gds"

[frozen]
start = "$trunkdir/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is placed and routed again with a clock tree whose far ways have no leaf stage; the outline, the pins and their order stay as release 1.3 hands them to integration"

# the price of the insertion target: converted flip-flops are clocked on every cycle of their unit, so
# full-load power may rise by at most 15 % over release 1.3's 225.7 mW, the bound set before the build
[[goal]]
figure = "power_mw"
max = 260
