# The block bench at four lanes, on a copy of the package, included by the top Makefile

LANES4_BUILD := $(BUILD)/bench-lanes4
LANES4_RUNS := ref_burst qp_accept workload
LANES4_RTL := $(filter-out rtl/ispr_pkg.sv,$(wildcard rtl/*.sv))

.PHONY: bench-lanes4

$(LANES4_BUILD)/ispr_pkg.sv: rtl/ispr_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/localparam int LANES = [0-9]+;/localparam int LANES = 4;/' $< > $@
	grep -q 'LANES = 4;' $@

$(LANES4_BUILD)/obj/Vispr_tb: $(LANES4_BUILD)/ispr_pkg.sv $(LANES4_RTL) $(wildcard tb/models/*.sv) tb/ispr_tb.sv tb/ispr_tb_common.svh
	verilator --binary --timing --assert -j 4 -Wno-fatal --top-module ispr_tb --Mdir $(LANES4_BUILD)/obj -Itb \
	  $(LANES4_BUILD)/ispr_pkg.sv $(LANES4_RTL) $(wildcard tb/models/*.sv) tb/ispr_tb.sv > $(LANES4_BUILD)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(LANES4_BUILD)/build.log; exit 1; }

# Every run must end with BENCH PASS and print no RTL error.
bench-lanes4: $(LANES4_BUILD)/obj/Vispr_tb
	@set -e; for test in $(LANES4_RUNS); do \
	  log=$(LANES4_BUILD)/$$test.log; \
	  $< +test=$$test +period_ns=1 > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || grep -q '%Error' $$log; then \
	    grep -m3 -E '^ERROR|%Error|BENCH' $$log; echo "bench-lanes4: $$test failed, see $$log"; exit 1; \
	  fi; \
	  echo "bench-lanes4: $$test passed"; \
	done
