SIM_DIR ?= $(BUILD)/sim
SIM_PERIOD ?= 0.941
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(SIM_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SIM_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(SIM_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_SOURCES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v)) $(SIM_CELLS)
SIM_BENCH_RUNS = $(patsubst +test=%,%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))"))
SIM_DEPTHS = 4 6 8 12 16
SIM_PHASES = 0.1 0.5 0.9
SIM_RANDOM_SYNC_SOURCES = $(filter-out rtl/sync_cell.v,$(SIM_SOURCES)) tb/sync_cell_random.sv
# SIM_THREADS pins the simulator and its build, e.g. for steps that run side by side
SIM_THREADS ?=
POPPY = poppy sim $(if $(SIM_THREADS),--threads $(SIM_THREADS) --build-threads $(SIM_THREADS)) -I tb

# a run passes when it prints BENCH PASS and no BENCH FAIL
sim_run = run() { log=$$1; shift; $(POPPY) "$$@" +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "  pass"; \
  else grep -m 2 -i "error\|fail" $$log; echo "  fail, see $$log"; return 1; fi; }

.PHONY: sim sim-depth sim-long sim-unit sim-occupancy sim-random-sync

sim:
	@mkdir -p $(SIM_DIR)/bench
	@$(sim_run); status=0; for name in $(SIM_BENCH_RUNS); do \
	  echo "$$name"; \
	  run $(SIM_DIR)/bench/$$name.log $(SIM_SOURCES) tb/lateen_bmp_tb.sv --top lateen_bmp_tb +test=$$name || status=1; \
	done; exit $$status

sim-depth:
	@$(sim_run); status=0; for depth in $(SIM_DEPTHS); do \
	  mkdir -p $(SIM_DIR)/depth$$depth; \
	  top="$(SIM_SOURCES) tb/lateen_bmp_depth_tb.sv --top lateen_bmp_depth_tb -G DEPTH=$$depth"; \
	  for phase in $(SIM_PHASES); do \
	    echo "depth $$depth, lane phase $$phase, lanes 20 ppm slow"; \
	    run $(SIM_DIR)/depth$$depth/slow_$$phase.log $$top +test=depth +lane_phase=$$phase +lane_ppm=-20 || status=1; \
	  done; \
	  if [ $$depth -ge 6 ]; then \
	    echo "depth $$depth, lanes 20 ppm fast"; \
	    run $(SIM_DIR)/depth$$depth/fast.log $$top +test=depth +lane_ppm=20 || status=1; \
	  fi; \
	  for name in reset_lane reset_lane_long reset_core; do \
	    echo "depth $$depth, $$name"; \
	    run $(SIM_DIR)/depth$$depth/$$name.log $$top +test=$$name || status=1; \
	  done; \
	done; exit $$status

sim-long:
	@mkdir -p $(SIM_DIR)/long
	@$(sim_run); status=0; for name in slow_core reset_dpll; do \
	  echo "$$name"; \
	  run $(SIM_DIR)/long/$$name.log $(SIM_SOURCES) tb/lateen_bmp_tb.sv --top lateen_bmp_tb +test=$$name +watchdog_us=2000 || status=1; \
	done; exit $$status

# the sign-off top with synchronizers that capture late at random, one seed a run
sim-occupancy:
	@mkdir -p $(SIM_DIR)/occupancy
	@$(sim_run); status=0; seed=1; \
	top="-D RANDOM_SYNC $(SIM_RANDOM_SYNC_SOURCES) tb/lateen_bmp_tb.sv --top lateen_bmp_tb"; \
	for phase in $(SIM_PHASES); do for ppm in -20 20; do \
	  echo "lane phase $$phase, lanes $$ppm ppm"; \
	  run $(SIM_DIR)/occupancy/normal_$${phase}_$$ppm.log $$top --seed $$seed +test=occupancy +lane_phase=$$phase +lane_ppm=$$ppm || status=1; \
	  seed=$$((seed + 1)); \
	done; done; \
	echo "each lane 0.5% fast into overflow"; \
	run $(SIM_DIR)/occupancy/overflow.log $$top --seed $$seed +test=occupancy_overflow || status=1; \
	exit $$status

# every bench run with synchronizers that capture late at random, three seeds
SIM_RANDOM_SYNC_SEEDS ?= 1 2 3
sim-random-sync:
	@$(sim_run); status=0; \
	for seed in $(SIM_RANDOM_SYNC_SEEDS); do \
	  mkdir -p $(SIM_DIR)/random-sync/seed$$seed; \
	  for name in $(SIM_BENCH_RUNS); do \
	    echo "seed $$seed, $$name"; \
	    run $(SIM_DIR)/random-sync/seed$$seed/$$name.log -D RANDOM_SYNC $(SIM_RANDOM_SYNC_SOURCES) tb/lateen_bmp_tb.sv \
	      --top lateen_bmp_tb --seed $$seed +test=$$name +watchdog_us=2000 || status=1; \
	  done; \
	done; exit $$status

# unit tests end with $fatal on a failure
sim-unit:
	@mkdir -p $(SIM_DIR)/unit
	@status=0; for test in $(sort $(wildcard tests/unit/*_tb.sv)); do \
	  name=$$(basename $$test .sv); \
	  if poppy sim $(SIM_SOURCES) $$test --top $$name > $(SIM_DIR)/unit/$$name.log 2>&1; then echo "$$name pass"; \
	  else echo "$$name fail, see $(SIM_DIR)/unit/$$name.log"; status=1; fi; \
	done; exit $$status
