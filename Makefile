ELASTIC_DEPTH ?= 12
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
SIGNOFF_CONFIG = signoff/lateen_bmp.toml

.PHONY: pictures all test bench mutants coverage early check-floorplan signoff own-checks vt-share ir-sources current-map pin-table pin-table-check current-table liberty-table cases clean

all: place

# A committed file stands in the rules by the hash of its content, which is rewritten only when the
# content changes, so a fresh checkout with new file dates redoes no stage.
CONTENT_DIR = $(BUILD)/content
inputs = $(filter $(BUILD)/%,$(1)) $(patsubst %,$(CONTENT_DIR)/%.sha256,$(filter-out $(BUILD)/%,$(1)))

$(CONTENT_DIR)/%.sha256: %
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/synth.mk
include tools/pnr.mk
include tools/views.mk
include tools/sim.mk
include tools/sim_loop.mk
include tools/sim_scan.mk
include tools/sim_reset.mk
include tools/gray.mk
include tools/toptrial.mk

# regenerate the bench cases from the reference model
cases:
	python3 model/lateen_model.py --out tests/cases

# sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/coverage

early: $(PNR_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PNR_PLACED_DEF) --out $(BUILD)/signoff/early

test: bench sim-loop sim-unit sim-random-sync mutants coverage place pnr-gate equiv-placed early check-floorplan

# own checks on the final layout
vt-share: $(PNR_FINAL_DEF)
	python3 flow/vt_share.py $(PNR_FINAL_DEF) --slvt-limit 28

# feed points for IR analysis, at the top's M8 straps (Lateen-BMP interface, section Power)
IR_SOURCES = signoff/lateen_bmp.sources.toml
IR_SOURCE_ARGS = --pitch 21.6 --offset VDD=5.4 --offset VSS=16.2
ir-sources: $(PNR_DIR)/5_grid.def
	python3 flow/ir_sources.py --def $(PNR_DIR)/5_grid.def $(IR_SOURCE_ARGS) --out $(IR_SOURCES)

# the committed feed points must match the grid just built
ir-sources-check: $(PNR_DIR)/5_grid.def
	python3 flow/ir_sources.py --def $(PNR_DIR)/5_grid.def $(IR_SOURCE_ARGS) --out $(BUILD)/ir_sources.toml
	diff -q $(IR_SOURCES) $(BUILD)/ir_sources.toml

# supply current per 27 um tile for the top, from sign-off's power per instance
current-map: $(PNR_FINAL_DEF)
	python3 flow/current_map.py --def $(PNR_FINAL_DEF) --power $(BUILD)/signoff/full/power/instances.tsv \
	  --volts 0.7 --tile 27 --lef $(PNR_PLATFORM)/lef/fakeram_256x128.lef --lef $(PNR_PLATFORM)/lef/fakeram7_64x256.lef \
	  --macro-mw fakeram_256x128=8.0 --macro-mw fakeram7_64x256=6.0 > $(FINAL_DIR)/lateen_bmp.current.txt
	@head -n 1 $(FINAL_DIR)/lateen_bmp.current.txt

# Generated parts of the integration notes. They name no prerequisite, so that they never start a
# layout stage: build the layout first, then run them.
PIN_TABLE = doc/pins.rst
CURRENT_TABLE = doc/current.rst
pin-table:
	python3 flow/pin_table.py --def $(PNR_FINAL_DEF) --out $(PIN_TABLE)

# the committed pin table must match the routed DEF
pin-table-check:
	python3 flow/pin_table.py --def $(PNR_FINAL_DEF) --out $(PIN_TABLE) --check

current-table:
	python3 flow/current_table.py --map $(FINAL_DIR)/lateen_bmp.current.txt --out $(CURRENT_TABLE)

# the integration notes' tables of the committed Liberty models
liberty-table:
	python3 flow/liberty_table.py views

# the power of the last whole sign-off run by class and unit, into the manual
POWER_TABLE = doc/power.rst
POWER_TABLE_ARGS = --power $(BUILD)/signoff/full/power/instances.tsv --netlist $(PNR_FINAL_NETLIST) \
  --synth $(SYNTH_DIR)/lateen_bmp.v --out $(POWER_TABLE) $(if $(POWER_RUN),--run "$(POWER_RUN)")
# the run's name for the text, e.g. POWER_RUN="the whole sign-off run of commit b8cf49f"
POWER_RUN ?=
.PHONY: power-table power-table-check
power-table:
	python3 flow/power_table.py $(POWER_TABLE_ARGS)

# the committed breakdown must match the run
power-table-check:
	python3 flow/power_table.py $(POWER_TABLE_ARGS) --check

# hold cells by the endpoints they delay
.PHONY: hold-cells
hold-cells: $(PNR_FINAL_DEF)
	python3 flow/hold_cells.py $(PNR_FINAL_DEF) $(foreach tag,$(PNR_VT_TAGS),--lef $(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  | tee $(PNR_DIR)/hold_cells.txt

# the shapes at each M4 marker of the last whole sign-off run, and a cut of the layout at one
DRC_MARKERS ?= $(BUILD)/signoff/full/drc/violations.txt
DRC_RULES ?= M4.S.2 M4.W.5
.PHONY: drc-trace
drc-trace: $(PNR_FINAL_GDS)
	python3 flow/drc_trace.py --markers $(DRC_MARKERS) --gds $(PNR_FINAL_GDS) --def $(PNR_FINAL_DEF) \
	  $(foreach macro,$(PNR_MACROS),--lef $(PNR_PLATFORM)/lef/$(macro).lef) $(foreach rule,$(DRC_RULES),--rule $(rule)) \
	  | tee $(PNR_DIR)/drc_trace.txt | tail -n 1

# A failing own check that signoff/pending lists by its name is reported and does not stop the run.
OWN_CHECKS = ir-sources-check check-floorplan clock-report clock-sinks gray-report vt-share sim-scan sim-reset sim-reset-netlist
own-checks:
	@mkdir -p $(BUILD)/signoff/own
	@status=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/own/$$check.log 2>&1; then echo "$$check: pass"; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then echo "$$check: FAIL, listed in signoff/pending"; \
	  else echo "$$check: FAIL, see $(BUILD)/signoff/own/$$check.log"; status=1; fi; \
	done; exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv; --release compares with it, so it takes a run of its own
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

# From a clean checkout: the layout to GDS, its extraction and views, sign-off, then the own checks.
# The extraction is named, because the views take a SPEF that is already there as it stands.
signoff:
	$(MAKE) pnr-gds pnr-finish views electrical-gate
	mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full; \
	  echo $$? > $(BUILD)/signoff/full.status
	$(MAKE) current-map
	$(MAKE) own-checks
	@exit $$(cat $(BUILD)/signoff/full.status)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/signoff $(BUILD)/sim

# the layout pictures in runs/, scaled down from the flow's own
pictures: $(PNR_FINAL_PICTURE) $(PNR_DIR)/7_place.png
	convert $(PNR_FINAL_PICTURE) -resize 640x640 -colors 64 runs/lateen_bmp_routed.png
	convert $(PNR_DIR)/7_place.png -resize 640x640 -colors 64 runs/lateen_bmp_placed.png
