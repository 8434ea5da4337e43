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

.PHONY: ci test model signoff-function signoff clean

# the continuous-integration run: function checks, model tests, the register access proof and the flow
# through placement
ci: test signoff-function eco-function proof flow-ci

test:
	$(PYTHON) -m pytest -q tests

signoff-function:
	signoff run signoff/iecc.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# the whole sign-off of both releases built from this checkout: release 1.1's layout, then release
# 1.2's ECO on it, each with its own configuration and the project's own checks. Every part runs, and
# the target fails if any of them failed. SIGNOFF_FLAGS=--record writes the runs' figures to
# runs/signoff.csv, which later runs are held to.
SIGNOFF_OUT := build/signoff/full
ECO_SIGNOFF_OUT := build/signoff/eco
SIGNOFF_FLAGS ?=

signoff: $(FINAL_VIEWS) $(ECO_LAYOUT) $(ECO_FLOW)/1_synth.v $(ECO_SRC)/bench.done
	@failed=""; \
	signoff run signoff/iecc.toml -D flowdir=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-check-faults || failed="$$failed own-check-faults"; \
	$(MAKE) --no-print-directory eco-equivalence || failed="$$failed eco-equivalence"; \
	signoff run signoff/iecc-eco.toml -D flowdir=$(FLOW_DIR) -D ecodir=$(ECO_FLOW) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
		|| failed="$$failed eco-sign-off"; \
	$(MAKE) --no-print-directory eco-own-checks || failed="$$failed eco-own-checks"; \
	$(MAKE) --no-print-directory eco-own-check-faults || failed="$$failed eco-own-check-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

# the long-life grade excerpt in runs/, from the whole sign-off and the clock check of this checkout's
# layout (run make signoff first)
.PHONY: long-life
long-life:
	$(PYTHON) scripts/long_life_excerpt.py --signoff $(SIGNOFF_OUT) --checks $(CHECK_DIR)/clocks \
		--rule $(TECH_DIR)/clock_trunk_ndr.tcl --commit $$(git rev-parse --short HEAD) --out runs/long-life-evidence.rst

clean:
	rm -rf build/flow build/tech build/signoff build/views build/checks build/formal
