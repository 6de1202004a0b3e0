# Unit tests of the AXI4-Lite slave and the result port
SHELL := /bin/bash
ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit_axi
RTL := $(ROOT)/rtl
HERE := $(abspath .)
SEEDS ?= 1 2 3 4
CYCLES ?= 200000
VERILATOR ?= verilator
VFLAGS := --binary --timing --assert --sched-zero-delay -Wall -Wno-fatal -Wno-UNUSEDPARAM \
          -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-INITIALDLY -j 4
FLOW_HOME ?= /opt/orfs/flow
LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

AXI_RTL := $(RTL)/ispr_reset_sync.sv $(RTL)/ispr_axi.sv
RESULT_RTL := $(RTL)/ispr_reset_sync.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
              $(RTL)/ispr_clock_gate.sv $(RTL)/ispr_result.sv

# A run passes when it prints PASS and no assertion or checker message.
define check_log
grep -q '^PASS$$' $(1) && ! grep -q '^ERROR\|%Error\|Assertion failed\|^FAIL' $(1) \
  || { tail -30 $(1); echo "$(2) failed"; exit 1; }
endef

.PHONY: all axi result icarus synth clean
.SECONDARY:

all: axi result icarus synth

# package copies, one per lane count
$(OUT)/lanes%/ispr_pkg.sv: $(RTL)/ispr_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/localparam int LANES = [0-9]+;/localparam int LANES = $*;/' $< > $@
	grep -q 'LANES = $*;' $@

$(OUT)/lanes%/axi_tb: $(OUT)/lanes%/ispr_pkg.sv $(AXI_RTL) $(HERE)/tb_ispr_axi.sv
	$(VERILATOR) $(VFLAGS) --Mdir $(OUT)/lanes$*/axi_obj --top-module tb_ispr_axi -o $@ \
	  $(OUT)/lanes$*/ispr_pkg.sv $(AXI_RTL) $(HERE)/tb_ispr_axi.sv > $(OUT)/lanes$*/axi_build.log 2>&1

$(OUT)/lanes%/result_tb: $(OUT)/lanes%/ispr_pkg.sv $(RESULT_RTL) $(HERE)/tb_ispr_result.sv
	$(VERILATOR) $(VFLAGS) --Mdir $(OUT)/lanes$*/result_obj --top-module tb_ispr_result -o $@ \
	  $(OUT)/lanes$*/ispr_pkg.sv $(RESULT_RTL) $(HERE)/tb_ispr_result.sv > $(OUT)/lanes$*/result_build.log 2>&1

axi: $(OUT)/lanes4/axi_tb $(OUT)/lanes2/axi_tb
	@set -e; for lanes in 4 2; do \
	  for seed in $(SEEDS); do \
	    log=$(OUT)/lanes$$lanes/axi_seed$$seed.log; \
	    $(OUT)/lanes$$lanes/axi_tb +seed=$$seed +cycles=$(CYCLES) > $$log 2>&1 || true; \
	    $(call check_log,$$log,axi lanes $$lanes seed $$seed); \
	    echo "axi lanes $$lanes seed $$seed: $$(grep '^reads' $$log)"; \
	  done; \
	done

# The second result run feeds beats during stall on purpose, and the
# unit's own assertion must catch it.
result: $(OUT)/lanes4/result_tb $(OUT)/lanes2/result_tb
	@set -e; for lanes in 4 2; do \
	  for seed in $(SEEDS); do \
	    log=$(OUT)/lanes$$lanes/result_seed$$seed.log; \
	    $(OUT)/lanes$$lanes/result_tb +seed=$$seed +cycles=$(CYCLES) > $$log 2>&1 || true; \
	    $(call check_log,$$log,result lanes $$lanes seed $$seed); \
	    echo "result lanes $$lanes seed $$seed: $$(grep '^beats' $$log)"; \
	  done; \
	done
	@log=$(OUT)/lanes4/result_unmasked.log; \
	$(OUT)/lanes4/result_tb +seed=1 +cycles=20000 +unmasked > $$log 2>&1 || true; \
	grep -q 'result beat arrived during stall' $$log \
	  || { tail -30 $$log; echo "result assertion did not fire"; exit 1; }; \
	echo "result with unmasked in_valid: assertion fired as expected"

# four-state runs: no handshake output or error bit unknown after reset
icarus: $(OUT)/lanes4/ispr_pkg.sv
	iverilog -g2012 -o $(OUT)/lanes4/axi.vvp $(OUT)/lanes4/ispr_pkg.sv $(AXI_RTL) $(HERE)/tb_ispr_axi.sv \
	  > $(OUT)/lanes4/axi_icarus_build.log 2>&1
	iverilog -g2012 -o $(OUT)/lanes4/result.vvp $(OUT)/lanes4/ispr_pkg.sv $(RESULT_RTL) $(HERE)/tb_ispr_result.sv \
	  > $(OUT)/lanes4/result_icarus_build.log 2>&1
	@set -e; \
	log=$(OUT)/lanes4/axi_icarus.log; \
	vvp -n $(OUT)/lanes4/axi.vvp +seed=11 +cycles=60000 > $$log 2>&1 || true; \
	$(call check_log,$$log,axi icarus); \
	echo "axi icarus: $$(grep '^reads' $$log)"; \
	log=$(OUT)/lanes4/result_icarus.log; \
	vvp -n $(OUT)/lanes4/result.vvp +seed=11 +cycles=60000 > $$log 2>&1 || true; \
	$(call check_log,$$log,result icarus); \
	echo "result icarus: $$(grep '^beats' $$log)"

# cell counts, generic and mapped on the LVT SS libraries
synth: $(OUT)/lanes4/ispr_pkg.sv
	cd $(OUT) && yosys -q -l axi_synth.log -p "read_slang --ignore-assertions $(OUT)/lanes4/ispr_pkg.sv $(RTL)/ispr_axi.sv; \
	  synth -flatten -top ispr_axi; tee -o axi_stat.txt stat; \
	  dfflibmap -liberty $(LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	  abc -liberty $(LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -liberty $(LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	      -liberty $(LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz -liberty $(LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	      -liberty $(LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz; \
	  tee -o axi_mapped.txt stat"
	cd $(OUT) && yosys -q -l result_synth.log -p "read_slang --ignore-assertions --blackboxed-module ICGx1_ASAP7_75t_R \
	  $(OUT)/lanes4/ispr_pkg.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(RTL)/ispr_clock_gate.sv $(RTL)/ispr_result.sv; \
	  synth -flatten -top ispr_result; tee -o result_stat.txt stat"
	@echo "ispr_axi: $$(grep -E '^ +[0-9]+ cells' $(OUT)/axi_stat.txt | head -1 | awk '{print $$1}') generic cells, \
	$$(grep -E '^ +[0-9]+ cells' $(OUT)/axi_mapped.txt | head -1 | awk '{print $$1}') ASAP7 cells"
	@echo "ispr_result: $$(grep -E '^ +[0-9]+ cells' $(OUT)/result_stat.txt | head -1 | awk '{print $$1}') generic cells"

clean:
	rm -rf $(OUT)/lanes4 $(OUT)/lanes2 $(OUT)/*_stat.txt $(OUT)/*_mapped.txt $(OUT)/*_synth.log
