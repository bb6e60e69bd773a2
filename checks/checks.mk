# INPUTS
CHECKS_DB ?= build/flow/final.odb
CHECKS_CHAINS ?= build/flow/reports/scan_chains.txt
CHECKS_CLONES ?= build/flow/reports/clone.txt
CHECKS_BUILD ?= build/checks
# The reset simulation writes the netlist of CHECKS_DB itself, without physical cells.
# A netlist written elsewhere, such as the hand-off view, can be named here instead.
CHECKS_FINAL_NETLIST ?=
RESET_NETLIST = $(if $(CHECKS_FINAL_NETLIST),--netlist $(CHECKS_FINAL_NETLIST),--db $(CHECKS_DB))
# Cells and macros over the L: the floorplan is held to the specification's starting 52%,
# and the final layout's figure is reported, with no bar of its own.
UTILIZATION_START ?= 52
CHECKS_START_DB ?= build/flow/floorplan.odb

OWN_CHECKS := scan-shift reset-x register-loads slvt-share utilization

.PHONY: own-checks own-checks-faults $(addprefix check-,$(OWN_CHECKS)) $(addprefix fault-,$(OWN_CHECKS))

# The checks need no rule of the flow, so that running them never starts a stage. A
# missing input makes the check fail.
check-scan-shift:
	@mkdir -p $(CHECKS_BUILD)
	@checks/scan_shift --db $(CHECKS_DB) --chains $(CHECKS_CHAINS) --out $(CHECKS_BUILD)/scan_shift --cells $(CHECKS_BUILD)/cells > $(CHECKS_BUILD)/scan_shift.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/scan_shift.log; exit $$status

check-reset-x:
	@mkdir -p $(CHECKS_BUILD)
	@checks/reset_x $(RESET_NETLIST) --out $(CHECKS_BUILD)/reset_x --cells $(CHECKS_BUILD)/cells > $(CHECKS_BUILD)/reset_x.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/reset_x.log; exit $$status

check-register-loads:
	@mkdir -p $(CHECKS_BUILD)
	@checks/register_loads --db $(CHECKS_DB) --clones $(CHECKS_CLONES) --out $(CHECKS_BUILD)/register_loads > $(CHECKS_BUILD)/register_loads.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/register_loads.log; exit $$status

check-slvt-share:
	@mkdir -p $(CHECKS_BUILD)
	@checks/slvt_share --db $(CHECKS_DB) --out $(CHECKS_BUILD)/slvt_share > $(CHECKS_BUILD)/slvt_share.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/slvt_share.log; exit $$status

check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	@checks/utilization --db $(CHECKS_DB) --start-db $(CHECKS_START_DB) --start $(UTILIZATION_START) --out $(CHECKS_BUILD)/utilization > $(CHECKS_BUILD)/utilization.log 2>&1; status=$$?; cat $(CHECKS_BUILD)/utilization.log; exit $$status

# Every check runs, and the target fails at the end if one of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
		echo "check-$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# FAULT TESTS
# Each fault is planted in a copy, and the check must fail on it with the given words.
FAULTS := $(CHECKS_BUILD)/faults
PLANT = CHECK_DB=$(CHECKS_DB) CHECK_CHAINS=$(CHECKS_CHAINS) openroad -no_init -exit -threads 2 checks/faults.tcl

