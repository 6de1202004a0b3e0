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

.PHONY: all lint feeder sched full-rate synth clean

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

# Every run must print its PASS line and no assertion message. The overflow
# run must show exactly the two drops it provokes.
feeder: $(OUT)/lanes4/feeder_tb $(OUT)/lanes2/feeder_tb
	@set -e; for lanes in 4 2; do \
	  for seed in $(SEEDS); do \
	    log=$(OUT)/lanes$$lanes/feeder_seed$$seed.log; \
	    $(OUT)/lanes$$lanes/feeder_tb +seed=$$seed +inst=$$((seed % 4)) +cycles=200000 > $$log 2>&1 || true; \
	    grep -q '^PASS feeder_tb' $$log && ! grep -q 'Assertion failed' $$log \
	      || { tail -30 $$log; echo "feeder lanes $$lanes seed $$seed failed"; exit 1; }; \
	    echo "feeder lanes $$lanes seed $$seed: $$(grep -E '^passing words' $$log)"; \
	  done; \
	  log=$(OUT)/lanes$$lanes/feeder_overflow.log; \
	  $(OUT)/lanes$$lanes/feeder_tb +overflow=1 +verilator+error+limit+10 > $$log 2>&1 || true; \
	  grep -q '^PASS feeder_tb' $$log && [ "$$(grep -c 'local FIFO full' $$log)" = 2 ] \
	    || { tail -30 $$log; echo "feeder overflow lanes $$lanes failed"; exit 1; }; \
	  echo "feeder lanes $$lanes overflow: two drops flagged and asserted"; \
	  for seed in $(SEEDS); do \
	    log=$(OUT)/lanes$$lanes/feeder_burst$$seed.log; \
	    $(OUT)/lanes$$lanes/feeder_tb +seed=$$seed +burst=40 +duty=90 > $$log 2>&1 || true; \
	    grep -q '^PASS feeder_tb' $$log && ! grep -q 'Assertion failed' $$log \
	      || { tail -30 $$log; echo "feeder burst lanes $$lanes seed $$seed failed"; exit 1; }; \
	    echo "feeder lanes $$lanes seed $$seed: $$(grep -E '^burst' $$log)"; \
	  done; \
	done

# CU loads to one instance on every bus cycle. A reference word held by a
# write-back is never made up without an idle cycle, so this run overflows
# the four-entry FIFO at present and is kept out of the default target.
full-rate: $(OUT)/lanes4/feeder_tb
	@set -e; for seed in $(SEEDS); do \
	  log=$(OUT)/lanes4/feeder_full_rate$$seed.log; \
	  $(OUT)/lanes4/feeder_tb +seed=$$seed +burst=40 +duty=100 > $$log 2>&1 || true; \
	  grep -q '^PASS feeder_tb' $$log && ! grep -q 'Assertion failed' $$log \
	    || { grep -m1 -E 'Assertion failed|ERROR' $$log; echo "feeder full rate seed $$seed failed"; exit 1; }; \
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
