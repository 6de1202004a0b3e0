# ORFS settings for the ispr block (synthesis), also read by the project's own stages

export DESIGN_NAME = ispr
export DESIGN_NICKNAME = ispr
export PLATFORM = asap7

# sources
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/ispr_pkg.sv \
  $(filter-out %/ispr_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ispr_func.sdc

# macros
export ISPR_MACROS = fakeregfile_64x64 fakeram7_128x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(ISPR_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(ISPR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA = 0
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1

# The stock full-adder map (FAx1, HAxp5) builds slow ripple chains at SS, so we
# leave adders to ABC and the Kogge-Stone carry map.
export ADDER_MAP_FILE =
