ELASTIC_DEPTH ?= 6
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
SIGNOFF_CONFIG = signoff/lateen_bmp.toml

.PHONY: all test bench mutants early check-floorplan signoff cases clean

all: place

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk

# regenerate the bench cases from the reference model
cases:
	python3 model/lateen_model.py --out tests/cases

# sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

early: $(PNR_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_PLACED_DEF) --out $(BUILD)/signoff/early

test: bench mutants place pnr-gate equiv-placed early check-floorplan

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff $(BUILD)/sim
