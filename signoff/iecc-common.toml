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

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[7]", "m_axi_arlen[6]", "m_axi_arlen[5]", "m_axi_arlen[4]", "m_axi_arlen[3]", "m_axi_arlen[2]",
         "m_axi_awlen[7]", "m_axi_awlen[6]", "m_axi_awlen[5]", "m_axi_awlen[4]", "m_axi_awlen[3]", "m_axi_awlen[2]"]
reason = "a manager burst covers at most one 64-byte piece, so its length field is at most 3"

[[allow]]
what = "unread_input"
names = ["s_axi_wlast", "m_axi_rlast"]
reason = "write and read beats are counted from the burst lengths that the engine keeps, so the last flags add nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req", "u_regs.ack", "u_regs.busy", "u_regs.irq"]
reason = "single-bit levels of the four-phase register handshake and the interrupt, each a flop of its own domain into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.we", "u_reg_port.addr", "u_reg_port.wdata"]
to = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "held from the request until the acknowledge falls, and sampled by the core only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "held from before the acknowledge until the next access, and sampled by the port only on its synchronized acknowledge"

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
