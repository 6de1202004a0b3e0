# Flow of the ispr_pair level, included by the top Makefile after flow/flow.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

include flow/pair/config.mk

PAIR_STAGES := $(PAIR_WORK)/stages
PAIR_RESULTS := $(PAIR_WORK)/results/asap7/$(PAIR_TOP)/base
PAIR_ABUTMENT := $(PAIR_WORK)/abutment
PAIR_THREADS ?= 4

# Views of the block. By default the pair takes its own copies of the
# block's hand-off views, whose Liberty files get the block's constant
# outputs marked. PAIR_VIEWS=dev takes development views written here from an
# earlier block database (PAIR_DEV_DB, the placed one unless told otherwise).
PAIR_VIEWS ?= handoff
PAIR_DEV_DB ?= $(FLOW_STAGES)/placed.odb
PAIR_HANDOFF := $(FLOW_STAGES)/views
ifeq ($(PAIR_VIEWS),dev)
PAIR_VIEW_DIR := $(PAIR_WORK)/dev_views
else
PAIR_VIEW_DIR := $(PAIR_WORK)/views
endif
PAIR_BLOCK_LEF := $(PAIR_VIEW_DIR)/ispr.lef
PAIR_BLOCK_SS := $(PAIR_VIEW_DIR)/ispr_ss.lib
PAIR_BLOCK_FF := $(PAIR_VIEW_DIR)/ispr_ff.lib
PAIR_BLOCK_VIEWS := $(PAIR_BLOCK_LEF) $(PAIR_BLOCK_SS) $(PAIR_BLOCK_FF)
ifneq ($(PAIR_VIEWS),dev)
PAIR_BLOCK_VIEWS += $(PAIR_VIEW_DIR)/ispr_ss_early.lib $(PAIR_VIEW_DIR)/ispr_ff_early.lib
endif
PAIR_BLOCK_GDS := $(FLOW_RESULTS)/6_final.gds

PAIR_ENV = FLOW_HOME=$(FLOW_HOME) PAIR_NETLIST=$(PAIR_NETLIST) PAIR_BLOCK_LEF=$(PAIR_BLOCK_LEF) \
  PAIR_BLOCK_LIBS='SS $(PAIR_BLOCK_SS) FF $(PAIR_BLOCK_FF)' PAIR_STAGES=$(PAIR_STAGES) PAIR_RESULTS=$(PAIR_RESULTS)
PAIR_OPENROAD = $(PAIR_ENV) openroad -exit -no_init -threads $(PAIR_THREADS) -log $(PAIR_STAGES)/$(1).log flow/pair/$(1).tcl
PAIR_COMMON := flow/pair/settings.tcl flow/pair/checks.tcl flow/checks.tcl
PAIR_TIMING := flow/pair/timing.tcl constraints/ispr_pair.sdc constraints/ispr_pair_shift.sdc constraints/ispr_pair_common.sdc

.PHONY: pair_synth pair_early pair_dev_views pair_floorplan pair_pdn pair_place pair_ir pair_cts pair_grt pair_route \
  pair_final pair_gds pair_flat_timing pair_abutment pair_abutment_compare pair_views pair_picture clean_pair

pair_synth: $(PAIR_NETLIST)
pair_floorplan: $(PAIR_STAGES)/floorplan.odb
pair_pdn: $(PAIR_STAGES)/pdn.odb
pair_place: $(PAIR_STAGES)/placed.odb
pair_ir: $(PAIR_STAGES)/ir_place.pass
pair_cts: $(PAIR_STAGES)/cts.odb
pair_grt: $(PAIR_STAGES)/grt.odb
pair_route: $(PAIR_STAGES)/routed.odb
pair_final: $(PAIR_RESULTS)/6_final.odb
pair_gds: $(PAIR_RESULTS)/6_final.gds
pair_flat_timing: $(PAIR_WORK)/flat/flat_timing.done
pair_abutment: $(PAIR_ABUTMENT)/abutment.done
pair_views: $(PAIR_BLOCK_VIEWS) $(PAIR_VIEW_DIR)/ispr_tt.lib

