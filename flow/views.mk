FINAL_ODB ?= $(FLOW_BUILD)/final.odb
FINAL_GDS := $(FLOW_BUILD)/final.gds
VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_RUN := $(FLOW_BUILD)/views_run
GDS_RUN := $(FLOW_BUILD)/gds_run
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/timd_%.lib)
VIEW_SPEFS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/timd_%.spef)
VIEW_SDCS := $(VIEW_MODES:%=$(VIEWS_DIR)/timd_%.sdc)
VIEW_NETLISTS := $(VIEWS_DIR)/timd.v $(VIEWS_DIR)/timd_pg.v
VIEW_FILES := $(VIEWS_DIR)/timd.lef $(VIEW_NETLISTS) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

VIEWS_OPENROAD = TIMD_FINAL=$(FINAL_ODB) TIMD_VIEWS=$(VIEWS_DIR) TIMD_VIEWS_RUN=$(VIEWS_RUN) \
	openroad -no_init -exit -threads $(FLOW_THREADS)
CHECK_HANDOFF = $(PYTHON_EXE) flow/check_handoff.py

# A failed session leaves none of its files behind, so that the next make runs it again.
define run_view
	@mkdir -p $(VIEWS_DIR) $(VIEWS_RUN)
	@echo "openroad $(1) > $(VIEWS_RUN)/$(2).log"
	@$(3) $(VIEWS_OPENROAD) flow/$(1).tcl > $(VIEWS_RUN)/$(2).log 2>&1 || { tail -40 $(VIEWS_RUN)/$(2).log; rm -f $(4); exit 1; }
	@test -s $(firstword $(4)) || { echo "$(1) wrote no $(firstword $(4))"; rm -f $(4); exit 1; }
endef

.PHONY: gds views views-fault

# CONTENT STAMPS
# The final database is hashed once, and every view's stamp starts from that hash.
$(VIEWS_RUN)/final.hash: $(FINAL_ODB) flow-stamps
	$(call stamp,$(FINAL_ODB))
$(VIEWS_RUN)/lef.hash: $(VIEWS_RUN)/final.hash flow-stamps
	$(call stamp,$< flow/views_setup.tcl flow/view_lef.tcl)
$(VIEWS_RUN)/netlist.hash: $(VIEWS_RUN)/final.hash flow-stamps
	$(call stamp,$< flow/views_setup.tcl flow/view_netlist.tcl)
$(VIEWS_RUN)/spef.hash: $(VIEWS_RUN)/final.hash flow-stamps
	$(call stamp,$< flow/views_setup.tcl flow/view_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules)
$(VIEW_CORNERS:%=$(VIEWS_RUN)/lib_%.hash): $(VIEWS_RUN)/lib_%.hash: $(VIEWS_RUN)/spef.hash flow-stamps
	$(call stamp,$< flow/views_setup.tcl flow/view_lib.tcl constraints/timd_func.sdc /opt/signoff/sdc.tcl,$*)
$(VIEW_MODES:%=$(VIEWS_RUN)/sdc_%.hash): $(VIEWS_RUN)/sdc_%.hash: $(VIEWS_RUN)/spef.hash flow-stamps
	$(call stamp,$< flow/views_setup.tcl flow/view_sdc.tcl constraints/timd_$*.sdc /opt/signoff/sdc.tcl,$*)
$(VIEWS_RUN)/check.hash: flow-stamps
	$(call stamp,flow/check_handoff.py)

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/timd.lef $(VIEWS_RUN)/outline.txt &: $(VIEWS_RUN)/lef.hash
	$(call run_view,view_lef,lef,,$(VIEWS_DIR)/timd.lef $(VIEWS_RUN)/outline.txt)

# timd.v has neither supply pins nor physical cells. timd_pg.v has both, for LVS.
$(VIEW_NETLISTS) &: $(VIEWS_RUN)/netlist.hash
	$(call run_view,view_netlist,netlist,,$(VIEW_NETLISTS))

# PARASITICS
$(VIEW_SPEFS) &: $(VIEWS_RUN)/spef.hash
	$(call run_view,view_spef,spef,,$(VIEW_SPEFS))

# TIMING MODELS
# One corner a session, from the functional mode.
$(VIEW_LIBS): $(VIEWS_DIR)/timd_%.lib: $(VIEWS_RUN)/lib_%.hash $(VIEWS_DIR)/timd_%.spef
	$(call run_view,view_lib,lib_$*,TIMD_CORNER=$*,$@)

