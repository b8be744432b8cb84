BUILD ?= build
ELASTIC_DEPTH ?= 12
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_SDC ?= constraints/lateen_bmp.flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# slow corner, LVT first so that it sets the units and the flops
SYNTH_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_64x256.lib

synth_run = mkdir -p $(1) && \
  SYNTH_DIR=$(1) ELASTIC_DEPTH=$(2) SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SYNTH_LIBS="$(SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

.PHONY: synth cells equiv equiv-placed

synth: $(SYNTH_DIR)/lateen_bmp.v

$(SYNTH_DIR)/lateen_bmp.v: $(call inputs,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/synth.mk)
	rm -rf $(SYNTH_DIR)/stages
	$(call synth_run,$(SYNTH_DIR),$(ELASTIC_DEPTH))
	grep -h "FLOW-04[012]" $(SYNTH_DIR)/synth.log

# cell counts at two elastic depths
CELLS_DEPTHS ?= 6 8

$(SYNTH_DIR)/depth%/reports/cells.txt: $(call inputs,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/synth.mk)
	rm -rf $(SYNTH_DIR)/depth$*
	$(call synth_run,$(SYNTH_DIR)/depth$*,$*)

cells: $(foreach depth,$(CELLS_DEPTHS),$(SYNTH_DIR)/depth$(depth)/reports/cells.txt)
	@for depth in $(CELLS_DEPTHS); do echo "ELASTIC_DEPTH $$depth"; cat $(SYNTH_DIR)/depth$$depth/reports/cells.txt; echo; done \
	  | tee $(SYNTH_DIR)/cells_by_depth.txt

# Equivalence runs in the real folder, since eqcheck refuses a path through the build link and inputs
# beside its job file. Inputs are hard links one folder below.
EQCHECK_DIR = $(shell mkdir -p $(SYNTH_DIR) && cd $(SYNTH_DIR) && pwd -P)/eqcheck
EQCHECK_PLACED_NETLIST ?= $(BUILD)/pnr/lateen_bmp.v
comma := ,
eqcheck_libs = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))

eqcheck_job = sed -e "s|@LIBERTY@|$(eqcheck_libs)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" $(1) > $(2)

equiv: $(SYNTH_DIR)/lateen_bmp.v
	rm -rf $(EQCHECK_DIR)/synth && mkdir -p $(EQCHECK_DIR)/synth/in
	gatesyn ref --hierarchical --top lateen_bmp -G ELASTIC_DEPTH=$(ELASTIC_DEPTH) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --findings $(EQCHECK_DIR)/synth/in/reference.findings -o $(EQCHECK_DIR)/synth/in/reference.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/synth/reference.log 2>&1 || { cat $(EQCHECK_DIR)/synth/reference.log; exit 1; }
	cp -l $(SYNTH_DIR)/lateen_bmp.v $(EQCHECK_DIR)/synth/in/
	cp -rl $(SYNTH_DIR)/stages $(EQCHECK_DIR)/synth/in/
	$(call eqcheck_job,tools/eqcheck.yaml.in,$(EQCHECK_DIR)/synth/job.yaml)
	cd $(EQCHECK_DIR)/synth && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out; exit $$status

# The placed netlist has scan chains. They are held off by scan_en, and scan_out, which the RTL ties low,
# is taken off both designs.
equiv-placed: $(EQCHECK_PLACED_NETLIST) $(SYNTH_DIR)/lateen_bmp.v
	rm -rf $(EQCHECK_DIR)/placed && mkdir -p $(EQCHECK_DIR)/placed/in
	gatesyn ref --hierarchical --top lateen_bmp -G ELASTIC_DEPTH=$(ELASTIC_DEPTH) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQCHECK_DIR)/placed/in/reference.findings \
	  -o $(EQCHECK_DIR)/placed/in/reference.v $(RTL_FILES) \
	  > $(EQCHECK_DIR)/placed/reference.log 2>&1 || { cat $(EQCHECK_DIR)/placed/reference.log; exit 1; }
	sed -e '/^module lateen_bmp/,/);/ { /^ *scan_out,$$/d; s/, *scan_out\b//; }' \
	  -e 's/^\( *\)output \(\[[0-9]*:0\] \)*scan_out;/\1wire \2scan_out;/' \
	  $(EQCHECK_PLACED_NETLIST) > $(EQCHECK_DIR)/placed/in/lateen_bmp.v
	! grep -q "output.*scan_out" $(EQCHECK_DIR)/placed/in/lateen_bmp.v
	cp -rl $(SYNTH_DIR)/stages $(EQCHECK_DIR)/placed/in/
	$(call eqcheck_job,tools/eqcheck_placed.yaml.in,$(EQCHECK_DIR)/placed/job.yaml)
	cd $(EQCHECK_DIR)/placed && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out; exit $$status
