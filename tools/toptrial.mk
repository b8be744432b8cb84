# Abstract of the L and the trial top floorplan built on it.
# The abstract is written from the routed DEF after the slow-corner session of the views, and takes
# the place of the tool's own abstract, which obstructs the notch and M8 and M9.
PNR_TECH_LEF = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef
PNR_ABSTRACT = $(FINAL_DIR)/lateen_bmp.lef

$(PNR_ABSTRACT): $(call inputs,flow/abstract.py flow/settings.tcl $(PNR_FINAL_DEF))
	@mkdir -p $(PNR_DIR)
	python3 flow/abstract.py --def $(PNR_FINAL_DEF) --tech $(PNR_TECH_LEF) --settings flow/settings.tcl \
	  --out $@ > $(PNR_DIR)/abstract.log 2>&1; status=$$?; cat $(PNR_DIR)/abstract.log; exit $$status

.PHONY: abstract top-trial top-trial-flips
abstract: $(PNR_ABSTRACT)

# trial top: the technology with its OVERLAP layer, and a decoder stand-in that fills the notch
TOPTRIAL_DIR ?= $(BUILD)/toptrial
TOPTRIAL_THREADS ?= 4
TOPTRIAL_BLOCK_LEF ?= $(PNR_ABSTRACT)
TOPTRIAL_GAP ?= 2

$(TOPTRIAL_DIR)/tech.lef: $(PNR_TECH_LEF)
	@mkdir -p $(TOPTRIAL_DIR)
	sed -e 's/^#LAYER OVERLAP/LAYER OVERLAP/' -e 's/^#  TYPE OVERLAP/  TYPE OVERLAP/' \
	  -e 's/^#END OVERLAP/END OVERLAP/' $< > $@.new
	grep -q "^LAYER OVERLAP" $@.new && mv $@.new $@

$(TOPTRIAL_DIR)/rs_decoder_standin.lef: $(call inputs,flow/standin_decoder.py $(PNR_ABSTRACT))
	@mkdir -p $(TOPTRIAL_DIR)
	python3 flow/standin_decoder.py --abstract $(PNR_ABSTRACT) --gap $(TOPTRIAL_GAP) --out $@

TOPTRIAL_INPUTS = $(TOPTRIAL_DIR)/tech.lef $(TOPTRIAL_DIR)/rs_decoder_standin.lef $(TOPTRIAL_BLOCK_LEF) flow/top_trial.tcl
TOPTRIAL_RUN = PLATFORM_DIR=$(PNR_PLATFORM) TRIAL_DIR=$(TOPTRIAL_DIR) TRIAL_BLOCK_LEF=$(TOPTRIAL_BLOCK_LEF) \
  laypnr -threads $(TOPTRIAL_THREADS) -no_init -no_splash -exit

# An arrangement passes only on its verdict line; the router's count of pins without access is
# in its error message alone, so it is taken from the log.
define toptrial_runs
	@status=0; for arrangement in $(1); do \
	  TRIAL_ARRANGEMENT=$$arrangement $(TOPTRIAL_RUN) -log $(TOPTRIAL_DIR)/$$arrangement.log flow/top_trial.tcl \
	    > /dev/null 2>&1 || status=1; \
	  grep -E "^(port|overlap check|pin access|router markers|routed nets without|FAIL|Error)" \
	    $(TOPTRIAL_DIR)/$$arrangement.log | cut -c 1-160; \
	  grep -o "[0-9]* pins have none" $(TOPTRIAL_DIR)/$$arrangement.log | sort -u; \
	  grep -q "^top trial $$arrangement: PASS" $(TOPTRIAL_DIR)/$$arrangement.log || status=1; \
	  grep "^top trial $$arrangement:" $(TOPTRIAL_DIR)/$$arrangement.log || echo "top trial $$arrangement: FAIL, no verdict"; \
	done; exit $$status
endef

# one block, then the transport processor's column of four
top-trial: $(TOPTRIAL_INPUTS)
	$(call toptrial_runs,single column)

# mirrored placements: a column of R0 and MX pairs, and a square with every flip
top-trial-flips: $(TOPTRIAL_INPUTS)
	$(call toptrial_runs,paired square)
