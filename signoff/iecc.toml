include = "signoff/iecc.limits.toml"
design = "design.json"
patience = 4

[vars]
flowdir = "build/flow"

[files]
synth = "$flowdir/1_synth.v"
def = "$flowdir/final.def"
gds = "$flowdir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { slow = "build/tech/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib", typical = "build/tech/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib", fast = "build/tech/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { slow = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { slow = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained after the floorplan; the clock gates' test enable is scan_en"

[[allow]]
what = "constant_output"
names = ["m_axi_awsize*", "m_axi_arsize*", "m_axi_awburst*", "m_axi_arburst*"]
reason = "every manager burst is INCR of 16-byte beats, as the interface specification states"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
