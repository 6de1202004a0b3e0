# Unit tests of ispr_ref and ispr_pred at both lane counts
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_pred
CC := gcc
CFLAGS := -O2 -std=c11 -Wall
JOBS := 4
SEED := 1

MODEL_SOURCES := ispr_tables.c ispr_predict.c
MODEL_OBJECTS := $(MODEL_SOURCES:%.c=$(BUILD)/model/%.o)

VERILATOR := verilator --cc --exe --build -j $(JOBS) --assert -Wno-fatal -Wno-WIDTH \
	-O2 --x-assign unique --x-initial unique

COMMON_RTL := $(ROOT)/rtl/ispr_clock_gate.sv $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv
PRED_RTL := $(ROOT)/rtl/ispr_pred_subst.sv $(ROOT)/rtl/ispr_pred_lane.sv $(ROOT)/rtl/ispr_pred.sv
REF_RTL := $(ROOT)/rtl/ispr_ref.sv $(ROOT)/rtl/ispr_sram_tp64x64.sv \
	$(ROOT)/tb/models/fakeregfile_64x64.sv ref_harness.sv

.PHONY: all pred ref chain xcheck pred4 pred2 ref4 ref2 chain4 chain2 xcheck4 xcheck2 synth clean

.SECONDARY:

all: pred ref chain xcheck

pred: pred4 pred2

ref: ref4 ref2

chain: chain4 chain2

xcheck: xcheck4 xcheck2

# The package is copied per lane count, so the committed one stays as it is.
$(BUILD)/lanes%/ispr_pkg.sv: $(ROOT)/rtl/ispr_pkg.sv
	mkdir -p $(dir $@)
	sed 's/localparam int LANES = [0-9]*;/localparam int LANES = $*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@

$(BUILD)/model/%.o: $(ROOT)/model/%.c $(ROOT)/model/ispr_model.h
	mkdir -p $(dir $@)
	$(CC) $(CFLAGS) -c $< -o $@

$(BUILD)/lanes%/pred/Vispr_pred: $(BUILD)/lanes%/ispr_pkg.sv $(PRED_RTL) $(COMMON_RTL) tb_pred.cpp $(MODEL_OBJECTS)
	$(VERILATOR) --Mdir $(dir $@) --top-module ispr_pred \
		-CFLAGS "-O2 -DLANES=$* -I$(ROOT)/model" -LDFLAGS "$(MODEL_OBJECTS)" \
		$(BUILD)/lanes$*/ispr_pkg.sv $(COMMON_RTL) $(PRED_RTL) $(CURDIR)/tb_pred.cpp

$(BUILD)/lanes%/ref/Vref_harness: $(BUILD)/lanes%/ispr_pkg.sv $(REF_RTL) $(COMMON_RTL) tb_ref.cpp ref_memory.h
	$(VERILATOR) --Mdir $(dir $@) --top-module ref_harness \
		-CFLAGS "-O2 -DLANES=$*" \
		$(BUILD)/lanes$*/ispr_pkg.sv $(COMMON_RTL) $(REF_RTL) $(CURDIR)/tb_ref.cpp

$(BUILD)/lanes%/chain/Vchain_harness: $(BUILD)/lanes%/ispr_pkg.sv $(REF_RTL) $(PRED_RTL) $(COMMON_RTL) chain_harness.sv tb_chain.cpp ref_memory.h $(MODEL_OBJECTS)
	$(VERILATOR) --Mdir $(dir $@) --top-module chain_harness \
		-CFLAGS "-O2 -DLANES=$* -I$(ROOT)/model" -LDFLAGS "$(MODEL_OBJECTS)" \
		$(BUILD)/lanes$*/ispr_pkg.sv $(COMMON_RTL) $(filter-out ref_harness.sv,$(REF_RTL)) $(PRED_RTL) \
		chain_harness.sv $(CURDIR)/tb_chain.cpp

pred4: $(BUILD)/lanes4/pred/Vispr_pred
	$< +seed=$(SEED)

pred2: $(BUILD)/lanes2/pred/Vispr_pred
	$< +seed=$(SEED)

chain4: $(BUILD)/lanes4/chain/Vchain_harness
	$< +seed=$(SEED)

chain2: $(BUILD)/lanes2/chain/Vchain_harness
	$< +seed=$(SEED)

# four-state run on Icarus
$(BUILD)/lanes%/xcheck/chain_x.vvp: $(BUILD)/lanes%/ispr_pkg.sv $(REF_RTL) $(PRED_RTL) $(COMMON_RTL) chain_harness.sv tb_chain_x.sv
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s tb_chain_x $(BUILD)/lanes$*/ispr_pkg.sv $(COMMON_RTL) \
		$(filter-out ref_harness.sv,$(REF_RTL)) $(PRED_RTL) chain_harness.sv tb_chain_x.sv

xcheck4: $(BUILD)/lanes4/xcheck/chain_x.vvp
	vvp -n $< +cycles=20000

xcheck2: $(BUILD)/lanes2/xcheck/chain_x.vvp
	vvp -n $< +cycles=20000

ref4: $(BUILD)/lanes4/ref/Vref_harness
	$< +seed=$(SEED)

ref2: $(BUILD)/lanes2/ref/Vref_harness
	$< +seed=$(SEED)

# Trial synthesis on the ASAP7 RVT cells at the SS corner
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_GROUPS := AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120
SYNTH_RTL := $(ROOT)/rtl/ispr_clock_gate.sv $(ROOT)/rtl/ispr_ref.sv $(PRED_RTL)

$(BUILD)/lib/cells.lib:
	mkdir -p $(dir $@)
	for group in $(LIB_GROUPS); do zcat $(LIB_DIR)/asap7sc7p5t_$$group.lib.gz > $(BUILD)/lib/$$group.lib; done
	cp $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $@

# one synthesis per unit: lane count and unit name
define synthesize
	yosys -q -l $(basename $@).log -p "\
		read_liberty -lib $(BUILD)/lib/cells.lib; \
		read_slang $(BUILD)/lanes$(1)/ispr_pkg.sv $(SYNTH_RTL) --top $(2); \
		synth -flatten -top $(2); \
		dfflibmap -liberty $(BUILD)/lib/cells.lib; \
		abc -D 1000 $(foreach group,$(LIB_GROUPS),-liberty $(BUILD)/lib/$(group).lib) -liberty $(BUILD)/lib/cells.lib; \
		opt_clean; \
		tee -o $@ stat $(foreach group,$(LIB_GROUPS),-liberty $(BUILD)/lib/$(group).lib) -liberty $(BUILD)/lib/cells.lib"
endef

$(BUILD)/lanes%/synth_ref.txt: $(BUILD)/lanes%/ispr_pkg.sv $(SYNTH_RTL) $(BUILD)/lib/cells.lib
	$(call synthesize,$*,ispr_ref)

$(BUILD)/lanes%/synth_pred.txt: $(BUILD)/lanes%/ispr_pkg.sv $(SYNTH_RTL) $(BUILD)/lib/cells.lib
	$(call synthesize,$*,ispr_pred)

synth: $(foreach lanes,4 2,$(BUILD)/lanes$(lanes)/synth_ref.txt $(BUILD)/lanes$(lanes)/synth_pred.txt)
	grep -H -E "cells$$|Chip area" $^

clean:
	rm -rf $(BUILD)
