# proof that the core acknowledges a register access within 32 clk cycles of taking it
.PHONY: proof

proof:
	mkdir -p build/formal
	cd formal && sby -f --prefix ../build/formal/busy_bound busy_bound.sby
