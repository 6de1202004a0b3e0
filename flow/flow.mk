# Flow of the ispr block through global placement, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 4
FLOW_WORK := build/flow
FLOW_STAGES := $(FLOW_WORK)/ispr/$(FLOW_VARIANT)
FLOW_SYNTH := $(FLOW_WORK)/results/asap7/ispr/$(FLOW_VARIANT)/1_synth.odb

# ORFS keeps every output under WORK_HOME. The platform overwrites
# DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin,
# and RVT is loaded only for the clock gate cell that the RTL names, so that
# ABC maps to LVT and SLVT alone.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R"

FLOW_OPENROAD = FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_STAGES)/$(1)$(2).log flow/$(1).tcl

FLOW_RTL := $(wildcard rtl/*.sv)
FLOW_SDC := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn scan place place_timing floorplan_check flow clean_flow

synth: $(FLOW_SYNTH)
floorplan: $(FLOW_STAGES)/floorplan.odb
pdn: $(FLOW_STAGES)/pdn.odb
scan: $(FLOW_STAGES)/scan.odb
place: $(FLOW_STAGES)/placed.odb
place_timing: $(FLOW_STAGES)/place_timing.done
flow: place_timing floorplan_check

$(FLOW_SYNTH): $(FLOW_RTL) flow/config.mk flow/synth.tcl
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_STAGES)/floorplan.odb: $(FLOW_SYNTH) flow/floorplan.tcl flow/pin_order.tcl flow/checks.tcl flow/settings.tcl flow/ispr.pins
	mkdir -p $(FLOW_STAGES)
	$(call FLOW_OPENROAD,floorplan)

$(FLOW_STAGES)/pdn.odb: $(FLOW_STAGES)/floorplan.odb flow/pdn.tcl flow/checks.tcl flow/settings.tcl
	$(call FLOW_OPENROAD,pdn)

$(FLOW_STAGES)/scan.odb: $(FLOW_STAGES)/pdn.odb flow/scan_swap.tcl flow/settings.tcl
	$(call FLOW_OPENROAD,scan_swap)

$(FLOW_STAGES)/placed.odb: $(FLOW_STAGES)/scan.odb flow/place.tcl flow/enable_tree.tcl flow/timing.tcl flow/checks.tcl flow/settings.tcl $(FLOW_SDC)
	$(call FLOW_OPENROAD,place)

$(FLOW_STAGES)/place_timing.done: $(FLOW_STAGES)/placed.odb flow/place_timing.tcl $(FLOW_SDC)
	TIMING_MODE=func $(call FLOW_OPENROAD,place_timing,_func)
	TIMING_MODE=shift $(call FLOW_OPENROAD,place_timing,_shift)
	touch $@

floorplan_check: $(FLOW_STAGES)/placed.odb scripts/check_floorplan.tcl
	FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_STAGES)/check_floorplan.log scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW_WORK)/ispr/$(FLOW_VARIANT) $(FLOW_WORK)/*/asap7/ispr/$(FLOW_VARIANT)
