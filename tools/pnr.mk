BUILD ?= build
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/lateen_bmp.v
PNR_SDC ?= constraints/lateen_bmp.flow.sdc
PNR_PLACED_DEF = $(PNR_DIR)/7_place.def
PNR_PLACED_NETLIST = $(PNR_DIR)/lateen_bmp.v
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 4

LAYPNR ?= laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit
PNR_OPENROAD ?= openroad -no_init -no_splash -exit
PNR_ENV = PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC)
PNR_COMMON = flow/common.tcl flow/settings.tcl

# stage, script, input
define pnr_stage
$(PNR_DIR)/$(1).odb: $(call inputs,flow/$(2).tcl $(PNR_COMMON) $(3))
	@mkdir -p $(PNR_DIR)
	@start=$$$$(date +%s); \
	$$(PNR_ENV) $$(LAYPNR) -log $(PNR_DIR)/$(1).log flow/$(2).tcl > /dev/null || \
	  { tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(PNR_DIR)/$(1).time
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(PNR_NETLIST)))
$(eval $(call pnr_stage,2_macros,macros,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pins,pins,$(PNR_DIR)/2_macros.odb))
$(eval $(call pnr_stage,4_taps,taps,$(PNR_DIR)/3_pins.odb))
$(eval $(call pnr_stage,5_grid,pdn,$(PNR_DIR)/4_taps.odb))
$(eval $(call pnr_stage,6_scan,scan_swap,$(PNR_DIR)/5_grid.odb))
$(eval $(call pnr_stage,7_place,place,$(PNR_DIR)/6_scan.odb flow/scan_stitch.tcl $(PNR_SDC)))

$(PNR_PLACED_DEF) $(PNR_PLACED_NETLIST): $(PNR_DIR)/7_place.odb

$(PNR_DIR)/7_place.png: $(call inputs,flow/picture.tcl $(PNR_DIR)/7_place.odb)
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) $(PNR_OPENROAD) flow/picture.tcl > $(PNR_DIR)/7_place_picture.log 2>&1

.PHONY: place check-floorplan pnr pnr-gate pnr-floorplan pnr-macros pnr-pins pnr-taps pnr-grid pnr-scan pnr-place pnr-picture pnr-check pnr-clean
place: pnr-place
check-floorplan: pnr-check
pnr: pnr-place pnr-picture pnr-check
pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-macros: $(PNR_DIR)/2_macros.odb
pnr-pins: $(PNR_DIR)/3_pins.odb
pnr-taps: $(PNR_DIR)/4_taps.odb
pnr-grid: $(PNR_DIR)/5_grid.odb
pnr-scan: $(PNR_DIR)/6_scan.odb
pnr-place: $(PNR_DIR)/7_place.odb
pnr-picture: $(PNR_DIR)/7_place.png

# the placed design under the strict run mode: an SDC object that matches nothing stops it, and it ends
# on legal placement, a whole grid, clocked registers and timed endpoints
pnr-gate: $(call inputs,$(PNR_DIR)/7_place.odb flow/gate.tcl)
	$(PNR_ENV) $(LAYPNR) --no-guess -log $(PNR_DIR)/gate.log flow/gate.tcl > /dev/null || \
	  { grep -E "ERROR|Check|run ends|unconnected" $(PNR_DIR)/gate.log | tail -n 20; exit 1; }
	@grep "run ends" $(PNR_DIR)/gate.log

pnr-check: $(PNR_DIR)/7_place.odb
	python3 flow/check_floorplan.py --platform $(PNR_PLATFORM) $(PNR_DIR)/7_place.def

pnr-clean:
	rm -rf $(PNR_DIR)

# clock tree, routing and final views
FINAL_DIR ?= $(BUILD)/final
PNR_ROUTE_THREADS ?= 8
PNR_FINAL_ENV = $(PNR_ENV) FINAL_DIR=$(FINAL_DIR)
PNR_FINAL_DEF = $(FINAL_DIR)/lateen_bmp.def
PNR_FINAL_NETLIST = $(FINAL_DIR)/lateen_bmp.v
PNR_FINAL_SPEF = $(FINAL_DIR)/lateen_bmp.spef
PNR_FINAL_GDS = $(FINAL_DIR)/lateen_bmp.gds
PNR_FINAL_PICTURE = $(FINAL_DIR)/lateen_bmp.png
PNR_LATE_COMMON = $(PNR_COMMON) flow/corners.tcl

# stage, script, inputs, threads, target; the time file also takes the peak memory from the log
define pnr_late_stage
$(5): $(call inputs,flow/$(2).tcl $(PNR_LATE_COMMON) $(3) $(PNR_SDC))
	@mkdir -p $(PNR_DIR) $(FINAL_DIR)
	@start=$$$$(date +%s); \
	$$(PNR_FINAL_ENV) laypnr -threads $(4) -no_init -no_splash -exit -log $(PNR_DIR)/$(1).log flow/$(2).tcl > /dev/null || \
	  { tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }; \
	peak=$$$$(grep -o "peak [0-9]* MB" $(PNR_DIR)/$(1).log | sort -k2 -n | tail -n 1); \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s, $$$$peak" | tee $(PNR_DIR)/$(1).time
endef

$(eval $(call pnr_late_stage,8_cts,cts,$(PNR_DIR)/7_place.odb $(PNR_DIR)/7_place.chains flow/scan_restitch.tcl,$(PNR_THREADS),$(PNR_DIR)/8_cts.odb))
$(eval $(call pnr_late_stage,9_groute,groute,$(PNR_DIR)/8_cts.odb,$(PNR_THREADS),$(PNR_DIR)/9_groute.odb))
$(eval $(call pnr_late_stage,10_droute,droute,$(PNR_DIR)/9_groute.odb,$(PNR_ROUTE_THREADS),$(PNR_DIR)/10_droute.odb))
$(eval $(call pnr_late_stage,10_eco,eco,$(PNR_DIR)/10_droute.odb,$(PNR_ROUTE_THREADS),$(PNR_DIR)/10_eco.odb))
$(eval $(call pnr_late_stage,11_finish,finish,$(PNR_DIR)/10_eco.odb,$(PNR_THREADS),$(PNR_FINAL_SPEF)))

