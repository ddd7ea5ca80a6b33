BENCH_TOP := cobh_dte_tb
BENCH_FILES := tb/dte_tb_pkg.sv tb/cobh_dte_tb.sv tb/dte_queue_checks.sv tb/dte_packer_checks.sv tb/dte_lane_checks.sv \
  tb/dte_counter_preload.sv
# counters needs the preload module bound into the lanes, so sign-off's bench cannot run it
BENCH_RUNS := workload stall overflow filters enable disable_skid sequences issue_rate resets reset_together div_sync ahb counters \
  byte_ranks
BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD := +period_ns=1.111

# reset_together also starts from random register contents
BENCH_RANDOM_START := --two-state=random:7 --two-state-module cobh_dte

.PHONY: bench bench-verilator

bench:
	@mkdir -p $(BENCH_DIR)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  extra=""; \
	  if [ $$run = reset_together ]; then extra="$(BENCH_RANDOM_START)"; fi; \
	  poppy sim $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) $$extra \
	    +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^poppy: ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  echo "$$run: $$last"; \
	  if grep -q '^ERROR: ' $(BENCH_DIR)/$$run.log; then echo "$$run: simulator reports errors"; status=1; fi; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# the same runs as the sign-off bench check builds them
bench-verilator:
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module $(BENCH_TOP) \
	  $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) -Mdir $(BENCH_DIR)/verilator -o bench > $(BENCH_DIR)/verilator.log 2>&1
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/verilator/bench +test=$$run $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.verilator.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.verilator.log | tail -n 1); \
	  echo "$$run: $$last"; \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

# Each fault under tests/faults names the run that shows it and the message of
# the bench check that must catch it. It is applied to a copy of rtl/.
BENCH_BAD_DIR := $(BUILD)/bench_checks_bad
BENCH_FAULTS := $(wildcard tests/faults/*.patch)

.PHONY: bench-checks-bad

bench-checks-bad:
	@rm -rf $(BENCH_BAD_DIR)
	@mkdir -p $(BENCH_BAD_DIR)
	@status=0; \
	if [ -z "$(BENCH_FAULTS)" ]; then echo "no fault under tests/faults"; exit 1; fi; \
	for fault in $(BENCH_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  dir=$(BENCH_BAD_DIR)/$$name; \
	  run=$$(sed -n 's/^run: //p' $$fault); \
	  message=$$(sed -n 's/^expect: //p' $$fault); \
	  if [ -z "$$run" ] || [ -z "$$message" ]; then echo "$$name: no run or message given"; status=1; continue; fi; \
	  mkdir -p $$dir && cp -r rtl $$dir/; \
	  if ! patch -p1 -d $$dir < $$fault > $$dir/patch.log 2>&1; then echo "$$name: the fault does not apply"; status=1; continue; fi; \
	  poppy sim $(addprefix $$dir/,$(SIM_MODELS) $(RTL_FILES)) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --threads $(THREADS) +test=$$run $(BENCH_PERIOD) > $$dir/$$run.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v -e '^- ' -e '^poppy: ' $$dir/$$run.log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^ERROR: ' $$dir/$$run.log; then \
	    echo "$$name: run $$run passed"; status=1; \
	  elif grep -qF -- "$$message" $$dir/$$run.log; then \
	    echo "$$name: run $$run fails with \"$$message\""; \
	  else \
	    echo "$$name: run $$run fails without \"$$message\""; status=1; \
	  fi; \
	done; \
	exit $$status

# every run at further seeds, since sign-off runs each at its default seed only
BENCH_SEEDS ?= 1 2 3 4
BENCH_SEED_DIR := $(BUILD)/bench_seeds

.PHONY: bench-seeds

bench-seeds:
	@mkdir -p $(BENCH_SEED_DIR)
	@for seed in $(BENCH_SEEDS); do for run in $(BENCH_RUNS); do echo $$run $$seed; done; done | \
	  xargs -P $(THREADS) -n 2 sh -c 'run=$$0; seed=$$1; extra=""; \
	    if [ $$run = reset_together ]; then extra="$(BENCH_RANDOM_START)"; fi; \
	    log=$(BENCH_SEED_DIR)/$$run.$$seed.log; \
	    poppy sim $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 $$extra \
	      +test=$$run +seed=$$seed $(BENCH_PERIOD) > $$log 2>&1; \
	    code=$$?; last=$$(grep -v -e "^- " -e "^poppy: " $$log | tail -n 1); \
	    if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "^ERROR: " $$log; then \
	      echo "$$run seed $$seed: $$last"; exit 1; fi'; \
	status=$$?; \
	echo "bench at seeds $(BENCH_SEEDS): $$(ls $(BENCH_SEED_DIR)/*.log | wc -l) runs, status $$status"; \
	exit $$status

# seeds 5 to 10, for make signoff only, to keep CI short
.PHONY: bench-seeds-more

bench-seeds-more:
	@$(MAKE) --no-print-directory bench-seeds BENCH_SEEDS="5 6 7 8 9 10" BENCH_SEED_DIR=$(BUILD)/bench_seeds_more

# one run on rtl/ as it stands, for sign-off's deliberate faults: the log's
# messages and verdict are printed, and the target fails with the run
RUN ?= workload
SEED ?=
BENCH_ONE_DIR := $(BUILD)/bench_one

.PHONY: bench-run

bench-run:
	@mkdir -p $(BENCH_ONE_DIR)
	@extra=""; \
	if [ $(RUN) = reset_together ]; then extra="$(BENCH_RANDOM_START)"; fi; \
	log=$(BENCH_ONE_DIR)/$(RUN).log; \
	poppy sim $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(THREADS) $$extra \
	  +test=$(RUN) $(if $(SEED),+seed=$(SEED)) $(BENCH_PERIOD) > $$log 2>&1; \
	code=$$?; \
	grep -e '^ERROR: ' -e 'BENCH ' $$log | head -n 5; \
	last=$$(grep -v -e '^- ' -e '^poppy: ' $$log | tail -n 1); \
	if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^ERROR: ' $$log; then \
	  echo "run $(RUN): failed"; exit 1; fi
