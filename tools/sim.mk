# Simulation targets

SIM_RUNS ?= workload latency core_reset axi_reset overflow empty roi_stall ref_stall axi handover realign held_bins
SIM_PERIOD_NS := 12.475
SIM_THREADS := 4
SIM_DIR := build/sim
VERILATOR_DIR := $(SIM_DIR)/verilator
SIM_SOURCES := $(shell sed -n '/^[a-z].*\.sv$$/p' tb/files.f)

.PHONY: cases model-check sim sim-verilator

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