# CONSTRAINTS
# Written from a session with the tree built, so that each port budget names the register
# nearest this layout's mean clock arrival and the file reads without /opt/signoff.
$(VIEW_SDCS): $(VIEWS_DIR)/timd_%.sdc: $(VIEWS_RUN)/sdc_%.hash $(VIEW_SPEFS)
	$(call run_view,view_sdc,sdc_$*,TIMD_MODE=$*,$@)

# CHECK
$(VIEWS_RUN)/views.checked: $(VIEW_FILES) $(VIEWS_RUN)/outline.txt $(VIEWS_RUN)/check.hash
	@$(CHECK_HANDOFF) views --views $(VIEWS_DIR) --outline $(VIEWS_RUN)/outline.txt > $(VIEWS_RUN)/check.log 2>&1; \
		status=$$?; cat $(VIEWS_RUN)/check.log; exit $$status
	@touch $@

views: $(VIEWS_RUN)/views.checked

# GDS
# The kit has no layout for the fakeram SRAMs, so exactly these cells may stay empty.
GDS_ALLOW_EMPTY := fakeram_256x128 fakeram7_256x32 fakeram_256x64
GDS_FILES := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
GDS_LEFS := $(GDS_TECH_LEF) \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(GDS_ALLOW_EMPTY:%=$(PLATFORM_DIR)/lef/%.lef)
GDS_EMPTY_PATTERN := ^($(shell echo $(GDS_ALLOW_EMPTY) | tr ' ' '|'))$$

# Streams DEF $(1) with technology file $(2) into $(3), logging to $(4).
define stream_gds
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_PATTERN)' klayout -zz -rd design_name=timd -rd in_def=$(1) \
		-rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= -rd tech_file=$(2) \
		-rd out_file=$(3) -r $(FLOW_HOME)/util/def2stream.py > $(4) 2>&1
endef

$(GDS_RUN)/gds.hash: $(VIEWS_RUN)/final.hash flow-stamps
	$(call stamp,$< flow/gds_def.tcl flow/check_handoff.py $(FLOW_HOME)/util/def2stream.py,$(GDS_FILES) $(GDS_LEFS) $(GDS_ALLOW_EMPTY))

# The technology file's LEF paths count from the DEF's folder, so both are written into
# GDS_RUN. The GDS takes its final name only once the check has passed.
$(FINAL_GDS): $(GDS_RUN)/gds.hash
	@mkdir -p $(GDS_RUN)
	@rm -f $@ $(GDS_RUN)/timd.gds
	@echo "openroad gds_def > $(GDS_RUN)/def.log"
	@TIMD_FINAL=$(FINAL_ODB) TIMD_GDS_RUN=$(GDS_RUN) openroad -no_init -exit -threads $(FLOW_THREADS) flow/gds_def.tcl \
		> $(GDS_RUN)/def.log 2>&1 || { tail -20 $(GDS_RUN)/def.log; exit 1; }
	@echo "generate_klayout_tech.py > $(GDS_RUN)/klayout.lyt"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(GDS_RUN)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(GDS_RUN)
	@echo "klayout def2stream.py > $(GDS_RUN)/klayout.log"
	@$(call stream_gds,$(GDS_RUN)/timd.def,$(GDS_RUN)/klayout.lyt,$(GDS_RUN)/timd.gds,$(GDS_RUN)/klayout.log) \
		|| { grep -v "^\[INFO\] '" $(GDS_RUN)/klayout.log | tail -20; exit 1; }
	@$(CHECK_HANDOFF) gds --gds $(GDS_RUN)/timd.gds --def $(GDS_RUN)/timd.def --log $(GDS_RUN)/klayout.log \
		--tech-lef $(GDS_TECH_LEF) --allow-empty $(GDS_ALLOW_EMPTY) > $(GDS_RUN)/check.log 2>&1; status=$$?; cat $(GDS_RUN)/check.log; exit $$status
	mv $(GDS_RUN)/timd.gds $@

gds: $(FINAL_GDS)

# FAULT TESTS
# Each fault goes into a copy of the views, and the check must fail on it with the given words.
VIEWS_FAULTS := $(VIEWS_RUN)/faults

define expect_handoff_failure
	@if $(3) > $(VIEWS_FAULTS)/$(1).log 2>&1; then echo "$(1): the check passed a planted fault"; exit 1; fi
	@grep -q -- '$(2)' $(VIEWS_FAULTS)/$(1).log || { tail -n 5 $(VIEWS_FAULTS)/$(1).log; echo "$(1): the check failed, but not on its fault"; exit 1; }
	@echo "$(1): failed as it must: $$(grep -m 1 -- '$(2)' $(VIEWS_FAULTS)/$(1).log)"
endef

