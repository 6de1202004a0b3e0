# Clock offset bound of the block and the pair's check against it, included by the top Makefile after flow/pair/pair.mk

CLOCK_BOUND_DB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_BOUND_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_BOUND_DIR ?= build/views/clock_bound
CLOCK_BOUND_RUNS := ss_func ss_shift ff_func ff_shift
CLOCK_BOUND_FILES := $(foreach run,$(CLOCK_BOUND_RUNS),$(CLOCK_BOUND_DIR)/bound_$(run).txt)
PAIR_FLAT_CLOCKS := $(addprefix $(PAIR_FLAT)/,$(addsuffix .clocks,$(PAIR_FLAT_RUNS)))

.PHONY: clock_bound pair_clock_bound

clock_bound: $(CLOCK_BOUND_FILES)

# one session for each corner and mode
$(CLOCK_BOUND_FILES): $(CLOCK_BOUND_DIR)/bound_%.txt: $(CLOCK_BOUND_DB) $(CLOCK_BOUND_SPEF) scripts/clock_bound.tcl \
  constraints/ispr_func.sdc constraints/ispr_shift.sdc constraints/ispr_common.sdc
	mkdir -p $(CLOCK_BOUND_DIR)
	CLOCK_BOUND_CORNER=$(word 1,$(subst _, ,$*)) CLOCK_BOUND_MODE=$(word 2,$(subst _, ,$*)) \
	  CLOCK_BOUND_DB=$(CLOCK_BOUND_DB) CLOCK_BOUND_SPEF=$(CLOCK_BOUND_SPEF) CLOCK_BOUND_DIR=$(CLOCK_BOUND_DIR) \
	  FLOW_VARIANT=$(FLOW_VARIANT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) -log $(CLOCK_BOUND_DIR)/$*.log scripts/clock_bound.tcl > /dev/null \
	  || { grep -h '^FAIL' $(CLOCK_BOUND_DIR)/$*.log || tail -n 20 $(CLOCK_BOUND_DIR)/$*.log; exit 1; }
	cat $@

# The flat timing run of each mode and corner writes its clock arrivals
# beside its verdict. Remove the .pass file to time it again.
$(PAIR_FLAT_CLOCKS): $(PAIR_FLAT)/%.clocks: $(PAIR_FLAT)/%.pass
	test -f $@

pair_clock_bound: $(PAIR_FLAT_CLOCKS) $(CLOCK_BOUND_FILES) scripts/check_clock_bound.tcl
	mkdir -p $(CLOCK_BOUND_DIR)
	CLOCK_BOUND_DIR=$(CLOCK_BOUND_DIR) CLOCK_BOUND_FLAT_DIR=$(PAIR_FLAT) CLOCK_BOUND_RUNS='$(CLOCK_BOUND_RUNS)' \
	  tclsh scripts/check_clock_bound.tcl > $(CLOCK_BOUND_DIR)/pair.txt; \
	  status=$$?; cat $(CLOCK_BOUND_DIR)/pair.txt; exit $$status
