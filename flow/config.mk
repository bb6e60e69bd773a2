export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = timd
export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/timd_func.sdc

# MACROS
RAM_MASTERS = fakeram_256x128 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(RAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(RAM_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# SYNTHESIS
# The slow corner sets the mapping. Flops and clock buffers take the first Vt named.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
# The stock full and half adders and ABC's own pass inside synth leave the filter's
# multipliers too slow for 1 GHz, so adders go through ABC's speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Keep every module so that cells can be counted by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
