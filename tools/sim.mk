BENCH_TOP := cobh_dte_tb
BENCH_FILES := tb/dte_tb_pkg.sv tb/cobh_dte_tb.sv
BENCH_RUNS := workload stall overflow filters enable sequences issue_rate resets reset_together div_sync ahb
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