define expect_failure
	@if $(3) > $(FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed a planted fault"; exit 1; fi
	@grep -q -- '$(2)' $(FAULTS)/$(1).log || { tail -n 5 $(FAULTS)/$(1).log; echo "$(1): the check failed, but not on its fault"; exit 1; }
	@echo "$(1): failed as it must: $$(grep -m 1 -- '$(2)' $(FAULTS)/$(1).log)"
endef

fault-scan-shift:
	@mkdir -p $(FAULTS)
	@CHECK_FAULT=bypass CHECK_FAULT_DB=$(FAULTS)/bypass.odb $(PLANT) > $(FAULTS)/plant_bypass.log 2>&1 || { tail $(FAULTS)/plant_bypass.log; exit 1; }
	$(call expect_failure,scan_bypass,SCAN SHIFT FAIL: 1 of 16,checks/scan_shift --db $(FAULTS)/bypass.odb --chains $(CHECKS_CHAINS) --out $(FAULTS)/scan_shift --cells $(CHECKS_BUILD)/cells)
	@{ head -n 3 $(CHECKS_CHAINS); echo "chain seventeen"; tail -n +4 $(CHECKS_CHAINS); } > $(FAULTS)/scan_chains.txt
	$(call expect_failure,scan_report,unparsed line,checks/scan_shift --db $(CHECKS_DB) --chains $(FAULTS)/scan_chains.txt --out $(FAULTS)/scan_report --cells $(CHECKS_BUILD)/cells)

# The fault goes into the same netlist that the check simulates.
fault-reset-x:
	@mkdir -p $(FAULTS)
ifeq ($(CHECKS_FINAL_NETLIST),)
	@CHECK_DB=$(CHECKS_DB) CHECK_NETLIST=$(FAULTS)/final.v openroad -no_init -exit -threads 2 checks/write_netlist.tcl > $(FAULTS)/write_netlist.log 2>&1 || { tail $(FAULTS)/write_netlist.log; exit 1; }
	@checks/plant_reset_fault $(FAULTS)/final.v $(FAULTS)/reset.v
else
	@checks/plant_reset_fault $(CHECKS_FINAL_NETLIST) $(FAULTS)/reset.v
endif
	$(call expect_failure,reset_x,MISS netlist: pred_valid unknown,checks/reset_x --target netlist --netlist $(FAULTS)/reset.v --out $(FAULTS)/reset_x --cells $(CHECKS_BUILD)/cells)

fault-register-loads:
	@mkdir -p $(FAULTS)
	@CHECK_FAULT=loads CHECK_FAULT_DB=$(FAULTS)/loads.odb $(PLANT) > $(FAULTS)/plant_loads.log 2>&1 || { tail $(FAULTS)/plant_loads.log; exit 1; }
	@# The check must name the planted register, whatever misses the layout has of its own.
	@register=$$(sed -n 's/^fault: \(.*\) drives 30 more loads through two buffers$$/\1/p' $(FAULTS)/plant_loads.log); \
		[ -n "$$register" ] || { echo "register_loads: the planted register is not named in $(FAULTS)/plant_loads.log"; exit 1; }; \
		if checks/register_loads --db $(FAULTS)/loads.odb --clones $(CHECKS_CLONES) --out $(FAULTS)/register_loads > $(FAULTS)/register_loads.log 2>&1; then \
			echo "register_loads: the check passed a planted fault"; exit 1; fi; \
		grep -qF -- "MISS $$register " $(FAULTS)/register_loads.log || \
			{ tail -n 5 $(FAULTS)/register_loads.log; echo "register_loads: the check failed, but not on its fault"; exit 1; }; \
		echo "register_loads: failed as it must: $$(grep -m 1 -F -- "MISS $$register " $(FAULTS)/register_loads.log)"
	@{ cat $(CHECKS_CLONES); echo "u_seq/step_cu SDFHx1 many"; } > $(FAULTS)/clone.txt
	$(call expect_failure,clone_report,unparsed line,checks/register_loads --db $(CHECKS_DB) --clones $(FAULTS)/clone.txt --out $(FAULTS)/clone_report)

fault-slvt-share:
	@mkdir -p $(FAULTS)
	@CHECK_FAULT=slvt CHECK_FAULT_DB=$(FAULTS)/slvt.odb $(PLANT) > $(FAULTS)/plant_slvt.log 2>&1 || { tail $(FAULTS)/plant_slvt.log; exit 1; }
	$(call expect_failure,slvt_share,SLVT SHARE FAIL,checks/slvt_share --db $(FAULTS)/slvt.odb --out $(FAULTS)/slvt_share)

fault-utilization:
	@mkdir -p $(FAULTS)
	@CHECK_FAULT=notch CHECK_FAULT_DB=$(FAULTS)/notch.odb $(PLANT) > $(FAULTS)/plant_notch.log 2>&1 || { tail $(FAULTS)/plant_notch.log; exit 1; }
	$(call expect_failure,utilization_notch,expected one hard blockage,checks/utilization --db $(FAULTS)/notch.odb --start-db $(CHECKS_START_DB) --start $(UTILIZATION_START) --out $(FAULTS)/utilization_notch)
	$(call expect_failure,utilization_start,UTILIZATION FAIL,checks/utilization --db $(CHECKS_DB) --start-db $(CHECKS_START_DB) --start 40 --out $(FAULTS)/utilization_start)

own-checks-faults:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fault-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "fault tests failed:$$failed"; exit 1; fi; \
	echo "every own check failed on its planted faults"

# RESET X ON THE RTL
# The reset simulation's RTL leg needs only the sources, so it runs in CI, where an RTL
# change that Icarus cannot compile, or that leaves a control output unknown, fails.
.PHONY: check-reset-x-rtl fault-reset-x-rtl

check-reset-x-rtl:
	@mkdir -p $(CHECKS_BUILD)
	@checks/reset_x --target rtl --out $(CHECKS_BUILD)/reset_x_rtl > $(CHECKS_BUILD)/reset_x_rtl.log 2>&1; status=$$?; \
		grep -E '^(ok|MISS|FAIL|RESET X)' $(CHECKS_BUILD)/reset_x_rtl.log; exit $$status

# A copy of the RTL whose pred_valid passes an unreset register must fail.
fault-reset-x-rtl:
	@rm -rf $(FAULTS)/reset_rtl && mkdir -p $(FAULTS)/reset_rtl/tb
	@cp -r design.json rtl $(FAULTS)/reset_rtl/ && cp -r tb/models $(FAULTS)/reset_rtl/tb/
	@checks/plant_reset_fault --rtl rtl/timd.sv $(FAULTS)/reset_rtl/rtl/timd.sv
	$(call expect_failure,reset_x_rtl,MISS rtl: pred_valid unknown,sh -c 'cd $(FAULTS)/reset_rtl && $(CURDIR)/checks/reset_x --target rtl --out fault')

# SEQUENCER REFERENCE PROOF
# Needs only the RTL, so it runs in CI. The cover task fails when the proof's steps are not reached.
SEQ_RELOAD = checks/seq_reload.sby

.PHONY: check-seq-reload fault-seq-reload

check-seq-reload:
	@mkdir -p $(CHECKS_BUILD)
	@sby -f -d $(CHECKS_BUILD)/seq_reload_prove $(SEQ_RELOAD) prove > $(CHECKS_BUILD)/seq_reload_prove.log 2>&1 || { tail -n 8 $(CHECKS_BUILD)/seq_reload_prove.log; echo "SEQ RELOAD FAIL: proof"; exit 1; }
	@sby -f -d $(CHECKS_BUILD)/seq_reload_cover $(SEQ_RELOAD) cover > $(CHECKS_BUILD)/seq_reload_cover.log 2>&1 || { tail -n 8 $(CHECKS_BUILD)/seq_reload_cover.log; echo "SEQ RELOAD FAIL: cover"; exit 1; }
	@echo "SEQ RELOAD PASS: $$(grep -c 'reached cover statement' $(CHECKS_BUILD)/seq_reload_cover.log) covers reached"

# The CU step loses its reload after a template step, which the proof must find.
fault-seq-reload:
	@mkdir -p $(FAULTS)/seq_reload_rtl
	@sed 's/^\( *step_load <= (cu_issue_block == .*\) || !reference_cu;/\1;/' rtl/timd_seq.sv > $(FAULTS)/seq_reload_rtl/timd_seq.sv
	@sed 's#^timd_seq.sv rtl/timd_seq.sv#timd_seq.sv $(FAULTS)/seq_reload_rtl/timd_seq.sv#' $(SEQ_RELOAD) > $(FAULTS)/seq_reload.sby
	$(call expect_failure,seq_reload,failed assertion,sby -f -d $(FAULTS)/seq_reload_prove $(FAULTS)/seq_reload.sby prove)
