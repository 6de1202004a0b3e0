# Unit tests of the forward and inverse DST-VII units at four and two lanes
SHELL := /bin/bash
ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit_dst
RTL := $(ROOT)/rtl
MODEL := $(ROOT)/model
HERE := $(abspath .)
SEEDS ?= 1 2 3
PIECES ?= 2000
VERILATOR ?= verilator
VFLAGS := --cc --exe --build --assert -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -j 4 \
  -CFLAGS "-O1 -std=c++17 -I$(MODEL)"

DST_RTL := $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv $(RTL)/ispr_clock_gate.sv $(RTL)/ispr_dst_csa.sv \
  $(RTL)/ispr_dst_adder.sv $(RTL)/ispr_dst_pass.sv $(RTL)/ispr_dst_transpose.sv $(RTL)/ispr_dst_core.sv \
  $(RTL)/ispr_fdst.sv $(RTL)/ispr_idst.sv
MODEL_SOURCES := ispr_tables.c ispr_predict.c ispr_transform.c ispr_candidate.c

UNITS := fdst idst
LANE_COUNTS := 4 2
BINARIES := $(foreach l,$(LANE_COUNTS),$(foreach u,$(UNITS),$(OUT)/lanes$(l)/tb_$(u)))

.PHONY: all test replay break synth clean
.SECONDARY:

RESULTS := $(OUT)/results.txt

# every check that passes leaves a line in RESULTS, a failing one stops make
all:
	mkdir -p $(OUT)
	rm -f $(RESULTS)
	$(MAKE) test replay break
	echo "$$(grep -c . $(RESULTS)) passed, 0 failed"

$(OUT)/model/libispr_model.a: $(addprefix $(MODEL)/,$(MODEL_SOURCES) ispr_model.h)
	mkdir -p $(dir $@)
	cd $(dir $@) && for f in $(MODEL_SOURCES); do gcc -O2 -std=c11 -Wall -c $(MODEL)/$$f || exit 1; done
	ar rcs $@ $(addprefix $(OUT)/model/,$(MODEL_SOURCES:.c=.o))

# package copies, one per lane count
$(OUT)/lanes%/ispr_pkg.sv: $(RTL)/ispr_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/localparam int LANES = [0-9]+;/localparam int LANES = $*;/' $< > $@
	grep -q 'LANES = $*;' $@

$(OUT)/lanes%/tb_fdst: $(OUT)/lanes%/ispr_pkg.sv $(DST_RTL) $(HERE)/tb_dst_top.sv $(HERE)/tb_dst.cpp $(OUT)/model/libispr_model.a
	$(VERILATOR) $(VFLAGS) --Mdir $(OUT)/lanes$*/obj_fdst --top-module tb_dst_top -GFORWARD=1 \
	  -CFLAGS "-DFORWARD=1 -DLANES=$*" -LDFLAGS "$(OUT)/model/libispr_model.a" -o $@ \
	  $(OUT)/lanes$*/ispr_pkg.sv $(DST_RTL) $(HERE)/tb_dst_top.sv $(HERE)/tb_dst.cpp > $(OUT)/lanes$*/build_fdst.log 2>&1 \
	  || { tail -20 $(OUT)/lanes$*/build_fdst.log; exit 1; }

$(OUT)/lanes%/tb_idst: $(OUT)/lanes%/ispr_pkg.sv $(DST_RTL) $(HERE)/tb_dst_top.sv $(HERE)/tb_dst.cpp $(OUT)/model/libispr_model.a
	$(VERILATOR) $(VFLAGS) --Mdir $(OUT)/lanes$*/obj_idst --top-module tb_dst_top -GFORWARD=0 \
	  -CFLAGS "-DFORWARD=0 -DLANES=$*" -LDFLAGS "$(OUT)/model/libispr_model.a" -o $@ \
	  $(OUT)/lanes$*/ispr_pkg.sv $(DST_RTL) $(HERE)/tb_dst_top.sv $(HERE)/tb_dst.cpp > $(OUT)/lanes$*/build_idst.log 2>&1 \
	  || { tail -20 $(OUT)/lanes$*/build_idst.log; exit 1; }

# Every run must end in its PASS line with no assertion message. The last run
# of each unit resets it eight times in the middle of a piece.
test: $(BINARIES)
	set -e; for lanes in $(LANE_COUNTS); do for unit in $(UNITS); do for seed in $(SEEDS); do \
	  log=$(OUT)/lanes$$lanes/$${unit}_seed$$seed.log; \
	  $(OUT)/lanes$$lanes/tb_$$unit +seed=$$seed +pieces=$(PIECES) > $$log 2>&1 || true; \
	  grep -q "^PASS $$unit" $$log && ! grep -q 'Assertion failed' $$log \
	    || { tail -20 $$log; echo "$$unit lanes $$lanes seed $$seed failed"; exit 1; }; \
	  grep -E "^$$unit lanes" $$log; \
	  echo "test $$unit lanes $$lanes seed $$seed" >> $(RESULTS); \
	done; \
	  log=$(OUT)/lanes$$lanes/$${unit}_resets.log; \
	  $(OUT)/lanes$$lanes/tb_$$unit +seed=4 +pieces=$(PIECES) +resets=8 > $$log 2>&1 || true; \
	  grep -q "^PASS $$unit" $$log && ! grep -q 'Assertion failed' $$log \
	    || { tail -20 $$log; echo "$$unit lanes $$lanes with resets failed"; exit 1; }; \
	  grep -E "^$$unit lanes.*resets" $$log; \
	  echo "test $$unit lanes $$lanes resets" >> $(RESULTS); \
	done; done

