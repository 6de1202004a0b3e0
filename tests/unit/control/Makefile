# Unit tests of the feeder port and the slot scheduler, at four and two lanes
SHELL := /bin/bash
ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit_control
RTL := $(ROOT)/rtl
HERE := $(abspath .)
SEEDS ?= 1 2 3 4
VERILATOR ?= verilator
VFLAGS := --binary --timing --assert -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD -j 4

FEEDER_RTL := $(RTL)/ispr_feeder_skid.sv $(RTL)/ispr_feeder.sv
SCHED_RTL := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(RTL)/ispr_clock_gate.sv $(RTL)/ispr_sched.sv

.PHONY: all lint feeder sched synth clean

all: lint feeder sched

# the RTL must lint clean, warnings included
lint: $(OUT)/lanes4/ispr_pkg.sv $(OUT)/lanes2/ispr_pkg.sv
	@set -e; for lanes in 4 2; do \
	  $(VERILATOR) --quiet --lint-only -Wall -Wno-UNUSEDPARAM --top-module ispr_feeder \
	    $(OUT)/lanes$$lanes/ispr_pkg.sv $(FEEDER_RTL); \
	  $(VERILATOR) --quiet --lint-only -Wall -Wno-UNUSEDPARAM --top-module ispr_sched \
	    $(OUT)/lanes$$lanes/ispr_pkg.sv $(SCHED_RTL); \
	  echo "lint lanes $$lanes: clean"; \
	done

# package copies, one per lane count
$(OUT)/lanes%/ispr_pkg.sv: $(RTL)/ispr_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/localparam int LANES = [0-9]+;/localparam int LANES = $*;/' $< > $@
	grep -q 'LANES = $*;' $@

$(OUT)/lanes%/feeder_tb: $(OUT)/lanes%/ispr_pkg.sv $(FEEDER_RTL) $(HERE)/feeder_tb.sv
	$(VERILATOR) $(VFLAGS) --Mdir $(OUT)/lanes$*/feeder_obj --top-module feeder_tb -o $@ \
	  $(OUT)/lanes$*/ispr_pkg.sv $(FEEDER_RTL) $(HERE)/feeder_tb.sv > $(OUT)/lanes$*/feeder_build.log 2>&1

$(OUT)/lanes%/sched_tb: $(OUT)/lanes%/ispr_pkg.sv $(SCHED_RTL) $(HERE)/sched_tb.sv
	$(VERILATOR) $(VFLAGS) --Mdir $(OUT)/lanes$*/sched_obj --top-module sched_tb -o $@ \
	  $(OUT)/lanes$*/ispr_pkg.sv $(SCHED_RTL) $(HERE)/sched_tb.sv > $(OUT)/lanes$*/sched_build.log 2>&1

# Every run must print its PASS line and no assertion message. The burst runs
# send CU loads to this instance at 90% and at the full bus rate.
feeder: $(OUT)/lanes4/feeder_tb $(OUT)/lanes2/feeder_tb
	@set -e; for lanes in 4 2; do \
	  for seed in $(SEEDS); do \
	    log=$(OUT)/lanes$$lanes/feeder_seed$$seed.log; \
	    $(OUT)/lanes$$lanes/feeder_tb +seed=$$seed +inst=$$((seed % 4)) +cycles=200000 > $$log 2>&1 || true; \
	    grep -q '^PASS feeder_tb' $$log && ! grep -q 'Assertion failed' $$log \
	      || { tail -30 $$log; echo "feeder lanes $$lanes seed $$seed failed"; exit 1; }; \
	    echo "feeder lanes $$lanes seed $$seed: $$(grep -E '^passing words' $$log)"; \
	    echo "feeder lanes $$lanes seed $$seed: $$(grep -E '^local words timed' $$log)"; \
	  done; \
	  for seed in $(SEEDS); do \
	    for duty in 90 100; do \
	      log=$(OUT)/lanes$$lanes/feeder_burst$${seed}_$$duty.log; \
	      $(OUT)/lanes$$lanes/feeder_tb +seed=$$seed +burst=40 +duty=$$duty > $$log 2>&1 || true; \
	      grep -q '^PASS feeder_tb' $$log && ! grep -q 'Assertion failed' $$log \
	        || { tail -30 $$log; echo "feeder burst lanes $$lanes seed $$seed duty $$duty failed"; exit 1; }; \
	      echo "feeder lanes $$lanes seed $$seed: $$(grep -E '^burst' $$log), $$(grep -o 'at most .*' $$log)"; \
	    done; \
	  done; \
	done

# A loop stand-in slower than eight piece times must trip the loop bound.
sched: $(OUT)/lanes4/sched_tb $(OUT)/lanes2/sched_tb
	@set -e; for lanes in 4 2; do \
	  for seed in $(SEEDS); do \
	    log=$(OUT)/lanes$$lanes/sched_seed$$seed.log; \
	    $(OUT)/lanes$$lanes/sched_tb +seed=$$seed > $$log 2>&1 || true; \
	    grep -q '^PASS sched_tb' $$log && ! grep -q 'Assertion failed' $$log \
	      || { tail -30 $$log; echo "sched lanes $$lanes seed $$seed failed"; exit 1; }; \
	    echo "sched lanes $$lanes seed $$seed: $$(grep -E '^issues' $$log)"; \
	  done; \
	  log=$(OUT)/lanes$$lanes/sched_slow_loop.log; \
	  $(OUT)/lanes$$lanes/sched_tb +seed=1 +full=2 +random=0 +wb_max=140 > $$log 2>&1 || true; \
	  grep -q 'piece in flight for more than' $$log \
	    || { tail -30 $$log; echo "sched lanes $$lanes: slow loop not caught"; exit 1; }; \
	  echo "sched lanes $$lanes slow loop: loop bound assertion fired"; \
	done

# quick cell count, assertions stripped
synth: $(OUT)/lanes4/ispr_pkg.sv $(OUT)/lanes2/ispr_pkg.sv
	@set -e; for lanes in 4 2; do \
	  for top in ispr_feeder ispr_sched; do \
	    yosys -q -l $(OUT)/lanes$$lanes/$$top.synth.log -p "read_slang --ignore-assertions \
	      $(OUT)/lanes$$lanes/ispr_pkg.sv $(FEEDER_RTL) $(SCHED_RTL) --top $$top; \
	      synth -flatten -top $$top; stat" > /dev/null; \
	    echo "$$top lanes $$lanes: $$(grep -E '^ +[0-9]+ cells$$' $(OUT)/lanes$$lanes/$$top.synth.log | tail -1)"; \
	  done; \
	done

clean:
	rm -rf $(OUT)/lanes4 $(OUT)/lanes2
