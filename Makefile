# Targets of the timd block. `make ci` is the test command.

SIGNOFF ?= signoff
CONFIG := signoff/timd.toml
JOBS ?= 4

export TMPDIR := /tmp
export TERM ?= xterm

.PHONY: ci model cases bench function check-port-registers fault-port-registers check-timer-names fault-timer-names check-route-access fault-route-access early check-floorplan signoff

ci: model function check-port-registers fault-port-registers check-reset-x-rtl fault-reset-x-rtl check-seq-reload fault-seq-reload check-timer-names fault-timer-names check-route-access fault-route-access ci-flow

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

# A gate planted behind desc_valid on the design as read must show as a miss, and so must a
# register outside the output FIFO that pred_ready reaches in the same cycle.
fault-port-registers:
	@mkdir -p build/port_registers/fault
	@if python3 tb/port_registers.py --plant desc_valid --out build/port_registers/fault > build/port_registers/fault.log 2>&1; then \
		echo "fault-port-registers: the check passed a planted gate"; exit 1; fi
	@grep -q 'desc_valid.* of planted_gate' build/port_registers/fault.log || \
		{ tail -n 5 build/port_registers/fault.log; echo "fault-port-registers: the check failed, but not on its fault"; exit 1; }
	@echo "fault-port-registers: failed as it must: $$(grep -m 1 'planted_gate' build/port_registers/fault.log)"
	@if python3 tb/port_registers.py --plant-register --out build/port_registers/fault > build/port_registers/fault_register.log 2>&1; then \
		echo "fault-port-registers: the check passed a planted register behind pred_ready"; exit 1; fi
	@grep -q 'outside the output FIFO: planted_register' build/port_registers/fault_register.log || \
		{ tail -n 5 build/port_registers/fault_register.log; echo "fault-port-registers: the check failed, but not on its planted register"; exit 1; }
	@echo "fault-port-registers: failed as it must: $$(grep -m 1 'outside the output FIFO' build/port_registers/fault_register.log)"

# TESTS OF THE ECO STAGES' HELPERS
# tests/flow/NAME.tcl prints ok or FAIL lines and one line with its verdict. With its planted
# fault (TIMD_TEST_FAULT) it must fail on the FAIL line named. $(1) the test, $(2) its
# verdict's first words, $(3) the fault, $(4) the start of that FAIL line.
define flow_test
	@mkdir -p build/$(1)
	@openroad -no_init -exit -threads 1 tests/flow/$(1).tcl > build/$(1)/check.log 2>&1; status=$$?; \
		grep -E '^(FAIL|$(2))' build/$(1)/check.log; \
		grep -q '^$(2) PASS' build/$(1)/check.log && exit $$status; tail -3 build/$(1)/check.log; exit 1
endef
define flow_test_fault
	@mkdir -p build/$(1)
	@if TIMD_TEST_FAULT=$(3) openroad -no_init -exit -threads 1 tests/flow/$(1).tcl > build/$(1)/fault.log 2>&1; then \
		echo "$(1): the test passed its fault $(3)"; exit 1; fi
	@grep -q '^FAIL: $(4)' build/$(1)/fault.log || \
		{ tail -5 build/$(1)/fault.log; echo "$(1): the test failed, but not on its fault $(3)"; exit 1; }
	@echo "$(1): failed on its fault $(3), as it must: $$(grep -m 1 '^FAIL' build/$(1)/fault.log)"
endef

# flow/timer_names.tcl finds pins and instances by the names that the timer prints, on a
# netlist with the flow's kinds of names. With the lookups by sta::find_pin and
# sta::find_instance, which find no name with a bracket, the test must fail on such a name.
check-timer-names:
	$(call flow_test,timer_names,TIMER NAMES)
fault-timer-names:
	$(call flow_test_fault,timer_names,TIMER NAMES,find_pin,printed name g_bank\[1\].u_pred_bank/_5_/A)

# A route of the ECO stages that stops at a pin without an access point runs again with
# that pin's net unrouted (flow/route_access.tcl), here with a stand-in for the router.
# Without the retry the test must fail.
check-route-access:
	$(call flow_test,route_access,ROUTE ACCESS)
fault-route-access:
	$(call flow_test_fault,route_access,ROUTE ACCESS,no_retry,two stops, then a route)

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
