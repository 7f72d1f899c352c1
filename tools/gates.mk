# Netlist simulation

GATES_DIR := build/gates
GATES_THREADS := 4
GATES_DB ?= $(PNR_RESULTS)/3_place.odb
GATES_DB_NETLIST := $(GATES_DIR)/karst_roi_$(basename $(notdir $(GATES_DB))).v
GATES_NETLIST ?= $(GATES_DB_NETLIST)
GATES_CHAINS ?= build/pnr/scan_chains.txt
GATES_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATES_MODELS := $(GATES_CELLS)/primitives.v $(GATES_CELLS)/sky130_fd_sc_hd.v tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv

# The flip-flops and latches get a 1 ns clock-to-output delay, because the
# clock buffers of a zero-delay netlist would otherwise race the data.
GATES_OPTIONS := --threads $(GATES_THREADS) +define+FUNCTIONAL +define+UNIT_DELAY=\#1 -nospecify

# The cell models give a warning for each port without a net type, which says
# nothing about the design, so those lines go to the log only.
GATES_QUIET := grep --line-buffered -v -e ': warning: a port without net type' -e '^poppy: warning: .* more like'

.PHONY: gates gates-netlist scan-shift netlist-reset

gates: scan-shift netlist-reset

# Write the database's netlist without power pins, when the database is newer
# The database is compared by date, not named as a prerequisite, so that its
# own rule does not start the layout flow from here.
gates-netlist:
ifeq ($(GATES_NETLIST),$(GATES_DB_NETLIST))
	@test -f "$(GATES_DB)" || { echo "gates: FAIL, database $(GATES_DB) is missing"; exit 1; }
	@mkdir -p $(GATES_DIR)
	@if [ ! "$(GATES_NETLIST)" -nt "$(GATES_DB)" ] || [ ! "$(GATES_NETLIST)" -nt scripts/write_netlist.tcl ]; then \
	  DB_FILE=$(abspath $(GATES_DB)) NETLIST_FILE=$(abspath $(GATES_NETLIST)) \
	    laypnr -exit -no_init -threads $(GATES_THREADS) scripts/write_netlist.tcl > $(GATES_DIR)/write_netlist.log 2>&1 \
	    || { cat $(GATES_DIR)/write_netlist.log; rm -f $(GATES_NETLIST); echo "gates: FAIL, netlist not written"; exit 1; }; \
	  tail -1 $(GATES_DIR)/write_netlist.log; \
	fi
endif
	@test -f "$(GATES_NETLIST)" || { echo "gates: FAIL, netlist $(GATES_NETLIST) is missing"; exit 1; }

# Shift a pattern through every chain and reset each domain through the bypass
# The include with the chain lengths, cell order and reset paths is written
# anew on each run, because GATES_CHAINS and GATES_NETLIST may name other
# files than the last run's.
scan-shift: gates-netlist
	@echo "scan-shift: $(GATES_NETLIST) with $(GATES_CHAINS), log in $(GATES_DIR)/scan_shift.log"
	@python3 scripts/scan_chain_include.py $(GATES_CHAINS) $(GATES_DIR)/scan_chains.svh --netlist $(GATES_NETLIST)
	@start=$$SECONDS; \
	poppy sim $(GATES_OPTIONS) +incdir+$(GATES_DIR) $(GATES_MODELS) $(GATES_NETLIST) tb/scan_shift_tb.sv \
	  --top scan_shift_tb 2>&1 | tee $(GATES_DIR)/scan_shift.log | $(GATES_QUIET); \
	code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 0 ] && [ "$$(grep -E '^SCAN SHIFT (PASS|FAIL)' $(GATES_DIR)/scan_shift.log | tail -1)" = "SCAN SHIFT PASS" ]; then \
	  echo "scan-shift: PASS in $$((SECONDS - start)) s"; \
	else \
	  echo "scan-shift: FAIL (exit $$code) in $$((SECONDS - start)) s"; exit 1; \
	fi

# Reset from an all-X start and check the control outputs
netlist-reset: gates-netlist
	@echo "netlist-reset: $(GATES_NETLIST), log in $(GATES_DIR)/netlist_reset.log"
	@start=$$SECONDS; \
	poppy sim $(GATES_OPTIONS) $(GATES_MODELS) $(GATES_NETLIST) tb/netlist_reset_tb.sv \
	  --top netlist_reset_tb 2>&1 | tee $(GATES_DIR)/netlist_reset.log | $(GATES_QUIET); \
	code=$${PIPESTATUS[0]}; \
	if [ $$code -eq 0 ] && [ "$$(grep -E '^NETLIST RESET (PASS|FAIL)' $(GATES_DIR)/netlist_reset.log | tail -1)" = "NETLIST RESET PASS" ]; then \
	  echo "netlist-reset: PASS in $$((SECONDS - start)) s"; \
	else \
	  echo "netlist-reset: FAIL (exit $$code) in $$((SECONDS - start)) s"; exit 1; \
	fi
