# proofs: a register access is acknowledged within 32 clk cycles of being taken (busy_bound), an edge
# that the lookup's gate removes changes nothing (lookup_gate), and the sweep limit holds while a
# sweep is active (sweep_limit)
.PHONY: proof

proof:
	mkdir -p build/formal
	cd formal && sby -f --prefix ../build/formal/busy_bound busy_bound.sby
	cd formal && sby -f --prefix ../build/formal/lookup_gate lookup_gate.sby
	cd formal && sby -f --prefix ../build/formal/sweep_limit sweep_limit.sby
