# Simulation targets

SIM_RUNS ?= workload latency core_reset axi_reset overflow empty roi_stall ref_stall axi handover realign held_bins
SIM_PERIOD_NS := 12.475
SIM_THREADS := 4
SIM_DIR := build/sim
VERILATOR_DIR := $(SIM_DIR)/verilator

# Revision under test and the RTL folder that the file list names in place of rtl/
SIM_REVISION ?= base
SIM_RTL_DIR ?= rtl
SIM_FILES := $(SIM_DIR)/files.f
SIM_SOURCES := $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(shell sed -n '/^[a-z].*\.sv$$/p' tb/files.f))
SIM_PLUSARGS = +test=$$run +revision=$(SIM_REVISION) +period_ns=$(SIM_PERIOD_NS)

.PHONY: cases model-check sim sim-verilator sim-queue sim-random-init sim-meco sim-verilator-meco sim-netlist FORCE

# Regenerate the bench cases from the reference model
cases:
	python3 model/gen_cases.py

# Run the reference model's self-tests
model-check:
	python3 -m unittest discover -s tests/model -v

FORCE:

# Write the file list, with the RTL folder of this revision
# It is compared with the last one and replaced only when it differs, so that
# the Verilator build below reruns only for another folder.
$(SIM_FILES): FORCE
	@mkdir -p $(@D)
	@sed 's|^rtl/|$(SIM_RTL_DIR)/|' tb/files.f > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Every run in poppy, four-state
sim: $(SIM_FILES)
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy_$$run.log; \
	  poppy sim -f $(SIM_FILES) --top karst_roi_tb --threads $(SIM_THREADS) $(SIM_PLUSARGS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code), $$log"; \
	  grep '^FIGURE' $$log; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Every run in Verilator, as the sign-off bench check builds it
$(VERILATOR_DIR)/karst_roi_tb: $(SIM_FILES) $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module karst_roi_tb -f $(SIM_FILES) --Mdir $(VERILATOR_DIR) -o karst_roi_tb

sim-verilator: $(VERILATOR_DIR)/karst_roi_tb
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/verilator_$$run.log; \
	  $(VERILATOR_DIR)/karst_roi_tb $(SIM_PLUSARGS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code), $$log"; \
	  grep '^FIGURE' $$log; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The write-queue bench in poppy, four-state, on its own cases
# Its file list is the design bench's with the other top, so that each top is built alone.
# The queue_age run paces the ROI link after its stall, as the sign-off configuration does.
# The window_edge run drives the window matcher's edges through the same bench.
SIM_QUEUE_FILES := $(SIM_DIR)/files_queue.f
SIM_QUEUE_RUNS ?= queue_fill queue_age window_edge radius_digits

sim-queue: $(SIM_FILES)
	@sed 's|^tb/karst_roi_tb\.sv$$|tb/karst_roi_queue_tb.sv|' $(SIM_FILES) > $(SIM_QUEUE_FILES)
	@failed=""; \
	for run in $(SIM_QUEUE_RUNS); do \
	  log=$(SIM_DIR)/poppy_$$run.log; \
	  pace=1; \
	  if [ $$run = queue_age ]; then pace=6; fi; \
	  poppy sim -f $(SIM_QUEUE_FILES) --top karst_roi_queue_tb --threads $(SIM_THREADS) \
	    +test=$$run +roi_pace=$$pace +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run: $${verdict:-no verdict} (exit $$code), $$log"; \
	  grep -m 8 '^ERROR' $$log; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then failed="$$failed $$run"; fi; \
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

sim-random-init: $(SIM_FILES)
	@failed=""; \
	for run in $(SIM_RANDOM_RUNS); do \
	  log=$(SIM_DIR)/poppy_random_$$run.log; \
	  poppy sim -f $(SIM_FILES) --top karst_roi_tb --threads $(SIM_THREADS) --seed $(SIM_RANDOM_SEED) \
	    --two-state=random:$(SIM_RANDOM_SEED) --two-state-module $(SIM_RANDOM_MODULE) \
	    $(SIM_PLUSARGS) > $$log 2>&1; \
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

# Every run on the metal-only revision's patched RTL
SIM_MECO_DIR := build/sim_meco

sim-meco: meco-rtl
	$(MAKE) --no-print-directory sim SIM_REVISION=meco SIM_RTL_DIR=$(MECO_RTL_DIR) SIM_DIR=$(SIM_MECO_DIR)

sim-verilator-meco: meco-rtl
	$(MAKE) --no-print-directory sim-verilator SIM_REVISION=meco SIM_RTL_DIR=$(MECO_RTL_DIR) SIM_DIR=$(SIM_MECO_DIR)

# Bench runs on a routed netlist with the kit's cell models, as the netlist simulation takes them
# Their flip-flops have a 1 ns unit delay, so outputs move up to 2 ns after an edge. The ECO
# revision's netlist has no STATUS[1], so there these runs pass with the default revision and
# fail at STATUS reads with SIM_REVISION=meco.
SIM_NETLIST ?= build/eco/karst_roi_eco.v
SIM_NETLIST_RUNS ?= overflow core_reset axi_reset axi
SIM_NETLIST_DIR ?= build/sim_netlist

sim-netlist:
	@test -f "$(SIM_NETLIST)" || { echo "sim-netlist: FAIL, netlist $(SIM_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SIM_NETLIST_DIR)
	@failed=""; \
	for run in $(SIM_NETLIST_RUNS); do \
	  log=$(SIM_NETLIST_DIR)/poppy_$(SIM_REVISION)_$$run.log; \
	  start=$$SECONDS; \
	  poppy sim $(GATES_OPTIONS) $(GATES_MODELS) $(SIM_NETLIST) tb/karst_roi_tb.sv --top karst_roi_tb \
	    $(SIM_PLUSARGS) +output_delay_ns=2 > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$run, revision $(SIM_REVISION): $${verdict:-no verdict} (exit $$code) in $$((SECONDS - start)) s, $$log"; \
	  grep -m 6 -E '^ERROR' $$log; \
	  if [ $$code -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
