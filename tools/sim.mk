# Simulation targets

SIM_RUNS ?= workload latency core_reset axi_reset overflow empty roi_stall ref_stall axi handover realign held_bins
SIM_PERIOD_NS := 12.475
SIM_THREADS := 4
SIM_DIR := build/sim
VERILATOR_DIR := $(SIM_DIR)/verilator
SIM_SOURCES := $(shell sed -n '/^[a-z].*\.sv$$/p' tb/files.f)

.PHONY: cases model-check sim sim-verilator sim-random-init

# Regenerate the bench cases from the reference model
cases:
	python3 model/gen_cases.py

# Run the reference model's self-tests
model-check:
	python3 -m unittest discover -s tests/model -v

# Every run in poppy, four-state
sim:
	@mkdir -p $(SIM_DIR)
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy_$$run.log; \
	  poppy sim -f tb/files.f --top karst_roi_tb --threads $(SIM_THREADS) \
	    +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code), $$log"; \
	  grep '^FIGURE' $$log; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Every run in Verilator, as the sign-off bench check builds it
$(VERILATOR_DIR)/karst_roi_tb: tb/files.f $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module karst_roi_tb -f tb/files.f --Mdir $(VERILATOR_DIR) -o karst_roi_tb

sim-verilator: $(VERILATOR_DIR)/karst_roi_tb
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator_$$run.log; \
	  $(VERILATOR_DIR)/karst_roi_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code), $$log"; \
	  grep '^FIGURE' $$log; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Bench runs from a random start of the engine's registers and memories
# Seed 3 starts the core synchronizer with its first stage high and its output low, so the
# synchronized reset applies for one edge and releases for one cycle before the reset that
# the bench holds on rst_n and axi_rst_n from time 0 comes through. Any ERROR line, a
# missing verdict or a non-zero exit fails the run.
SIM_RANDOM_SEED := 3
SIM_RANDOM_MODULE := karst_roi
SIM_RANDOM_RUNS ?= $(SIM_RUNS)

sim-random-init:
	@mkdir -p $(SIM_DIR)
	@failed=""; \
	for run in $(SIM_RANDOM_RUNS); do \
	  log=$(SIM_DIR)/poppy_random_$$run.log; \
	  poppy sim -f tb/files.f --top karst_roi_tb --threads $(SIM_THREADS) --seed $(SIM_RANDOM_SEED) \
	    --two-state=random:$(SIM_RANDOM_SEED) --two-state-module $(SIM_RANDOM_MODULE) \
	    +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  errors=$$(grep -c -E '^(ERROR|FATAL):' $$log); \
	  echo "$$run from random start $(SIM_RANDOM_SEED): $${verdict:-no verdict} (exit $$code, $$errors errors), $$log"; \
	  grep -m 4 -A 1 -E '^(ERROR|FATAL):' $$log; \
	  if [ $$code -ne 0 ] || [ $$errors -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