# synthesis
# The settings go to Yosys in its own environment only, so that nothing of the
# pair leaks into the block's ORFS run.
$(PAIR_NETLIST): $(PAIR_DESIGN) $(PAIR_RTL) flow/pair/config.mk flow/pair/synth.tcl
	mkdir -p $(PAIR_WORK)
	env PAIR_TOP='$(PAIR_TOP)' PAIR_NETLIST='$(PAIR_NETLIST)' \
	  PAIR_RTL='$(PAIR_RTL)' PAIR_INCLUDE='$(PAIR_INCLUDE)' \
	  PAIR_BLACKBOXES='$(PAIR_BLACKBOXES)' PAIR_LIBERTY='$(PAIR_LIBERTY)' \
	  PAIR_BLOCK_CELLS='$(PAIR_BLOCK_CELLS)' \
	  PAIR_TIEHI='$(PAIR_TIEHI)' PAIR_TIELO='$(PAIR_TIELO)' \
	  yosys -q -l $(PAIR_WORK)/synth.log -c flow/pair/synth.tcl

pair_early: $(PAIR_NETLIST)
	$(SIGNOFF) run $(PAIR_SIGNOFF) --early $(PAIR_NETLIST) --out build/signoff/early-pair

# Development views of the block, one OpenROAD session each. They are
# written on request only and never make the block's own stages run.
PAIR_DEV_DIR := $(PAIR_WORK)/dev_views
PAIR_DEV_RUN = PAIR_DEV_VIEW=$(1) PAIR_DEV_DB=$(PAIR_DEV_DB) PAIR_DEV_DIR=$(PAIR_DEV_DIR) FLOW_HOME=$(FLOW_HOME) \
  openroad -exit -no_init -threads 1 -log $(PAIR_DEV_DIR)/$(1).log flow/pair/dev_views.tcl

