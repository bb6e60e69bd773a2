# Targets of the timd block. `make ci` is the test command.

SIGNOFF ?= signoff
CONFIG := signoff/timd.toml
JOBS ?= 4

export TMPDIR := /tmp
export TERM ?= xterm

.PHONY: ci model cases bench function early check-floorplan signoff

ci: model function check-seq-reload fault-seq-reload ci-flow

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

# SIGN-OFF
# Every stage from synthesis to the GDS and the views runs again where its inputs changed.
# The command and our own scripts both run, and the target fails at the end if either did.
signoff: final gds views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks own-checks-faults || status=1; \
	exit $$status

include flow/flow.mk
include flow/views.mk
include checks/checks.mk