# The same stimulus in Icarus, four-state: no unknown output after reset.
replay: $(BINARIES)
	set -e; for lanes in $(LANE_COUNTS); do for unit in $(UNITS); do \
	  dir=$(OUT)/lanes$$lanes; forward=$$([ $$unit = fdst ] && echo 1 || echo 0); \
	  $$dir/tb_$$unit +seed=11 +pieces=80 +dump=$$dir/$${unit}_cycles.txt > $$dir/$${unit}_dump.log 2>&1 \
	    || { tail -5 $$dir/$${unit}_dump.log; exit 1; }; \
	  iverilog -g2012 -P tb_dst_replay.FORWARD=$$forward -s tb_dst_replay -o $$dir/replay_$$unit.vvp \
	    $$dir/ispr_pkg.sv $(DST_RTL) $(HERE)/tb_dst_replay.sv > $$dir/replay_$${unit}_build.log 2>&1 \
	    || { tail -20 $$dir/replay_$${unit}_build.log; exit 1; }; \
	  vvp -n $$dir/replay_$$unit.vvp +vectors=$$dir/$${unit}_cycles.txt > $$dir/replay_$$unit.log 2>&1 || true; \
	  grep -q '^PASS replay' $$dir/replay_$$unit.log || { tail -10 $$dir/replay_$$unit.log; echo "replay $$unit lanes $$lanes failed"; exit 1; }; \
	  echo "lanes $$lanes $$(grep '^replay' $$dir/replay_$$unit.log)"; \
	  echo "replay $$unit lanes $$lanes" >> $(RESULTS); \
	done; done

# A piece sent one cycle early must trip the one-piece assertion of a pass engine.
break: $(BINARIES)
	set -e; for lanes in $(LANE_COUNTS); do for unit in $(UNITS); do \
	  log=$(OUT)/lanes$$lanes/$${unit}_early.log; \
	  $(OUT)/lanes$$lanes/tb_$$unit +seed=7 +pieces=200 +early=1 > $$log 2>&1 || true; \
	  grep -q 'Assertion failed.*ispr_dst_pass' $$log \
	    || { tail -20 $$log; echo "$$unit lanes $$lanes: early piece not caught"; exit 1; }; \
	  echo "$$unit lanes $$lanes: early piece caught by the engine assertion"; \
	  echo "break $$unit lanes $$lanes" >> $(RESULTS); \
	done; done

# Quick synthesis on the ASAP7 SS libraries (RVT, or VT=L), cells and flops per unit
VT ?= R
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_KINDS := SIMPLE AO OA INVBUF

$(OUT)/lib/%_SS.lib:
	mkdir -p $(dir $@)
	kind=$$(echo $* | cut -d_ -f1); vt=$$(echo $* | cut -d_ -f2); \
	src=$$(ls $(PLATFORM_LIB)/asap7sc7p5t_$${kind}_$${vt}_SS_nldm_*.lib* | head -1); \
	case $$src in *.gz) zcat $$src > $@ ;; *) cp $$src $@ ;; esac

LIBS := $(foreach k,$(LIB_KINDS) SEQ,$(OUT)/lib/$(k)_$(VT)VT_SS.lib) $(OUT)/lib/SEQ_RVT_SS.lib

synth: $(LIBS) $(OUT)/lanes4/ispr_pkg.sv $(OUT)/lanes2/ispr_pkg.sv
	set -e; for lanes in $(LANE_COUNTS); do for unit in $(UNITS); do \
	  log=$(OUT)/synth/$${unit}_lanes$${lanes}_$(VT).log; mkdir -p $(OUT)/synth; \
	  RTL=$(RTL) LIB=$(OUT)/lib VT=$(VT) TOP=ispr_$$unit PKG=$(OUT)/lanes$$lanes/ispr_pkg.sv \
	    OUT=$(OUT)/synth/$${unit}_lanes$${lanes}_$(VT).v yosys -q -c $(HERE)/synth.tcl -l $$log > /dev/null \
	    || { tail -20 $$log; exit 1; }; \
	  echo "$$unit lanes $$lanes $(VT)VT: $$(grep -E ' cells$$' $$log | tail -1 | awk '{print $$1}') cells," \
	    "$$(grep -E 'DFFHQ' $$log | tail -1 | awk '{print $$1}') flops, area $$(grep 'Chip area' $$log | tail -1 | awk '{print $$NF}') um2," \
	    "worst path $$(grep 'Delay =' $$log | tail -1 | sed -E 's/.*Delay = +([0-9.]+) ps.*/\1/') ps"; \
	done; done

clean:
	rm -rf $(OUT)/lanes4 $(OUT)/lanes2 $(OUT)/model $(OUT)/synth $(OUT)/lib
