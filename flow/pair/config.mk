# Settings of the ispr_pair level, read by flow/pair/pair.mk

PAIR_TOP := ispr_pair
PAIR_WORK := build/pair
PAIR_NETLIST := $(PAIR_WORK)/ispr_pair_synth.v
PAIR_SIGNOFF := signoff/ispr_pair.toml

# sources
# The file list comes from the design description, so synthesis reads the
# same files as signoff.
PAIR_DESIGN := designs/ispr_pair.json
PAIR_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PAIR_DESIGN))
PAIR_INCLUDE := rtl

# Both ispr instances stay black boxes until the block has a layout and views.
PAIR_BLACKBOXES := ispr

# cells
PAIR_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PAIR_LIBERTY := $(PAIR_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(PAIR_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(PAIR_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(PAIR_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# Cells that the block's RTL instantiates (the RVT clock gate and the SRAM
# macros). They are read as black boxes so that the block's RTL is still
# checked all the way down.
PAIR_BLOCK_CELLS := $(PAIR_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(PAIR_LIB_DIR)/fakeregfile_64x64.lib \
  $(PAIR_LIB_DIR)/fakeram7_128x64.lib \
  $(PAIR_LIB_DIR)/fakeregfile_128x64.lib

PAIR_TIEHI := TIEHIx1_ASAP7_75t_L H
PAIR_TIELO := TIELOx1_ASAP7_75t_L L
