# Elbeuf-ISPR build: model, cases, benches, flow stages and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
SIGNOFF ?= signoff

.PHONY: ir_estimate all model cases selftest bench bench-ispr bench-pair mutants xcheck early early-ispr early-pair units check_vt check_vt_final ci clean \
  signoff signoff-ispr signoff-pair release-ispr release-pair

all: ci

# reference model
model:
	$(MAKE) -C model

selftest:
	$(MAKE) -C model test

cases:
	$(MAKE) -C model cases

# sign-off benches on the RTL, one output folder each
bench: bench-ispr bench-pair

bench-ispr:
	$(SIGNOFF) run signoff/ispr.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/bench-ispr

bench-pair:
	$(SIGNOFF) run signoff/ispr_pair.toml --only lock,design,bench --out $(BUILD)/signoff/bench-pair

# four-state simulation: no control output unknown after reset
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck

# mutants of the RTL against the bench
mutants:
	$(SIGNOFF) run signoff/ispr.toml --only mutants --out $(BUILD)/signoff/mutants -j 8

# unit benches
units:
	$(MAKE) -C tests/unit/control
	$(MAKE) -C tests/unit/axi
	$(MAKE) -C tests/unit/pred
	$(MAKE) -C tests/unit/dst
	tests/unit/datapath/run.sh

include flow/flow.mk
include flow/views.mk
include tb/scan/scan.mk
include tb/lanes.mk
include flow/pair/pair.mk
include flow/clock_bound.mk
include flow/handoff.mk

# constraints and taps of every level before routing
early: early-ispr early-pair

early-pair: pair_early

early-ispr: place
	$(SIGNOFF) run signoff/ispr.toml --early $(FLOW_STAGES)/placed.odb --out $(BUILD)/signoff/early-ispr

# SLVT share of the placed cells, at most the specification's 28%
check_vt: place
	VT_DB=$(FLOW_STAGES)/placed.odb openroad -exit -no_init -log $(FLOW_STAGES)/check_vt.log scripts/check_vt.tcl

check_vt_final: final
	VT_DB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_init -log $(FLOW_STAGES)/check_vt_final.log scripts/check_vt.tcl

# static IR drop of the placed block at the workload's activity, which the
# block's last sign-off run wrote; an estimate to judge the grid before routing
IR_ACTIVITY ?= $(BUILD)/signoff/ispr/activity/activity.tcl
IR_MACRO_MW ?= fakeregfile_64x64 3.0 fakeregfile_128x64 3.0 fakeram7_128x64 3.0
ir_estimate: place
	IR_ODB=$(FLOW_STAGES)/placed.odb IR_ACTIVITY=$(IR_ACTIVITY) IR_MACRO_MW="$(IR_MACRO_MW)" \
	  openroad -exit -no_init -threads 4 -log $(FLOW_STAGES)/ir_estimate.log scripts/ir_estimate.tcl

# continuous integration: the README's test command
ci: selftest bench bench-lanes4 mutants xcheck place_timing floorplan_check check_vt early

# Every level to GDS, the sign-off command on each, and the project's own
# scripts. Each part runs even when an earlier one fails, and the target
# fails at the end if any did. The views and the timing runs of the pair
# are sessions of one thread or a few, so those parts run several at once.
SIGNOFF_PARTS := xcheck floorplan_check signoff-ispr check_vt_final scan_shift scan_shift_bad scan_chains_bad clock_check clock_bound views compare_views signoff-pair pair_flat_timing pair_abutment pair_abutment_compare pair_clock_bound handoff release-ispr release-pair

signoff:
	@failed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  case $$part in views) jobs=3;; clock_bound|pair_flat_timing|pair_abutment) jobs=4;; *) jobs=1;; esac; \
	  $(MAKE) --no-print-directory -j$$jobs $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

signoff-ispr: gds
	$(SIGNOFF) run signoff/ispr.toml --out $(BUILD)/signoff/ispr

signoff-pair: pair_gds pair_views
	$(SIGNOFF) run signoff/ispr_pair.toml --out $(BUILD)/signoff/ispr_pair

# The release bars on each level, after everything else: nothing may be open.
# The pair's run fails while its slack row stays open (signoff/pending).
release-ispr: gds
	$(SIGNOFF) run signoff/ispr.toml --release --out $(BUILD)/signoff/ispr_release

release-pair: pair_gds pair_views
	$(SIGNOFF) run signoff/ispr_pair.toml --release --out $(BUILD)/signoff/ispr_pair_release

clean:
	rm -rf $(BUILD)/*
