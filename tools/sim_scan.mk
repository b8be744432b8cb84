BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SCAN_NETLIST ?= $(BUILD)/final/lateen_bmp.v
SCAN_CHAINS ?= $(BUILD)/pnr/8_cts.chains
SCAN_DIR ?= $(BUILD)/sim/scan
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 3600
SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS = $(addprefix $(SCAN_CELL_DIR)/asap7sc7p5t_,SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v \
  OA_RVT_TT_201020.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SCAN_LOG = $(SCAN_DIR)/scan_shift.log

.PHONY: sim-scan

# The kit models only the R flavour, so the generator copies those models under the L and SL names.
# A run passes on exit 0 with a SCAN PASS line and no SCAN FAIL line.
sim-scan:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_CELLS); do \
	  test -f $$file || { echo "sim-scan: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_LOG)
	python3 flow/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) $(SCAN_CELLS)
	@echo "netlist $(SCAN_NETLIST), chains $(SCAN_CHAINS)" > $(SCAN_LOG); status=0; \
	timeout $(SCAN_TIMEOUT) poppy sim -nospecify --threads 1 --build-threads 2 --timescale 1ns/1ps \
	  -I $(SCAN_DIR) tb/scan_shift_tb.sv --top scan_shift_tb +seed=$(SCAN_SEED) \
	  $(SCAN_NETLIST) $(sort $(wildcard models/*.v)) $(SCAN_CELLS) $(SCAN_DIR)/cell_flavours.v \
	  >> $(SCAN_LOG) 2>&1 || status=$$?; \
	grep "FAIL\|^  \|^SCAN" $(SCAN_LOG); \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN PASS" $(SCAN_LOG) || grep -q "SCAN FAIL" $(SCAN_LOG); then \
	  echo "sim-scan: fail (exit $$status), see $(SCAN_LOG)"; exit 1; \
	fi
