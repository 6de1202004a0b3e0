# Elbeuf-ISPR build: model, cases, benches, flow stages and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
SIGNOFF ?= signoff

.PHONY: all model cases selftest bench bench-ispr bench-pair xcheck early ci signoff clean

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
	$(SIGNOFF) run signoff/ispr.toml --only lock,design,bench --out $(BUILD)/signoff/bench-ispr

bench-pair:
	$(SIGNOFF) run signoff/ispr_pair.toml --only lock,design,bench --out $(BUILD)/signoff/bench-pair

# four-state simulation: no control output unknown after reset
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck

include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
