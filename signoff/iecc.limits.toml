kind = "block"
kit = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 2

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_slew_ns = 0.75
max_delay_ns = 12.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0, sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0 }

[[goal]]
figure = "bench_hit_read_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_write_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_stream_read_beats_per_cycle"
min = 0.888888

[[goal]]
figure = "bench_stream_write_beats_per_cycle"
min = 0.888888

[[goal]]
figure = "bench_address_latency_cycles"
max = 7

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

# outline fixed at RTL freeze: 3,193.78 x 2,137.92 um, the 3:2 rectangle at 44% starting utilization
[[goal]]
figure = "die_area_um2"
min = 6827000
max = 6829000