pair_dev_views:
	test -f $(PAIR_DEV_DB)
	mkdir -p $(PAIR_DEV_DIR)
	pids=""; for view in lef ss tt ff; do $(call PAIR_DEV_RUN,$$view) > /dev/null & pids="$$pids $$!"; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	grep -h FLW-014 $(PAIR_DEV_DIR)/*.log

# The hand-off views are the block's own target. Its rules, where flow/views.mk
# gives them for each file, take precedence over this one.
$(PAIR_HANDOFF)/%:
	$(MAKE) --no-print-directory views

$(PAIR_WORK)/views/ispr.lef: $(PAIR_HANDOFF)/ispr.lef
	mkdir -p $(@D)
	cp $< $@

$(PAIR_WORK)/views/ispr_%.lib: $(PAIR_HANDOFF)/ispr_%.lib $(FLOW_RESULTS)/6_final.odb flow/pair/block_views.tcl flow/pair/checks.tcl
	mkdir -p $(@D)
	PAIR_BLOCK_DB=$(FLOW_RESULTS)/6_final.odb PAIR_VIEW_IN=$< PAIR_VIEW_OUT=$@ \
	  openroad -exit -no_init -threads 1 -log $(@D)/$*.log flow/pair/block_views.tcl

# layout stages
$(PAIR_STAGES)/floorplan.odb: $(PAIR_NETLIST) $(PAIR_BLOCK_VIEWS) flow/pair/floorplan.tcl $(PAIR_COMMON)
	mkdir -p $(PAIR_STAGES)
	$(call PAIR_OPENROAD,floorplan)

$(PAIR_STAGES)/pdn.odb: $(PAIR_STAGES)/floorplan.odb flow/pair/pdn.tcl $(PAIR_COMMON) $(PAIR_SIGNOFF)
	$(call PAIR_OPENROAD,pdn)

$(PAIR_STAGES)/placed.odb: $(PAIR_STAGES)/pdn.odb flow/pair/place.tcl $(PAIR_COMMON) $(PAIR_TIMING)
	$(call PAIR_OPENROAD,place)

# Static drop of the placed pair as signoff's ir check computes it: the feed
# points of the signoff configuration, the kit's resistances and each block
# at its own signoff run's power (or PAIR_BLOCK_MW). The clock tree waits
# for it.
PAIR_BLOCK_MW ?=
$(PAIR_STAGES)/ir_place.pass: $(PAIR_STAGES)/placed.odb scripts/pair_ir_estimate.tcl $(PAIR_SIGNOFF) signoff/ispr_pair.limits.toml \
  $(wildcard $(BUILD)/signoff/ispr/report.json)
	rm -f $@
	PAIR_IR_DB=$< PAIR_IR_BLOCK_MW=$(PAIR_BLOCK_MW) PAIR_IR_BLOCK_REPORT=$(BUILD)/signoff/ispr/report.json \
	  PAIR_IR_REPORT=$(PAIR_STAGES)/reports/ir_place.txt PAIR_IR_THREADS=$(PAIR_THREADS) \
	  openroad -exit -no_init -threads $(PAIR_THREADS) -log $(PAIR_STAGES)/ir_place.log scripts/pair_ir_estimate.tcl
	touch $@

$(PAIR_STAGES)/cts.odb: $(PAIR_STAGES)/placed.odb $(PAIR_STAGES)/ir_place.pass flow/pair/cts.tcl $(PAIR_COMMON) $(PAIR_TIMING)
	$(call PAIR_OPENROAD,cts)

$(PAIR_STAGES)/grt.odb: $(PAIR_STAGES)/cts.odb flow/pair/grt.tcl $(PAIR_COMMON) $(PAIR_TIMING)
	$(call PAIR_OPENROAD,grt)

$(PAIR_STAGES)/routed.odb: $(PAIR_STAGES)/grt.odb flow/pair/route.tcl $(PAIR_COMMON)
	$(call PAIR_OPENROAD,route)

$(PAIR_RESULTS)/6_final.odb: $(PAIR_STAGES)/routed.odb flow/pair/final.tcl $(PAIR_COMMON) $(PAIR_TIMING)
	$(call PAIR_OPENROAD,final)

# The stream-out is ORFS's own, with the block's GDS added. The SRAMs have no
# layout in the kit, so their cells stay empty.
PAIR_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/pair/orfs.mk) \
  WORK_HOME=$(abspath $(PAIR_WORK)) \
  PAIR_BLOCK_LEF=$(abspath $(PAIR_BLOCK_LEF)) PAIR_BLOCK_GDS=$(abspath $(PAIR_BLOCK_GDS))

$(PAIR_RESULTS)/6_final.gds: $(PAIR_RESULTS)/6_final.odb $(PAIR_BLOCK_GDS) flow/pair/orfs.mk
	mkdir -p $(PAIR_WORK)/logs/asap7/$(PAIR_TOP)/base
	$(PAIR_ORFS) GDS_ALLOW_EMPTY='fake.*' do-gds

# Flat timing of the whole hierarchy in sta, one session for each mode and
# corner, four at a time
PAIR_FLAT := $(PAIR_WORK)/flat
PAIR_FLAT_RUNS := func_ss func_ff shift_ss shift_ff
PAIR_FLAT_INPUTS := $(PAIR_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.odb scripts/flat_timing.tcl scripts/sta_checks.tcl $(PAIR_TIMING)

$(PAIR_FLAT)/flat_timing.done: $(addprefix $(PAIR_FLAT)/,$(addsuffix .pass,$(PAIR_FLAT_RUNS)))
	cat $(PAIR_FLAT)/*.summary
	touch $@

$(PAIR_FLAT)/%.pass: $(PAIR_FLAT_INPUTS)
	mkdir -p $(PAIR_FLAT)
	rm -f $@
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_DIR=$(PAIR_FLAT) FLOW_HOME=$(FLOW_HOME) \
	  FLAT_BLOCK_NETLIST=$(FLOW_RESULTS)/6_final.v FLAT_BLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  FLAT_PAIR_NETLIST=$(PAIR_RESULTS)/6_final.v FLAT_PAIR_SPEF=$(PAIR_RESULTS)/6_final.spef \
	  sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(PAIR_FLAT)/$*.log 2>&1 \
	  || { tail -20 $(PAIR_FLAT)/$*.log; exit 1; }
	touch $@

# Timing of the pair through the block's Liberty views in sta, one session
# for each mode and corner, with port budgets counted from the blocks'
# registers. PAIR_ABUTMENT_VIEWS takes views written elsewhere.
PAIR_ABUTMENT_VIEWS ?= $(PAIR_HANDOFF)
PAIR_ABUTMENT_INPUTS := $(PAIR_RESULTS)/6_final.odb scripts/abutment_timing.tcl scripts/sta_checks.tcl $(PAIR_TIMING) \
  $(foreach corner,ss ff,$(PAIR_ABUTMENT_VIEWS)/ispr_$(corner).lib $(PAIR_ABUTMENT_VIEWS)/ispr_$(corner)_early.lib)

$(PAIR_ABUTMENT)/abutment.done: $(addprefix $(PAIR_ABUTMENT)/,$(addsuffix .pass,$(PAIR_FLAT_RUNS)))
	cat $(PAIR_ABUTMENT)/*.summary
	touch $@

$(PAIR_ABUTMENT)/%.pass: $(PAIR_ABUTMENT_INPUTS)
	mkdir -p $(PAIR_ABUTMENT)
	rm -f $@
	ABUTMENT_MODE=$(word 1,$(subst _, ,$*)) ABUTMENT_CORNER=$(word 2,$(subst _, ,$*)) ABUTMENT_DIR=$(PAIR_ABUTMENT) \
	  ABUTMENT_VIEWS=$(PAIR_ABUTMENT_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  ABUTMENT_PAIR_NETLIST=$(PAIR_RESULTS)/6_final.v ABUTMENT_PAIR_SPEF=$(PAIR_RESULTS)/6_final.spef \
	  sta -no_init -no_splash -exit -threads 1 scripts/abutment_timing.tcl > $(PAIR_ABUTMENT)/$*.log 2>&1 \
	  && grep -q '^ABUTMENT PASS' $(PAIR_ABUTMENT)/$*.log \
	  || { grep -h '^ABUTMENT' $(PAIR_ABUTMENT)/$*.log || tail -20 $(PAIR_ABUTMENT)/$*.log; exit 1; }
	touch $@

# Both runs pin by pin on every block pin of the pair and both checks, from
# the pin tables that each run leaves, whether it passed or not
PAIR_ABUTMENT_TOLERANCE ?= 10

pair_abutment_compare: scripts/compare_abutment.tcl
	mkdir -p $(PAIR_ABUTMENT)
	COMPARE_ABUTMENT_DIR=$(PAIR_ABUTMENT) COMPARE_FLAT_DIR=$(PAIR_FLAT) COMPARE_RUNS='$(PAIR_FLAT_RUNS)' \
	  COMPARE_TOLERANCE=$(PAIR_ABUTMENT_TOLERANCE) tclsh scripts/compare_abutment.tcl > $(PAIR_ABUTMENT)/compare.txt; \
	  status=$$?; cat $(PAIR_ABUTMENT)/compare.txt; exit $$status

# Picture of the final pair for the README: the two block outlines, the M9
# straps of both rails, the bumps of the power grid stage and the port
# buffers. PAIR_PICTURE_DB takes another database of the same grid.
PAIR_PICTURE_DB ?= $(PAIR_RESULTS)/6_final.odb
PAIR_PICTURE_DEF ?= $(PAIR_WORK)/picture.def
PAIR_PICTURE_BUMPS ?= VDD $(PAIR_STAGES)/bumps_VDD.csv VSS $(PAIR_STAGES)/bumps_VSS.csv

pair_picture: runs/ispr_pair_final.png

runs/ispr_pair_final.png: $(PAIR_PICTURE_DB) scripts/layout_picture.py scripts/layout_picture.tcl
	PICTURE_DB=$< PICTURE_DEF=$(PAIR_PICTURE_DEF) \
	  openroad -exit -no_init -log $(PAIR_PICTURE_DEF:.def=.log) scripts/layout_picture.tcl
	PICTURE_DEF=$(PAIR_PICTURE_DEF) PICTURE_PNG=$@ PICTURE_LEFS=$(PAIR_BLOCK_LEF) \
	  PICTURE_BLOCKS=ispr PICTURE_BUFFERS='BUF*' PICTURE_BUMPS='$(PAIR_PICTURE_BUMPS)' \
	  PICTURE_WIDTH=900 PICTURE_HEIGHT=700 klayout -b -r scripts/layout_picture.py

clean_pair:
	rm -rf $(PAIR_STAGES) $(PAIR_WORK)/results $(PAIR_WORK)/logs $(PAIR_WORK)/objects $(PAIR_WORK)/reports $(PAIR_FLAT) $(PAIR_ABUTMENT)
