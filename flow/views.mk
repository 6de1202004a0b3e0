# Hand-off views of the routed ispr block, their comparison and the clock tree check, included by the top Makefile

VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
VIEWS_DIR ?= $(FLOW_STAGES)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_LEF := $(VIEWS_DIR)/ispr.lef
VIEWS_MODE_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ispr_$(corner)_$(mode).lib))
VIEWS_MODE_EARLY_LIBS := $(VIEWS_MODE_LIBS:.lib=_early.lib)
VIEWS_MODE_INPUTS := $(VIEWS_MODE_LIBS:.lib=_inputs.sdc)
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ispr_$(corner).lib)
VIEWS_EARLY_LIBS := $(VIEWS_LIBS:.lib=_early.lib)
VIEWS_SPEFS := $(VIEWS_DIR)/ispr_ss.spef $(VIEWS_DIR)/ispr_ff.spef
COMPARE_TOLERANCE ?= 10

# The late views corner by corner, as the pair's settings take them. The
# early views go beside them with read_liberty -min.
VIEWS_PAIR_LIBS := SS $(VIEWS_DIR)/ispr_ss.lib TT $(VIEWS_DIR)/ispr_tt.lib FF $(VIEWS_DIR)/ispr_ff.lib

CLOCK_CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_CHECK_SPEF ?= $(if $(filter %6_final.odb,$(CLOCK_CHECK_DB)),$(FLOW_RESULTS)/6_final.spef,placement)
CLOCK_CHECK_DIR ?= build/views/clock_check
CLOCK_CHECK_RUNS := ss_func ss_shift ff_func ff_shift

INPUTS_views := flow/views.tcl constraints/ispr_views.sdc $(FLOW_COMMON) $(FLOW_SDC)
INPUTS_spef := flow/spef_corner.tcl

VIEWS_OPENROAD = FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) \
  VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) \
  openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: views compare_views clock_check

views: $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_EARLY_LIBS) $(VIEWS_MODE_INPUTS) $(VIEWS_SPEFS)

# Each model is a run of its own, one corner and one mode, because a session
# with several corners loaded gives every timing model the slow corner's
# clock-to-output.
$(VIEWS_LEF): $(VIEWS_DB) $(FLOW_STAMPS)/views.sha
	mkdir -p $(VIEWS_DIR)
	VIEWS_VIEW=lef $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/lef.log flow/views.tcl

$(VIEWS_MODE_LIBS): $(VIEWS_DIR)/ispr_%.lib: $(VIEWS_DB) $(FLOW_STAMPS)/views.sha
	mkdir -p $(VIEWS_DIR)
	VIEWS_VIEW=$(word 1,$(subst _, ,$*)) VIEWS_MODE=$(word 2,$(subst _, ,$*)) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/$*.log flow/views.tcl

# The run of each corner and mode writes its early view and its input
# slews too. Remove the late view to build them again.
$(VIEWS_MODE_EARLY_LIBS): $(VIEWS_DIR)/ispr_%_early.lib: $(VIEWS_DIR)/ispr_%.lib
	test -f $@

$(VIEWS_MODE_INPUTS): $(VIEWS_DIR)/ispr_%_inputs.sdc: $(VIEWS_DIR)/ispr_%.lib
	test -f $@

# The hand-off view of a corner holds both modes, each arc under the value
# of test_mode in its mode.
$(VIEWS_LIBS): $(VIEWS_DIR)/ispr_%.lib: $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ispr_%_$(mode).lib $(VIEWS_DIR)/ispr_%_$(mode)_early.lib) flow/views_merge.tcl
	VIEWS_VIEW=$* VIEWS_DIR=$(VIEWS_DIR) tclsh flow/views_merge.tcl

$(VIEWS_EARLY_LIBS): $(VIEWS_DIR)/ispr_%_early.lib: $(VIEWS_DIR)/ispr_%.lib
	test -f $@

# Extracted parasitics of the final database at SS and FF, one session each.
# The session extracts and writes without timing, in about 35 s and 0.6 GB.
$(VIEWS_SPEFS): $(VIEWS_DIR)/ispr_%.spef: $(VIEWS_DB) $(FLOW_STAMPS)/spef.sha
	mkdir -p $(VIEWS_DIR)
	SPEF_CORNER=$* SPEF_DB=$(VIEWS_DB) SPEF_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 1 -log $(VIEWS_DIR)/spef_$*.log flow/spef_corner.tcl

# Each corner and mode is timed twice, on the routed block in openroad and
# through the hand-off view in sta, and every one is compared before the
# target fails, so that one run shows all of them.
COMPARE_ENV = COMPARE_CORNER=$$corner COMPARE_MODE=$$mode COMPARE_TOLERANCE=$(COMPARE_TOLERANCE) \
  FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR)

compare_views: $(VIEWS_LIBS) $(VIEWS_EARLY_LIBS) $(VIEWS_MODE_INPUTS) scripts/compare_views.tcl signoff/ispr.limits.toml constraints/ispr_func.sdc constraints/ispr_shift.sdc
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $(VIEWS_MODES); do \
	    $(COMPARE_ENV) COMPARE_SIDE=block openroad -exit -no_init -threads $(FLOW_THREADS) \
	      -log $(VIEWS_DIR)/compare_block_$${mode}_$$corner.log scripts/compare_views.tcl > /dev/null \
	      || { tail -n 3 $(VIEWS_DIR)/compare_block_$${mode}_$$corner.log; status=1; continue; }; \
	    $(COMPARE_ENV) COMPARE_SIDE=view sta -no_init -no_splash -exit -threads $(FLOW_THREADS) scripts/compare_views.tcl \
	      > $(VIEWS_DIR)/compare_view_$${mode}_$$corner.log 2>&1; \
	    view_status=$$?; \
	    grep -E '^(FAIL|PASS|  )|worst difference' $(VIEWS_DIR)/compare_view_$${mode}_$$corner.log; \
	    if [ $$view_status -ne 0 ] || ! grep -q '^PASS' $(VIEWS_DIR)/compare_view_$${mode}_$$corner.log; then \
	      grep -q '^FAIL' $(VIEWS_DIR)/compare_view_$${mode}_$$corner.log || tail -n 3 $(VIEWS_DIR)/compare_view_$${mode}_$$corner.log; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

clock_check: $(CLOCK_CHECK_DB) scripts/check_clock_tree.tcl
	@mkdir -p $(CLOCK_CHECK_DIR)
	@status=0; \
	for run in $(CLOCK_CHECK_RUNS); do \
	  CLOCK_CHECK_CORNER=$${run%_*} CLOCK_CHECK_MODE=$${run#*_} \
	  CLOCK_CHECK_DB=$(CLOCK_CHECK_DB) CLOCK_CHECK_SPEF=$(CLOCK_CHECK_SPEF) CLOCK_CHECK_DIR=$(CLOCK_CHECK_DIR) \
	  FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) -log $(CLOCK_CHECK_DIR)/$$run.log scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status
