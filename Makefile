# Targets of the timd block. `make ci` is the test command.

SIGNOFF ?= signoff
CONFIG := signoff/timd.toml
JOBS ?= 4

export TMPDIR := /tmp
export TERM ?= xterm

.PHONY: ci model cases bench function check-port-registers fault-port-registers check-timer-names fault-timer-names early check-floorplan signoff

ci: model function check-port-registers fault-port-registers check-seq-reload fault-seq-reload check-timer-names fault-timer-names ci-flow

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

# PORT REGISTERS
check-port-registers:
	python3 tb/port_registers.py --out build/port_registers

# A gate planted behind desc_valid on the design as read must show as a miss.
fault-port-registers:
	@mkdir -p build/port_registers/fault
	@if python3 tb/port_registers.py --plant desc_valid --out build/port_registers/fault > build/port_registers/fault.log 2>&1; then \
		echo "fault-port-registers: the check passed a planted gate"; exit 1; fi
	@grep -q 'desc_valid.* of planted_gate' build/port_registers/fault.log || \
		{ tail -n 5 build/port_registers/fault.log; echo "fault-port-registers: the check failed, but not on its fault"; exit 1; }
	@echo "fault-port-registers: failed as it must: $$(grep -m 1 'planted_gate' build/port_registers/fault.log)"

# NAME LOOKUPS OF THE ECO STAGES
# flow/timer_names.tcl finds pins and instances by the names that the timer prints, on a
# netlist with the flow's kinds of names. With the lookup by sta::find_pin, which finds no
# name with a bracket, the test must fail on such a name.
check-timer-names:
	@mkdir -p build/timer_names
	@openroad -no_init -exit -threads 1 tests/flow/timer_names.tcl > build/timer_names/check.log 2>&1; status=$$?; \
		grep -E '^(FAIL|TIMER NAMES)' build/timer_names/check.log; \
		grep -q '^TIMER NAMES PASS' build/timer_names/check.log && exit $$status; tail -3 build/timer_names/check.log; exit 1

fault-timer-names:
	@mkdir -p build/timer_names
	@if TIMD_TEST_FAULT=find_pin openroad -no_init -exit -threads 1 tests/flow/timer_names.tcl > build/timer_names/fault.log 2>&1; then \
		echo "fault-timer-names: the test passed the lookup by sta::find_pin"; exit 1; fi
	@grep -q '^FAIL: printed name g_bank\[1\].u_pred_bank/_5_/A' build/timer_names/fault.log || \
		{ tail -5 build/timer_names/fault.log; echo "fault-timer-names: the test failed, but not on a bracketed name"; exit 1; }
	@echo "fault-timer-names: failed as it must: $$(grep -m 1 '^FAIL' build/timer_names/fault.log)"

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
