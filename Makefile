# iecc: build, checks and sign-off. Tool commands live in tools/tools.mk.

SHELL := /bin/bash
PYTHON ?= python3

include flow/flow.mk
include flow/route.mk
include flow/own_checks.mk
include model/model.mk

.PHONY: ci test model signoff-function signoff clean

# the continuous-integration run: function checks, model tests and the flow through placement
ci: test signoff-function flow-ci

test:
	$(PYTHON) -m pytest -q tests

signoff-function:
	signoff run signoff/iecc.toml --only lock,design,bench,mutants --out build/signoff/function

clean:
	rm -rf build/flow build/tech build/signoff
