# a heavy load on the net of one sram clock pin makes its edge slow and late
set_load 1.0 [get_nets -of_objects [get_pins u_lookup.u_descriptor.u_macro/clk0]]

# the net from the clock port loses the trunk rule
[[[ord::get_db_block] findBTerm clk] getNet] setNonDefaultRule NULL