# Links to every good view, less file $(2), which the fault then writes.
define fault_views
	@rm -rf $(VIEWS_FAULTS)/$(1) && mkdir -p $(VIEWS_FAULTS)/$(1)
	@for file in $(abspath $(VIEW_FILES)); do ln -s $$file $(VIEWS_FAULTS)/$(1)/; done
	@rm $(VIEWS_FAULTS)/$(1)/$(2)
endef

views-fault: $(VIEWS_RUN)/views.checked $(FINAL_GDS)
	@mkdir -p $(VIEWS_FAULTS)
	$(call fault_views,box_lef,timd.lef)
	@cp $(VIEWS_RUN)/timd_box.lef $(VIEWS_FAULTS)/box_lef/timd.lef
	$(call expect_handoff_failure,box_lef,is not the L,$(CHECK_HANDOFF) views --views $(VIEWS_FAULTS)/box_lef --outline $(VIEWS_RUN)/outline.txt)
	$(call fault_views,no_obstruction,timd.lef)
	@sed '/^  OBS/,/^  END$$/d' $(VIEWS_DIR)/timd.lef > $(VIEWS_FAULTS)/no_obstruction/timd.lef
	$(call expect_handoff_failure,no_obstruction,LEF OBS has no M1,$(CHECK_HANDOFF) views --views $(VIEWS_FAULTS)/no_obstruction --outline $(VIEWS_RUN)/outline.txt)
	$(call fault_views,empty_lib,timd_typical.lib)
	@touch $(VIEWS_FAULTS)/empty_lib/timd_typical.lib
	$(call expect_handoff_failure,empty_lib,timd_typical.lib is empty,$(CHECK_HANDOFF) views --views $(VIEWS_FAULTS)/empty_lib --outline $(VIEWS_RUN)/outline.txt)
	$(call fault_views,slow_as_fast,timd_fast.lib)
	@sed 's/^library (timd_slow)/library (timd_fast)/' $(VIEWS_DIR)/timd_slow.lib > $(VIEWS_FAULTS)/slow_as_fast/timd_fast.lib
	$(call expect_handoff_failure,slow_as_fast,is not slow > typical > fast,$(CHECK_HANDOFF) views --views $(VIEWS_FAULTS)/slow_as_fast --outline $(VIEWS_RUN)/outline.txt)
	$(call fault_views,held_scan_en,timd_shift.sdc)
	@{ cat $(VIEWS_DIR)/timd_shift.sdc; echo "set_case_analysis 1 [get_ports {scan_en}]"; } > $(VIEWS_FAULTS)/held_scan_en/timd_shift.sdc
	$(call expect_handoff_failure,held_scan_en,scan_en held at 1,$(CHECK_HANDOFF) views --views $(VIEWS_FAULTS)/held_scan_en --outline $(VIEWS_RUN)/outline.txt)
	$(call fault_views,missing_sdc,timd_shift.sdc)
	$(call expect_handoff_failure,missing_sdc,timd_shift.sdc is missing,$(CHECK_HANDOFF) views --views $(VIEWS_FAULTS)/missing_sdc --outline $(VIEWS_RUN)/outline.txt)
	@# The router's vias come from the technology LEF. Streamed from another folder, the
	@# DEF loses them, and KLayout only warns.
	@rm -rf $(VIEWS_FAULTS)/stream && mkdir -p $(VIEWS_FAULTS)/stream/deeper
	@cp $(GDS_RUN)/timd.def $(VIEWS_FAULTS)/stream/deeper/timd.def
	@-$(call stream_gds,$(VIEWS_FAULTS)/stream/deeper/timd.def,$(GDS_RUN)/klayout.lyt,$(VIEWS_FAULTS)/stream/timd.gds,$(VIEWS_FAULTS)/stream/klayout.log)
	$(call expect_handoff_failure,stream_elsewhere,MISS KLayout,$(CHECK_HANDOFF) gds --gds $(VIEWS_FAULTS)/stream/timd.gds --def $(VIEWS_FAULTS)/stream/deeper/timd.def --log $(VIEWS_FAULTS)/stream/klayout.log --tech-lef $(GDS_TECH_LEF) --allow-empty $(GDS_ALLOW_EMPTY))
	$(call expect_handoff_failure,stream_elsewhere_content,MISS via,$(CHECK_HANDOFF) gds --gds $(VIEWS_FAULTS)/stream/timd.gds --def $(VIEWS_FAULTS)/stream/deeper/timd.def --log $(GDS_RUN)/klayout.log --tech-lef $(GDS_TECH_LEF) --allow-empty $(GDS_ALLOW_EMPTY))
