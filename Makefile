# iecc: build, checks and sign-off. Tool commands live in tools/tools.mk.

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk
include flow/route.mk
include flow/own_checks.mk
include flow/views.mk
include model/model.mk
include tb/rates.mk
include formal/formal.mk
include eco/eco.mk
include eco/trunk.mk
include eco/reroute.mk
include flow/leafless.mk

.PHONY: ci test model signoff-function signoff clean

# the continuous-integration run: function checks, model tests, the register access proof and the flow
# through placement
ci: test signoff-function eco-function trunk-function reroute-function leafless-function proof flow-ci

test:
	$(PYTHON) -m pytest -q tests

signoff-function:
	signoff run signoff/iecc.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# the whole sign-off of the hand-off layout, release 1.3, built from this checkout: release 1.1's
# layout, release 1.2's ECO on it and release 1.3's ECO on that, signed off with release 1.3's
# configuration and every own check. Every part runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which later runs are held to.
SIGNOFF_OUT := build/signoff/full
ECO_SIGNOFF_OUT := build/signoff/eco
TRUNK_SIGNOFF_OUT := build/signoff/trunk
SIGNOFF_FLAGS ?=

signoff: $(TRUNK_LAYOUT) $(ECO_FLOW)/1_synth.v $(ECO_SRC)/bench.done
	@failed=""; \
	signoff run signoff/iecc-trunk.toml --out $(TRUNK_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory trunk-own-checks || failed="$$failed own-checks"; \
	$(TRUNK_MAKE) own-check-faults || failed="$$failed own-check-faults"; \
	$(MAKE) --no-print-directory trunk-own-check-faults || failed="$$failed clock-comparison-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

# the earlier releases' layouts, each with its own configuration and the own checks: release 1.1's,
# and release 1.2's, whose clock figures are compared with release 1.1's
.PHONY: signoff-1.1 signoff-1.2
signoff-1.1: $(FINAL_VIEWS)
	@failed=""; \
	signoff run signoff/iecc.toml -D flowdir=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-check-faults || failed="$$failed own-check-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.1 failed:$$failed"; exit 1; fi; echo "make signoff-1.1 passed"

signoff-1.2: $(ECO_LAYOUT) $(ECO_FLOW)/1_synth.v $(ECO_SRC)/bench.done
	@failed=""; \
	$(MAKE) --no-print-directory eco-equivalence || failed="$$failed eco-equivalence"; \
	signoff run signoff/iecc-eco.toml -D flowdir=$(FLOW_DIR) -D ecodir=$(ECO_FLOW) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
		|| failed="$$failed eco-sign-off"; \
	$(MAKE) --no-print-directory own-check-clocks > /dev/null; \
	$(MAKE) --no-print-directory eco-own-checks || failed="$$failed eco-own-checks"; \
	$(MAKE) --no-print-directory eco-own-check-faults || failed="$$failed eco-own-check-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.2 failed:$$failed"; exit 1; fi; echo "make signoff-1.2 passed"

# the long-life grade excerpt in runs/, from the whole sign-off and the clock check of the hand-off
# layout (run make signoff first)
.PHONY: long-life
long-life:
	$(PYTHON) scripts/long_life_excerpt.py --signoff $(TRUNK_SIGNOFF_OUT) --checks $(TRUNK_CHECKS)/clocks \
		--rule $(TECH_DIR)/clock_trunk_ndr.tcl --commit $$(git rev-parse --short HEAD) --out runs/long-life-evidence.rst

clean:
	rm -rf build/flow build/tech build/signoff build/views build/checks build/formal build/eco build/trunk build/reroute
