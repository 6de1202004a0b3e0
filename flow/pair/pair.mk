# Synthesis and early checks of the ispr_pair level, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

include flow/pair/config.mk

.PHONY: pair_synth pair_early

pair_synth: $(PAIR_NETLIST)

# The settings go to Yosys in its own environment only, so that nothing of the
# pair leaks into the block's ORFS run.
$(PAIR_NETLIST): $(PAIR_DESIGN) $(PAIR_RTL) flow/pair/config.mk flow/pair/synth.tcl
	mkdir -p $(PAIR_WORK)
	env PAIR_TOP='$(PAIR_TOP)' PAIR_NETLIST='$(PAIR_NETLIST)' \
	  PAIR_RTL='$(PAIR_RTL)' PAIR_INCLUDE='$(PAIR_INCLUDE)' \
	  PAIR_BLACKBOXES='$(PAIR_BLACKBOXES)' PAIR_LIBERTY='$(PAIR_LIBERTY)' \
	  PAIR_BLOCK_CELLS='$(PAIR_BLOCK_CELLS)' \
	  PAIR_TIEHI='$(PAIR_TIEHI)' PAIR_TIELO='$(PAIR_TIELO)' \
	  yosys -q -l $(PAIR_WORK)/synth.log -c flow/pair/synth.tcl

pair_early: $(PAIR_NETLIST)
	$(SIGNOFF) run $(PAIR_SIGNOFF) --early $(PAIR_NETLIST) --out build/signoff/early-pair
