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
ci: test signoff-function proof flow-ci

test:
	$(PYTHON) -m pytest -q tests

signoff-function:
	signoff run signoff/iecc.toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# the whole sign-off of a layout built from this checkout, then the project's own checks; every part
# runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record writes the run's figures
# to runs/signoff.csv, which later runs are held to.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_FLAGS ?=

signoff: $(FINAL_VIEWS)
	@failed=""; \
	signoff run signoff/iecc.toml -D flowdir=$(FLOW_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-check-faults || failed="$$failed own-check-faults"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"

# the long-life grade excerpt in runs/, from the whole sign-off and the clock check of this checkout's
# layout (run make signoff first)
.PHONY: long-life
long-life:
	$(PYTHON) scripts/long_life_excerpt.py --signoff $(SIGNOFF_OUT) --checks $(CHECK_DIR)/clocks \
		--rule $(TECH_DIR)/clock_trunk_ndr.tcl --commit $$(git rev-parse --short HEAD) --out runs/long-life-evidence.rst

clean:
	rm -rf build/flow build/tech build/signoff build/views build/checks build/formal
