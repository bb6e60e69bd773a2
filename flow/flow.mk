FLOW_BUILD := build/flow
# The router and the placer repeat a run exactly only at a fixed thread count, so the
# routing stages are stamped with it.
FLOW_THREADS ?= 14
ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/timd/base/1_2_yosys.v
RTL_FILES := $(sort $(wildcard rtl/*.sv))

# The platform sets DONT_USE_CELLS with '=', so the list is given on the command line.
# DFFHQx4 has no scan twin, so every flop maps to DFFHQN.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
# OUTLINE
# Width of the 1.4:1 box in um. The netlist has 18,943 um2 of cells and the ten macros
# take 8,427 um2, so at 52% over the L the L is 52,635 um2. The notch takes a fifth of
# the box, which is then 65,794 um2, or 303.5 x 216.8 um. The west part is 182 um wide,
# over the 133 um that the macro row and its channels need.
export TIMD_BOX_WIDTH ?= 303.5

# Empty runs the detailed router to the end of its schedule (iteration 24), a number stops
# it after that iteration. TIMD_ROUTE_CLIP is the router's clip size in gcells while violations are many,
# and TIMD_ROUTE_FULL_PASSES the number of passes (1 to 3) that route every net.
export TIMD_ROUTE_END_ITER ?=
export TIMD_ROUTE_CLIP ?=
export TIMD_ROUTE_FULL_PASSES ?=
# The ECO stage's router stops after this iteration (empty: 6), the eco_fix stage's
# after TIMD_FIX_END_ITER (empty: 2).
export TIMD_ECO_END_ITER ?=
export TIMD_FIX_END_ITER ?=

OPENROAD_RUN = TIMD_BUILD=$(FLOW_BUILD) openroad -no_init -exit -threads $(FLOW_THREADS)

# CONTENT STAMPS
# A stage runs again only when the hash of its inputs changes. The stamp is rewritten
# only then, so a checkout that lays the same files anew rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "openroad $(1) > $(FLOW_BUILD)/$(1).log"
	@$(OPENROAD_RUN) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

# One round of the eco_fix stage, plan and edits: $(1) the database that it reads, $(2) the
# round's name (its logs, plan and new cells), $(3) the database that it writes, $(4) 1 if
# the round takes taps.
define run_fix
	@echo "openroad eco_fix_plan, eco_fix: round $(2) > $(FLOW_BUILD)/$(2)_plan.log, $(FLOW_BUILD)/$(2).log"
	@TIMD_FIX_IN=$(1) TIMD_FIX_NAME=$(2) TIMD_FIX_OUT=$(3) TIMD_FIX_TAPS=$(4) \
		$(OPENROAD_RUN) flow/eco_fix_plan.tcl > $(FLOW_BUILD)/$(2)_plan.log 2>&1 || { tail -40 $(FLOW_BUILD)/$(2)_plan.log; exit 1; }
	@TIMD_FIX_IN=$(1) TIMD_FIX_NAME=$(2) TIMD_FIX_OUT=$(3) TIMD_FIX_TAPS=$(4) \
		$(OPENROAD_RUN) flow/eco_fix.tcl > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -40 $(FLOW_BUILD)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan pdn scan global-place place cts global-route route final clone-report check-floorplan check-floorplan-fault check-scan-enable check-scan-enable-fault early ci-flow flow-stamps
flow-stamps:

$(FLOW_BUILD)/synth.hash: flow-stamps
	$(call stamp,$(RTL_FILES) flow/config.mk constraints/timd_func.sdc,$(SYNTH_DONT_USE))
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/synth.hash flow-stamps
	$(call stamp,$< flow/setup.tcl flow/floorplan.tcl constraints/timd_func.sdc,$(TIMD_BOX_WIDTH))
$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/floorplan.hash flow-stamps
	$(call stamp,$< flow/pdn.tcl)
$(FLOW_BUILD)/scan_swap.hash: $(FLOW_BUILD)/pdn.hash flow-stamps
	$(call stamp,$< flow/scan_swap.tcl)
$(FLOW_BUILD)/global_place.hash: $(FLOW_BUILD)/scan_swap.hash flow-stamps
	$(call stamp,$< flow/global_place.tcl,$(TIMD_PLACE_DENSITY))
$(FLOW_BUILD)/clone.hash: $(FLOW_BUILD)/global_place.hash flow-stamps
	$(call stamp,$< flow/clone.tcl)
$(FLOW_BUILD)/scan_stitch.hash: $(FLOW_BUILD)/clone.hash flow-stamps
	$(call stamp,$< flow/scan_stitch.tcl)
$(FLOW_BUILD)/place_repair.hash: $(FLOW_BUILD)/scan_stitch.hash flow-stamps
	$(call stamp,$< flow/place_repair.tcl)
$(FLOW_BUILD)/detail_place.hash: $(FLOW_BUILD)/place_repair.hash flow-stamps
	$(call stamp,$< flow/detail_place.tcl flow/balance_copies.tcl)
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/detail_place.hash flow-stamps
	$(call stamp,$< flow/cts.tcl flow/clone_names.tcl flow/scan_reorder.tcl)
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/cts.hash flow-stamps
	$(call stamp,$< flow/global_route.tcl)
$(FLOW_BUILD)/detail_route.hash: $(FLOW_BUILD)/global_route.hash flow-stamps
	$(call stamp,$< flow/detail_route.tcl flow/route_steps.tcl,$(TIMD_ROUTE_END_ITER) $(TIMD_ROUTE_CLIP) $(TIMD_ROUTE_FULL_PASSES) $(FLOW_THREADS))
$(FLOW_BUILD)/fill.hash: $(FLOW_BUILD)/detail_route.hash flow-stamps
	$(call stamp,$< flow/fill.tcl)
$(FLOW_BUILD)/eco_vt.hash: $(FLOW_BUILD)/fill.hash flow-stamps
	$(call stamp,$< flow/eco_vt.tcl flow/detour.tcl flow/timer_names.tcl)
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/eco_vt.hash flow-stamps
	$(call stamp,$< flow/eco.tcl flow/route_steps.tcl flow/detour.tcl flow/timer_names.tcl flow/route_access.tcl,$(TIMD_ECO_END_ITER) $(TIMD_ROUTE_CLIP) $(FLOW_THREADS))
$(FLOW_BUILD)/eco_fix.hash: $(FLOW_BUILD)/eco.hash flow-stamps
	$(call stamp,$< flow/eco_fix_plan.tcl flow/eco_fix_setup.py flow/eco_fix.tcl flow/route_steps.tcl flow/timer_names.tcl flow/route_access.tcl,$(TIMD_FIX_END_ITER) $(TIMD_ROUTE_CLIP) $(FLOW_THREADS))
$(FLOW_BUILD)/eco_fix2.hash: $(FLOW_BUILD)/eco_fix.hash flow-stamps
	$(call stamp,$<,second round)

# SYNTHESIS
# ORFS keeps its own results, so they are cleared whenever the inputs change.
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.hash
	rm -rf $(ORFS_WORK)
	$(ORFS_MAKE) $(ORFS_NETLIST) > $(FLOW_BUILD)/synth.log 2>&1 || { tail -40 $(FLOW_BUILD)/synth.log; exit 1; }
	mkdir -p $(FLOW_BUILD)/reports
	cp $(ORFS_WORK)/reports/asap7/timd/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(ORFS_NETLIST) $@

# PHYSICAL STAGES
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.hash $(FLOW_BUILD)/synth.v
	$(call run_stage,floorplan)
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.hash $(FLOW_BUILD)/floorplan.odb
	$(call run_stage,pdn)
$(FLOW_BUILD)/scan_swap.odb: $(FLOW_BUILD)/scan_swap.hash $(FLOW_BUILD)/pdn.odb
	$(call run_stage,scan_swap)
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.hash $(FLOW_BUILD)/scan_swap.odb
	$(call run_stage,global_place)
$(FLOW_BUILD)/clone.odb: $(FLOW_BUILD)/clone.hash $(FLOW_BUILD)/global_place.odb
	$(call run_stage,clone)
$(FLOW_BUILD)/scan_stitch.odb: $(FLOW_BUILD)/scan_stitch.hash $(FLOW_BUILD)/clone.odb
	$(call run_stage,scan_stitch)
$(FLOW_BUILD)/place_repair.odb: $(FLOW_BUILD)/place_repair.hash $(FLOW_BUILD)/scan_stitch.odb
	$(call run_stage,place_repair)
$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/detail_place.hash $(FLOW_BUILD)/place_repair.odb
	$(call run_stage,detail_place)
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.hash $(FLOW_BUILD)/detail_place.odb
	$(call run_stage,cts)
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.hash $(FLOW_BUILD)/cts.odb
	$(call run_stage,global_route)
$(FLOW_BUILD)/detail_route.odb: $(FLOW_BUILD)/detail_route.hash $(FLOW_BUILD)/global_route.odb
	$(call run_stage,detail_route)
$(FLOW_BUILD)/fill.odb: $(FLOW_BUILD)/fill.hash $(FLOW_BUILD)/detail_route.odb
	$(call run_stage,fill)
# Setup by Vt swaps on the extracted fill stage, then hold by buffers and the routing of
# what changed, then the last hold, slew and setup misses on the routed wires in two rounds
# of the eco_fix stage, the second on the first's extraction: it writes the final database,
# its DEF and netlist.
$(FLOW_BUILD)/eco_vt.odb: $(FLOW_BUILD)/eco_vt.hash $(FLOW_BUILD)/fill.odb
	$(call run_stage,eco_vt)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.hash $(FLOW_BUILD)/eco_vt.odb
	$(call run_stage,eco)
$(FLOW_BUILD)/eco_fix.odb: $(FLOW_BUILD)/eco_fix.hash $(FLOW_BUILD)/eco.odb
	$(call run_fix,eco,eco_fix,eco_fix,1)
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco_fix2.hash $(FLOW_BUILD)/eco_fix.odb
	$(call run_fix,eco_fix,eco_fix2,final,0)

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan: $(FLOW_BUILD)/scan_swap.odb
global-place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/detail_place.odb
cts: $(FLOW_BUILD)/cts.odb
global-route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/detail_route.odb
final: $(FLOW_BUILD)/final.odb

# Cloned registers on the final database: loads of each copy and extracted slack at SS.
clone-report: $(FLOW_BUILD)/final.odb
	$(OPENROAD_RUN) flow/clone_report.tcl > $(FLOW_BUILD)/clone_report.log 2>&1 || { tail -20 $(FLOW_BUILD)/clone_report.log; exit 1; }
	tail -1 $(FLOW_BUILD)/clone_report.log

# CHECKS
# PLACED names the database that the checks read: the detailed placement by default,
# and the stitched one in CI, which stops there to stay within its time.
PLACED ?= $(FLOW_BUILD)/detail_place.odb

check-floorplan: $(PLACED) $(FLOW_BUILD)/floorplan.odb
	TIMD_PLACED=$(PLACED) $(OPENROAD_RUN) flow/check_floorplan.tcl

# Each planted fault must make the check fail.
check-floorplan-fault: $(PLACED) $(FLOW_BUILD)/floorplan.odb
	@for fault in macro notch; do \
		TIMD_PLACED=$(PLACED) TIMD_FAULT=$$fault $(OPENROAD_RUN) flow/check_floorplan_fault.tcl > $(FLOW_BUILD)/fault_$$fault.log 2>&1 || exit 1; \
		if TIMD_PLACED=$(FLOW_BUILD)/faults/$$fault.odb $(OPENROAD_RUN) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_$$fault.log 2>&1; then \
			echo "check_floorplan passed a design with a $$fault fault"; exit 1; \
		fi; \
		grep -m 3 MISS $(FLOW_BUILD)/check_$$fault.log; \
		echo "check_floorplan failed on the $$fault fault, as it must"; \
	done

# scan_en must reach every scan flop and clock gate as a timed input in shift mode. The
# fault holds it constant again by case analysis, and the check must then fail.
check-scan-enable: $(PLACED)
	TIMD_PLACED=$(PLACED) $(OPENROAD_RUN) flow/check_scan_enable.tcl

check-scan-enable-fault: $(PLACED)
	@mkdir -p $(FLOW_BUILD)/faults
	@{ cat constraints/timd_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(FLOW_BUILD)/faults/shift_held.sdc
	@if TIMD_PLACED=$(PLACED) TIMD_SHIFT_SDC=$(FLOW_BUILD)/faults/shift_held.sdc $(OPENROAD_RUN) flow/check_scan_enable.tcl > $(FLOW_BUILD)/check_scan_enable_fault.log 2>&1; then \
		echo "check_scan_enable passed a held scan enable"; exit 1; \
	fi
	@grep -m 1 'SCAN ENABLE FAIL' $(FLOW_BUILD)/check_scan_enable_fault.log || { tail -5 $(FLOW_BUILD)/check_scan_enable_fault.log; echo "check_scan_enable failed, but not on its fault"; exit 1; }
	@echo "check_scan_enable failed on a held scan enable, as it must"

early: $(PLACED)
	signoff run signoff/timd.toml --early $(PLACED) -j $(FLOW_THREADS)

ci-flow:
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fault check-scan-enable check-scan-enable-fault early PLACED=$(FLOW_BUILD)/scan_stitch.odb
