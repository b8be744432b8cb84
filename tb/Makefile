ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/tb
VERILATOR ?= verilator
PERIOD ?= 0.941

RTL = $(wildcard $(ROOT)/rtl/*.v) $(wildcard $(ROOT)/models/*.v) \
      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(wildcard $(ROOT)/tb/*.svh)
FLAGS = --binary --timing -j 4 -Wno-fatal -I$(ROOT)/tb

SIGNOFF_RUNS = workload reset_lane reset_lane_long reset_core phase skew_pair \
               skew_random skew_shuffle drift lane_start config
DEPTHS = 4 8 16
PHASES = 0.1 0.5 0.9

.PHONY: bench depth long cases

cases:
	cd $(ROOT) && python3 model/lateen_model.py --out tests/cases

$(BUILD)/bench/lateen_bmp_tb: $(ROOT)/tb/lateen_bmp_tb.sv $(BENCH_SOURCES) $(RTL)
	$(VERILATOR) $(FLAGS) --top-module lateen_bmp_tb $(ROOT)/tb/lateen_bmp_tb.sv $(RTL) \
	  --Mdir $(BUILD)/bench -o lateen_bmp_tb

$(BUILD)/depth%/lateen_bmp_depth_tb: $(ROOT)/tb/lateen_bmp_depth_tb.sv $(BENCH_SOURCES) $(RTL)
	$(VERILATOR) $(FLAGS) --top-module lateen_bmp_depth_tb -GDEPTH=$* $(ROOT)/tb/lateen_bmp_depth_tb.sv \
	  $(RTL) --Mdir $(BUILD)/depth$* -o lateen_bmp_depth_tb

# a run passes when it prints BENCH PASS and no BENCH FAIL
RUN = run() { log=$$1; shift; "$$@" +period_ns=$(PERIOD) > $$log 2>&1; \
        if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "  pass"; \
        else grep -m 1 "error" $$log; echo "  fail, see $$log"; return 1; fi; }

bench: $(BUILD)/bench/lateen_bmp_tb
	@$(RUN); cd $(ROOT) && status=0 && for name in $(SIGNOFF_RUNS); do \
	  echo "$$name"; \
	  run $(BUILD)/bench/$$name.log $(BUILD)/bench/lateen_bmp_tb +test=$$name || status=1; \
	done; exit $$status

depth: $(foreach depth,$(DEPTHS),$(BUILD)/depth$(depth)/lateen_bmp_depth_tb)
	@$(RUN); cd $(ROOT) && status=0 && for depth in $(DEPTHS); do \
	  binary=$(BUILD)/depth$$depth/lateen_bmp_depth_tb; \
	  for phase in $(PHASES); do \
	    echo "depth $$depth, lane phase $$phase, lanes 20 ppm slow"; \
	    run $(BUILD)/depth$$depth/slow_$$phase.log $$binary +test=depth +lane_phase=$$phase +lane_ppm=-20 \
	      || status=1; \
	  done; \
	  if [ $$depth -ge 6 ]; then \
	    echo "depth $$depth, lanes 20 ppm fast"; \
	    run $(BUILD)/depth$$depth/fast.log $$binary +test=depth +lane_ppm=20 || status=1; \
	  fi; \
	  for name in reset_lane reset_lane_long reset_core; do \
	    echo "depth $$depth, $$name"; \
	    run $(BUILD)/depth$$depth/$$name.log $$binary +test=$$name || status=1; \
	  done; \
	done; exit $$status

long: $(BUILD)/bench/lateen_bmp_tb
	@$(RUN); cd $(ROOT) && status=0 && for name in slow_core reset_dpll; do \
	  echo "$$name"; \
	  run $(BUILD)/bench/$$name.log $(BUILD)/bench/lateen_bmp_tb +test=$$name || status=1; \
	done; exit $$status