$(PNR_DIR)/7_place.chains: $(PNR_DIR)/7_place.odb
$(PNR_DIR)/8_cts.chains: $(PNR_DIR)/8_cts.odb
$(PNR_FINAL_DEF) $(PNR_FINAL_NETLIST): $(PNR_DIR)/10_eco.odb

# The technology lists its LEFs relative to the DEF's folder, so the script is given them in full.
PNR_VT_TAGS ?= L R SL
PNR_MACROS := $(shell sed -n 's/^set macro_[a-z]*_master //p' flow/settings.tcl)
PNR_GDS_LEFS = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(PNR_VT_TAGS),$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(PNR_MACROS),$(PNR_PLATFORM)/lef/$(macro).lef)
PNR_GDS_CELLS = $(foreach tag,$(PNR_VT_TAGS),$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(PNR_FINAL_GDS): $(call inputs,flow/gds.py $(PNR_FINAL_DEF))
	python3 flow/gds.py --def $(PNR_FINAL_DEF) --tech $(PNR_PLATFORM)/KLayout/asap7.lyt --top lateen_bmp \
	  $(foreach lef,$(PNR_GDS_LEFS),--lef $(lef)) $(foreach gds,$(PNR_GDS_CELLS),--gds $(gds)) \
	  $(foreach macro,$(PNR_MACROS),--black-box $(macro)) --out $@ > $(PNR_DIR)/gds.log 2>&1 || \
	  { tail -n 20 $(PNR_DIR)/gds.log; exit 1; }
	@tail -n 1 $(PNR_DIR)/gds.log

$(PNR_FINAL_PICTURE): $(call inputs,flow/final_picture.tcl $(PNR_FINAL_DEF))
	QT_QPA_PLATFORM=offscreen $(PNR_FINAL_ENV) $(PNR_OPENROAD) flow/final_picture.tcl > $(PNR_DIR)/final_picture.log 2>&1

# limits and stage may be given on the command line, e.g. CLOCK_SKEW_LIMIT=20
CLOCK_STAGE ?= 10_eco
CLOCK_SPEF ?= $(if $(filter 10_eco,$(CLOCK_STAGE)),$(PNR_FINAL_SPEF))
CLOCK_INSERTION_LIMIT ?=
CLOCK_SKEW_LIMIT ?=

.PHONY: pnr-cts pnr-groute pnr-route pnr-eco pnr-finish pnr-gds clock-report clock-sinks electrical-gate final
pnr-cts: $(PNR_DIR)/8_cts.odb
pnr-groute: $(PNR_DIR)/9_groute.odb
pnr-route: $(PNR_DIR)/10_droute.odb
pnr-eco: $(PNR_DIR)/10_eco.odb
pnr-finish: $(PNR_FINAL_SPEF)
pnr-gds: $(PNR_FINAL_GDS) $(PNR_FINAL_PICTURE)

clock-report: $(PNR_DIR)/$(CLOCK_STAGE).odb $(CLOCK_SPEF)
	$(PNR_FINAL_ENV) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit \
	  -log $(PNR_DIR)/clock_report.log flow/clock_report.tcl > /dev/null; status=$$?; \
	  sed -n '/^clock trees of/,$$p' $(PNR_DIR)/clock_report.log | tee $(PNR_DIR)/clock_report.txt; exit $$status

# the same trees over every sink, the SRAM clock pins included
clock-sinks: $(PNR_DIR)/$(CLOCK_STAGE).odb $(CLOCK_SPEF)
	$(PNR_FINAL_ENV) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_SINKS=every laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit \
	  -log $(PNR_DIR)/clock_sinks.log flow/clock_report.tcl > /dev/null; status=$$?; \
	  sed -n '/^clock trees of/,$$p' $(PNR_DIR)/clock_sinks.log | tee $(PNR_DIR)/clock_sinks.txt; exit $$status

# the routed block at SS against the library's slew, capacitance and fanout limits; sign-off waits on it
electrical-gate: $(PNR_DIR)/10_eco.odb $(PNR_FINAL_SPEF)
	$(PNR_FINAL_ENV) laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(PNR_DIR)/electrical_gate.log \
	  flow/electrical_gate.tcl > /dev/null; status=$$?; \
	  sed -n '/pins over the limit/p;/electrical gate/p' $(PNR_DIR)/electrical_gate.log; exit $$status

final: pnr-cts pnr-groute pnr-route pnr-finish pnr-gds clock-report electrical-gate

# each endpoint that a hold cell delays, with its launch, both leaves and their skew at FF in func
.PHONY: hold-trace
hold-trace: $(PNR_DIR)/10_eco.odb $(PNR_FINAL_SPEF)
	$(PNR_FINAL_ENV) TRACE_STAGE=10_eco TRACE_SPEF=$(PNR_FINAL_SPEF) TRACE_OUT=$(PNR_DIR)/hold_trace.tsv \
	  laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(PNR_DIR)/hold_trace.log flow/hold_trace.tcl > /dev/null || \
	  { tail -n 20 $(PNR_DIR)/hold_trace.log; exit 1; }
	python3 flow/hold_pairs.py $(PNR_DIR)/hold_trace.tsv | tee $(PNR_DIR)/hold_pairs.txt
