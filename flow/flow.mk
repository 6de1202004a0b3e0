# Flow of the ispr block from synthesis to GDS, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 4
FLOW_WORK := build/flow
FLOW_STAGES := $(FLOW_WORK)/ispr/$(FLOW_VARIANT)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/ispr/$(FLOW_VARIANT)
FLOW_SYNTH := $(FLOW_RESULTS)/1_synth.odb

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
FLOW_SDC := constraints/ispr_common.sdc constraints/ispr_func.sdc constraints/ispr_shift.sdc

.PHONY: synth floorplan pdn scan place place_timing floorplan_check cts grt route eco route_fix grid_fix final gds flow clean_flow picture

synth: $(FLOW_SYNTH)
floorplan: $(FLOW_STAGES)/floorplan.odb
pdn: $(FLOW_STAGES)/pdn.odb
scan: $(FLOW_STAGES)/scan.odb
place: $(FLOW_STAGES)/placed.odb
place_timing: $(FLOW_STAGES)/place_timing.done
cts: $(FLOW_STAGES)/cts.odb
grt: $(FLOW_STAGES)/grt.odb
route: $(FLOW_STAGES)/routed.odb
eco: $(FLOW_STAGES)/eco.odb
route_fix: $(FLOW_STAGES)/eco_fixed.odb
grid_fix: $(FLOW_STAGES)/grid_fixed.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds
flow: place_timing floorplan_check

# Each stage reruns when the content of its own inputs changes, not their
# dates, because a fresh checkout dates every file anew while build/ may
# be kept. The stamp of a stage is rewritten only when its hash differs.
# Each make writes its own temporary file, so that two makes started side
# by side cannot take each other's half-written hash for a change (which
# once made every stage run again).
FLOW_STAMPS := $(FLOW_WORK)/inputs/$(FLOW_VARIANT)
FLOW_COMMON := flow/settings.tcl flow/checks.tcl
INPUTS_synth := $(sort $(FLOW_RTL)) flow/config.mk flow/synth.tcl
INPUTS_floorplan := flow/floorplan.tcl flow/pin_order.tcl flow/ispr.pins $(FLOW_COMMON)
INPUTS_pdn := flow/pdn.tcl $(FLOW_COMMON)
INPUTS_scan_swap := flow/scan_swap.tcl $(FLOW_COMMON)
INPUTS_place := flow/place.tcl flow/enable_tree.tcl flow/scan_stitch.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_place_timing := flow/place_timing.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_cts := flow/cts.tcl flow/repair.tcl flow/clock_tree.tcl flow/scan_stitch.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_cts_shift := flow/cts_shift.tcl flow/repair.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_grt := flow/grt.tcl flow/repair.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_route := flow/route.tcl $(FLOW_COMMON)
INPUTS_eco := flow/eco.tcl flow/eco_hold.tcl flow/spef_corner.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_eco_latency := flow/eco_latency.tcl flow/clock_latency.tcl flow/eco_hold.tcl flow/spef_corner.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_eco_clock := flow/eco_clock.tcl flow/clock_slew.tcl flow/eco_hold.tcl flow/spef_corner.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_eco_route := flow/eco_route.tcl flow/eco_route_pass.tcl flow/route_check_run.tcl flow/eco_hold.tcl flow/route_check.tcl flow/clock_slew.tcl flow/clock_latency.tcl flow/spef_corner.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_route_fix := flow/route_fix.tcl flow/route_fix_pass.tcl flow/route_fix_clock.tcl flow/route_fix_latency.tcl flow/clock_latency.tcl flow/checks.tcl flow/clock_slew.tcl flow/eco_hold.tcl flow/spef_corner.tcl flow/settings.tcl constraints/ispr_func.sdc
INPUTS_grid_fix := flow/grid_fix.tcl flow/grid_patch.tcl flow/route_fix_pass.tcl flow/route_fix_clock.tcl flow/checks.tcl flow/clock_slew.tcl flow/eco_hold.tcl flow/spef_corner.tcl flow/settings.tcl constraints/ispr_func.sdc
INPUTS_final := flow/final.tcl flow/final_hold.tcl flow/pg_vias.tcl flow/timing.tcl $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(INPUTS_$*) > $$new || { rm -f $$new; exit 1; }; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PHONY: FORCE
FORCE:

