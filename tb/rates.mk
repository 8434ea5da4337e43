# workload rates over memory latency and tracker depth, written to runs/rates.rst; not part of ci

RATE_LATENCIES ?= 32 40 48 60
RATE_DEPTHS ?= 14 16 24
RATE_PHASE_DEPTH ?= 14
RATE_PHASE_LATENCIES ?= 32 60
RATE_DIR := build/rates
RATE_TABLE ?= runs/rates.rst
RATE_SECONDS ?= 300

RATE_DESIGN := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RATE_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RATE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
RATE_MONITOR := tb/iecc_tb_phases.sv
RATE_PACKAGE := rtl/iecc_pkg.sv
RATE_SOURCES = $(wildcard models/*.v) $(RATE_DIR)/o$(1)/iecc_pkg.sv $(filter-out $(RATE_PACKAGE),$(RATE_DESIGN)) \
	$(RATE_BENCH) $(RATE_MONITOR)
RATE_PROGRAMS := $(foreach depth,$(RATE_DEPTHS),$(RATE_DIR)/o$(depth)/sim/iecc_tb)

# the table names the commit, and says so when the sources differ from it
RATE_WATCHED := rtl tb models design.json scripts/rate_table.py
RATE_COMMIT = $(shell git rev-parse --short HEAD)
RATE_CHANGED = $(if $(shell git status --porcelain -- $(RATE_WATCHED)),--changed)

.PHONY: rates

# The package sets OUTSTANDING and the top takes no parameter, so each depth builds from a copy of
# the package with that one line changed.
$(RATE_DIR)/o%/iecc_pkg.sv: $(RATE_PACKAGE)
	@mkdir -p $(@D)
	sed 's/^\( *localparam int OUTSTANDING\) = [0-9]*;/\1 = $*;/' $< > $@
	@grep -q '^ *localparam int OUTSTANDING = $*;' $@ || (echo "OUTSTANDING not set in $@"; exit 1)

define rate_program
$(RATE_DIR)/o$(1)/sim/iecc_tb: $(call RATE_SOURCES,$(1))
	@mkdir -p $$(@D)
	$$(call build_bench,$$(@D),iecc_tb,$(call RATE_SOURCES,$(1))) > $(RATE_DIR)/o$(1)/build.log 2>&1 \
		|| (tail -20 $(RATE_DIR)/o$(1)/build.log; exit 1)
endef
$(foreach depth,$(RATE_DEPTHS),$(eval $(call rate_program,$(depth))))

rates: $(RATE_PROGRAMS)
	@for depth in $(RATE_DEPTHS); do for latency in $(RATE_LATENCIES); do \
		log=$(RATE_DIR)/o$$depth/l$$latency.log; rm -f $$log; \
		echo "workload at OUTSTANDING $$depth, memory latency $$latency"; \
		timeout $(RATE_SECONDS) $(RATE_DIR)/o$$depth/sim/iecc_tb +test=workload +mem_read_latency=$$latency \
			+mem_write_latency=$$latency +period_ns=$(RATE_PERIOD) > $$log 2>&1; status=$$?; \
		if [ $$status -ne 0 ]; then echo "FAIL rates: $$log ended with status $$status"; tail -3 $$log; exit 1; fi; \
	done; done
	$(PYTHON) scripts/rate_table.py --runs $(RATE_DIR) --depths $(RATE_DEPTHS) --latencies $(RATE_LATENCIES) \
		--phase-depth $(RATE_PHASE_DEPTH) --phase-latencies $(RATE_PHASE_LATENCIES) \
		--commit $(RATE_COMMIT) $(RATE_CHANGED) --out $(RATE_TABLE)
