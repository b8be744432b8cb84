BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

ifndef SIM_CELLS
include tools/sim.mk
endif

LOOP_DIR ?= $(SIM_DIR)/loop

# rtl/ and models/ from this tree
LOOP_TREE ?= .
LOOP_JOBS ?= 8
LOOP_SOURCES = $(abspath $(sort $(wildcard $(LOOP_TREE)/rtl/*.v)) $(sort $(wildcard $(LOOP_TREE)/models/*.v))) \
  $(SIM_CELLS)
LOOP_POPPY = poppy sim --threads 1 --build-threads 1 -I $(CURDIR)/tb

# each lane reset under the model DPLL: elastic depth (default for the
# sign-off top), lane offset in ppm, seed
LOOP_RESET_RUNS = default/-161/1 default/-139/2 default/60/3 default/-250/4 default/150/5 default/-100/6 \
  6/-161/1 6/-139/2 6/60/3 6/-250/4 6/150/5 6/-100/6 8/-161/1 8/150/5 16/-250/4 16/60/3
# each drift into overflow with no DPLL: depth, fast lane (all for every
# lane), its offset in ppm, seed
LOOP_DRIFT_RUNS = default/1/50/1 default/all/80/2 default/3/30/3 16/0/90/4 16/2/220/5 16/all/220/6 \
  6/1/50/7 6/all/50/8 8/0/60/11
# the core 50 ppm fast and then 50 ppm slow with no DPLL: depth, seed
LOOP_AHEAD_RUNS = default/1 default/2 6/1

# depth 4 has no room above the reads, so a lane that gains a fraction of a
# word overflows again as soon as it is read again, and never realigns
LOOP_DEPTH4_RUNS = 4/2/20/9 4/all/40/10

# one line a run: log name, depth, plusargs
loop_reset_list = \
  for run in $(1); do \
    set -- $$(echo $$run | tr / ' '); \
    suffix=; if [ $$1 != default ]; then suffix=_depth$$1; fi; \
    echo "loop_reset_$${2}ppm_seed$$3$$suffix $$1 +test=loop_reset +lane_ppm=$$2 +seed=$$3"; \
  done
loop_drift_list = \
  for run in $(1); do \
    set -- $$(echo $$run | tr / ' '); \
    suffix=; if [ $$1 != default ]; then suffix=_depth$$1; fi; \
    name=drift_lane$$2; lane=$$2; if [ $$lane = all ]; then name=drift_all_lanes; lane=-1; fi; \
    echo "$$name$${suffix}_$${3}ppm $$1 +test=drift_overflow +fast_lane=$$lane +fast_ppm=$$3 +seed=$$4"; \
  done
loop_ahead_list = \
  for run in $(1); do \
    set -- $$(echo $$run | tr / ' '); \
    suffix=; if [ $$1 != default ]; then suffix=_depth$$1; fi; \
    echo "core_ahead_seed$$2$$suffix $$1 +test=core_ahead +seed=$$2"; \
  done
loop_list = $(call loop_reset_list,$(LOOP_RESET_RUNS)); $(call loop_drift_list,$(LOOP_DRIFT_RUNS)); \
  $(call loop_ahead_list,$(LOOP_AHEAD_RUNS))

# a run passes when it prints BENCH PASS and no BENCH FAIL
loop_run = name=$$0; depth=$$1; shift; log=$(abspath $(LOOP_DIR))/$$name.log; \
  if [ $$depth = default ]; then top="$(CURDIR)/tb/lateen_bmp_tb.sv --top lateen_bmp_tb"; \
  else top="$(CURDIR)/tb/lateen_bmp_depth_tb.sv --top lateen_bmp_depth_tb -G DEPTH=$$depth"; fi; \
  start=$$(date +%s); \
  $(LOOP_POPPY) $(LOOP_SOURCES) $$top "$$@" +period_ns=$(SIM_PERIOD) +watchdog_us=2000 > $$log 2>&1; \
  seconds=$$(( $$(date +%s) - start )); \
  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "$$name: pass, $$seconds s"; \
  else echo "$$name: fail, $$seconds s, $$(grep -m 1 error $$log)"; exit 1; fi

.PHONY: sim-loop sim-loop-depth4

sim-loop:
	@test -n "$(wildcard $(LOOP_TREE)/rtl/*.v)" || { echo "no RTL in $(LOOP_TREE)/rtl"; exit 1; }
	@mkdir -p $(LOOP_DIR)
	@echo "loop runs, RTL from $(LOOP_TREE)/rtl, logs in $(LOOP_DIR)"
	@start=$$(date +%s); status=0; \
	{ $(loop_list); } | xargs -P $(LOOP_JOBS) -L 1 sh -c '$(loop_run)' || status=1; \
	echo "loop runs done in $$(( $$(date +%s) - start )) s"; exit $$status

# listed misses at depth 4, outside the continuous-integration checks
sim-loop-depth4:
	@mkdir -p $(LOOP_DIR)
	@status=0; { $(call loop_drift_list,$(LOOP_DEPTH4_RUNS)); } | xargs -P $(LOOP_JOBS) -L 1 sh -c '$(loop_run)' || status=1; \
	exit $$status