$(FLOW_SYNTH): $(FLOW_STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth

$(FLOW_STAGES)/floorplan.odb: $(FLOW_SYNTH) $(FLOW_STAMPS)/floorplan.sha
	mkdir -p $(FLOW_STAGES)
	$(call FLOW_OPENROAD,floorplan)

$(FLOW_STAGES)/pdn.odb: $(FLOW_STAGES)/floorplan.odb $(FLOW_STAMPS)/pdn.sha
	$(call FLOW_OPENROAD,pdn)

$(FLOW_STAGES)/scan.odb: $(FLOW_STAGES)/pdn.odb $(FLOW_STAMPS)/scan_swap.sha
	$(call FLOW_OPENROAD,scan_swap)

$(FLOW_STAGES)/placed.odb: $(FLOW_STAGES)/scan.odb $(FLOW_STAMPS)/place.sha
	$(call FLOW_OPENROAD,place)

$(FLOW_STAGES)/place_timing.done: $(FLOW_STAGES)/placed.odb $(FLOW_STAMPS)/place_timing.sha
	TIMING_MODE=func $(call FLOW_OPENROAD,place_timing,_func)
	TIMING_MODE=shift $(call FLOW_OPENROAD,place_timing,_shift)
	touch $@

$(FLOW_STAGES)/cts_func.odb: $(FLOW_STAGES)/placed.odb $(FLOW_STAMPS)/cts.sha
	$(call FLOW_OPENROAD,cts)

$(FLOW_STAGES)/cts.odb: $(FLOW_STAGES)/cts_func.odb $(FLOW_STAMPS)/cts_shift.sha
	$(call FLOW_OPENROAD,cts_shift)

$(FLOW_STAGES)/grt_shift.odb: $(FLOW_STAGES)/cts.odb $(FLOW_STAMPS)/grt.sha
	GRT_MODE=shift $(call FLOW_OPENROAD,grt,_shift)

$(FLOW_STAGES)/grt.odb: $(FLOW_STAGES)/grt_shift.odb $(FLOW_STAMPS)/grt.sha
	GRT_MODE=func $(call FLOW_OPENROAD,grt,_func)

$(FLOW_STAGES)/routed.odb: $(FLOW_STAGES)/grt.odb $(FLOW_STAMPS)/route.sha
	$(call FLOW_OPENROAD,route)

# Timing ECO on the extracted parasitics of the routed block, shift mode
# first, since the slews of the scan enable tree show in both modes but can
# be repaired only where it switches. Each mode is repaired in one session
# and routed and timed again in the next (runs/eco.rst). The first repair
# also reroutes the nets that the route stage left in violation.
$(FLOW_STAGES)/eco_clock_placed.odb: $(FLOW_STAGES)/routed.odb $(FLOW_STAMPS)/eco_clock.sha
	ECO_IN=$< ECO_OUT=$@ $(call FLOW_OPENROAD,eco_clock)

$(FLOW_STAGES)/eco_clock.odb: $(FLOW_STAGES)/eco_clock_placed.odb $(FLOW_STAMPS)/eco_route.sha
	ECO_MODE=clock ECO_IN=$< ECO_OUT=$@ $(call FLOW_OPENROAD,eco_route,_clock)

$(FLOW_STAGES)/eco_latency_placed.odb: $(FLOW_STAGES)/eco_clock.odb $(FLOW_STAMPS)/eco_latency.sha
	ECO_IN=$< ECO_OUT=$@ $(call FLOW_OPENROAD,eco_latency)

$(FLOW_STAGES)/eco_latency.odb: $(FLOW_STAGES)/eco_latency_placed.odb $(FLOW_STAMPS)/eco_route.sha
	ECO_MODE=latency ECO_IN=$< ECO_OUT=$@ $(call FLOW_OPENROAD,eco_route,_latency)

$(FLOW_STAGES)/eco_shift_placed.odb: $(FLOW_STAGES)/eco_latency.odb $(FLOW_STAMPS)/eco.sha
	ECO_MODE=shift ECO_IN=$< ECO_OUT=$@ ECO_DRC=$(FLOW_STAGES)/reports/route_drc.rpt $(call FLOW_OPENROAD,eco,_shift)

$(FLOW_STAGES)/eco_shift.odb: $(FLOW_STAGES)/eco_shift_placed.odb $(FLOW_STAMPS)/eco_route.sha
	ECO_MODE=shift ECO_IN=$< ECO_OUT=$@ $(call FLOW_OPENROAD,eco_route,_shift)

$(FLOW_STAGES)/eco_func_placed.odb: $(FLOW_STAGES)/eco_shift.odb $(FLOW_STAMPS)/eco.sha
	ECO_MODE=func ECO_IN=$< ECO_OUT=$@ $(call FLOW_OPENROAD,eco,_func)

$(FLOW_STAGES)/eco.odb: $(FLOW_STAGES)/eco_func_placed.odb $(FLOW_STAMPS)/eco_route.sha
	ECO_MODE=func ECO_IN=$< ECO_OUT=$@ $(call FLOW_OPENROAD,eco_route,_func)

# The router repairs what the ECO's held-wire routing left, with every wire
# its own net's again (flow/route_fix.tcl).
$(FLOW_STAGES)/eco_fixed.odb: $(FLOW_STAGES)/eco.odb $(FLOW_STAMPS)/route_fix.sha
	ROUTE_FIX_IN=$< ROUTE_FIX_OUT=$@ ROUTE_FIX_DRC=$(FLOW_STAGES)/reports/route_fix_drc.rpt $(call FLOW_OPENROAD,route_fix)

# Via stacks for the rails that the grid's cut-outs leave far from the
# straps, and the router's repair around them (flow/grid_fix.tcl).
$(FLOW_STAGES)/grid_fixed.odb: $(FLOW_STAGES)/eco_fixed.odb $(FLOW_STAMPS)/grid_fix.sha
	GRID_FIX_IN=$< GRID_FIX_OUT=$@ $(call FLOW_OPENROAD,grid_fix)

# Fill and extraction, then hold repair by threshold-voltage swaps on the
# extracted block, one mode a session (flow/final_hold.tcl).
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAGES)/grid_fixed.odb $(FLOW_STAMPS)/final.sha
	$(call FLOW_OPENROAD,final)
	FINAL_MODE=func $(call FLOW_OPENROAD,final_hold,_func)
	FINAL_MODE=shift $(call FLOW_OPENROAD,final_hold,_shift)

# The SRAM macros have no layout in the kit, so their cells stay empty.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds

floorplan_check: $(FLOW_STAGES)/placed.odb scripts/check_floorplan.tcl
	FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(FLOW_STAGES)/check_floorplan.log scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW_WORK)/ispr/$(FLOW_VARIANT) $(FLOW_WORK)/*/asap7/ispr/$(FLOW_VARIANT)

# Picture of the final block for the README: cells, SRAMs and routing.
# PICTURE_DB takes another database of the block.
PICTURE_DB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: picture
picture: runs/ispr_final.png

runs/ispr_final.png: $(PICTURE_DB) scripts/layout_picture.py scripts/layout_picture.tcl
	PICTURE_DB=$< PICTURE_DEF=$(FLOW_STAGES)/picture.def \
	  openroad -exit -no_init -log $(FLOW_STAGES)/picture.log scripts/layout_picture.tcl
	PICTURE_DEF=$(FLOW_STAGES)/picture.def PICTURE_PNG=$@ klayout -b -r scripts/layout_picture.py
