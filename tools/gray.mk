# Gray pointer report; limits, stage and folder may be given on the command line, e.g. GRAY_SPREAD_LIMIT=120.
# Without GRAY_SPEF the parasitics are estimated from the placement.
GRAY_DIR ?= $(PNR_DIR)
GRAY_STAGE ?= 10_eco
GRAY_SPEF ?= $(if $(filter 10_eco,$(GRAY_STAGE)),$(PNR_FINAL_SPEF))
GRAY_SPREAD_LIMIT ?=
GRAY_DELAY_LIMIT ?=

# A run that stops before its verdict line fails, whatever laypnr returned.
.PHONY: gray-report
gray-report: $(GRAY_DIR)/$(GRAY_STAGE).odb $(GRAY_SPEF) flow/gray_report.tcl
	$(PNR_FINAL_ENV) RESULTS_DIR=$(GRAY_DIR) GRAY_STAGE=$(GRAY_STAGE) GRAY_SPEF=$(GRAY_SPEF) \
	  GRAY_SPREAD_LIMIT=$(GRAY_SPREAD_LIMIT) GRAY_DELAY_LIMIT=$(GRAY_DELAY_LIMIT) ELASTIC_DEPTH=$(ELASTIC_DEPTH) \
	  laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit -log $(GRAY_DIR)/gray_report.log flow/gray_report.tcl \
	  > /dev/null; status=$$?; \
	  sed -n '/^gray pointer buses of/,$$p' $(GRAY_DIR)/gray_report.log | tee $(GRAY_DIR)/gray_report.txt; \
	  grep -q "^gray report: pass" $(GRAY_DIR)/gray_report.txt || status=1; \
	  if [ $$status -ne 0 ]; then grep -m 5 "^Error\|ERROR" $(GRAY_DIR)/gray_report.log; fi; exit $$status
