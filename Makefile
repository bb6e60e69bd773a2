# Targets of the timd block. `make ci` is the test command.

SIGNOFF ?= signoff
CONFIG := signoff/timd.toml
JOBS ?= 4

export TMPDIR := /tmp
export TERM ?= xterm

.PHONY: ci model cases bench function early check-floorplan signoff

ci: model function ci-flow

# MODEL AND CASES
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases

# FUNCTION
bench:
	bash tb/run_local.sh

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

include flow/flow.mk
include checks/checks.mk
