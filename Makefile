# iecc: build, checks and sign-off. Tool commands live in tools/tools.mk.

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk
include flow/route.mk
include flow/own_checks.mk
include flow/views.mk
include flow/bench.mk
include flow/trunk.mk
include model/model.mk
include tb/rates.mk
include formal/formal.mk

.PHONY: ci test model signoff-function signoff clean

# the continuous-integration run: function checks, model tests, the proofs and the flow through
# placement
ci: test bench-model signoff-function proof flow-ci

test:
	$(PYTHON) -m pytest -q tests

signoff-function: $(BENCH_DESIGN)
	signoff run signoff/iecc.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# the whole sign-off of the hand-off layout, built from this checkout: the flow to the finished layout,
# the trunk stage on it, the sign-off and every own check. Every part runs, and the target fails if
# any of them failed. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# later runs are held to.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?=

signoff: $(TRUNK_LAYOUT) $(FLOW_DIR)/1_synth.v $(BENCH_DESIGN)
	@failed=""; \
	signoff run signoff/iecc.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory trunk-own-checks || failed="$$failed own-checks"; \
	$(TRUNK_MAKE) own-check-faults || failed="$$failed own-check-faults"; \
	$(MAKE) --no-print-directory trunk-own-check-faults || failed="$$failed clock-comparison-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

# the long-life grade excerpt in runs/, from the whole sign-off and the clock check of the hand-off
# layout (run make signoff first)
.PHONY: long-life
long-life:
	$(PYTHON) scripts/long_life_excerpt.py --signoff $(SIGNOFF_OUT) --checks $(TRUNK_CHECKS)/clocks \
		--rule $(TECH_DIR)/clock_trunk_ndr.tcl --commit $$(git rev-parse --short HEAD) --out runs/long-life-evidence.rst

clean:
	rm -rf build/flow build/tech build/signoff build/views build/checks build/formal build/bench build/trunk
