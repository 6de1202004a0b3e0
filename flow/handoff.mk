# Hand-off of the ispr block to chip integration, included after flow/views.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_GDS ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(FLOW_RESULTS)/6_final.v
HANDOFF_VIEWS ?= $(VIEWS_DIR)

HANDOFF_VIEW_FILES := ispr.lef $(foreach corner,$(VIEWS_CORNERS),ispr_$(corner).lib ispr_$(corner)_early.lib) \
  $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),ispr_$(corner)_$(mode)_inputs.sdc)) \
  ispr_ss.spef ispr_ff.spef
HANDOFF_SDC := ispr_func.sdc ispr_shift.sdc ispr_common.sdc ispr_views.sdc

# name in the hand-off, make target, source
HANDOFF_ENTRIES := \
  ispr.gds gds $(HANDOFF_GDS) \
  $(foreach file,$(HANDOFF_VIEW_FILES),$(file) views $(HANDOFF_VIEWS)/$(file)) \
  ispr.v handoff $(HANDOFF_NETLIST) \
  ispr_physical.v final $(HANDOFF_NETLIST) \
  $(foreach file,$(HANDOFF_SDC),constraints/$(file) - constraints/$(file)) \
  ispr.pins - flow/ispr.pins

HANDOFF_FILES := ispr.gds $(HANDOFF_VIEW_FILES) ispr.v ispr_physical.v \
  $(addprefix constraints/,$(HANDOFF_SDC)) ispr.pins

.PHONY: handoff

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_ENTRIES)

# layout, views and parasitics
$(HANDOFF_DIR)/ispr.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEW_FILES)): $(HANDOFF_DIR)/%: $(HANDOFF_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# netlists
$(HANDOFF_DIR)/ispr_physical.v: $(HANDOFF_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ispr.v: $(HANDOFF_NETLIST) scripts/logic_netlist.py
	mkdir -p $(@D)
	python3 scripts/logic_netlist.py $< $@

# constraints and pin order
$(addprefix $(HANDOFF_DIR)/constraints/,$(HANDOFF_SDC)): $(HANDOFF_DIR)/constraints/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ispr.pins: flow/ispr.pins
	mkdir -p $(@D)
	cp $< $@
