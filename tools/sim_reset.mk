BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

ifndef SIM_CELLS
include tools/sim.mk
endif

RESET_DIR ?= $(BUILD)/sim/reset
RESET_RTL_DIR ?= rtl
RESET_NETLIST ?= $(BUILD)/synth/lateen_bmp.v
RESET_THREADS ?= 2
RESET_TIMEOUT ?= 1800
RESET_PLUSARGS ?=
RESET_SOURCES = $(sort $(wildcard $(RESET_RTL_DIR)/*.v)) $(sort $(wildcard models/*.v)) $(SIM_CELLS)
RESET_POPPY = timeout $(RESET_TIMEOUT) poppy sim --threads $(RESET_THREADS) --build-threads $(RESET_THREADS)

# the netlist mixes three threshold flavours, and the kit ships models of the
# regular one only, so the other two are renamed copies of it
RESET_CELL_FILES = $(sort $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_*.v))
RESET_CELL_COPIES = $(foreach flavour,L SL,$(patsubst %.v,$(RESET_DIR)/cells/%_$(flavour).v,$(notdir $(RESET_CELL_FILES))))

# a run passes on exit 0 with RESET X PASS and no RESET X FAIL in its log
reset_run = run() { log=$$1; shift; start=$$(date +%s); \
  $(RESET_POPPY) "$$@" $(RESET_PLUSARGS) > $$log 2>&1; status=$$?; \
  echo "  $$(( $$(date +%s) - start )) s, exit $$status"; \
  grep "^RESET X" $$log; \
  if [ $$status -eq 0 ] && grep -q "^RESET X PASS" $$log && ! grep -q "RESET X FAIL" $$log; then echo "  pass"; \
  else grep -m 3 -i "error\|fatal" $$log; echo "  fail, see $$log"; return 1; fi; }

.PHONY: sim-reset sim-reset-netlist

sim-reset:
	@mkdir -p $(RESET_DIR)
	@test -n "$(wildcard $(RESET_RTL_DIR)/*.v)" || { echo "no RTL in $(RESET_RTL_DIR)"; exit 1; }
	@for file in $(SIM_CELLS); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	@echo "reset X check, RTL from $(RESET_RTL_DIR)"
	@$(reset_run); run $(RESET_DIR)/rtl.log $(RESET_SOURCES) tb/reset_x_tb.sv --top reset_x_tb

sim-reset-netlist:
	@mkdir -p $(RESET_DIR)/cells
	@test -f $(RESET_NETLIST) || { echo "missing $(RESET_NETLIST)"; exit 1; }
	@test -n "$(RESET_CELL_FILES)" || { echo "no cell models in $(SIM_CELL_DIR)"; exit 1; }
	@for file in $(RESET_CELL_FILES); do \
	  name=$$(basename $$file .v); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(RESET_DIR)/cells/$${name}_L.v; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(RESET_DIR)/cells/$${name}_SL.v; \
	done
	@echo "reset X check, netlist $(RESET_NETLIST)"
	@$(reset_run); status=0; \
	run $(RESET_DIR)/netlist.log $(RESET_NETLIST) $(sort $(wildcard models/*.v)) \
	  $(RESET_CELL_FILES) $(RESET_CELL_COPIES) tb/reset_x_tb.sv --top reset_x_tb -nospecify || status=1; \
	echo "reset X check, netlist, lanes released 40 core cycles after the core"; \
	run $(RESET_DIR)/netlist_lane_lag.log $(RESET_NETLIST) $(sort $(wildcard models/*.v)) \
	  $(RESET_CELL_FILES) $(RESET_CELL_COPIES) tb/reset_x_tb.sv --top reset_x_tb -nospecify +lane_lag=40 || status=1; \
	exit $$status
