# Workload power and clock gate activity

POWER_DIR ?= build/power
POWER_THREADS := 4

# Layout under measurement, the base revision's by default
POWER_PNR ?= build/pnr
POWER_VIEWS ?= build/views/base
POWER_DEF ?= $(POWER_PNR)/karst_roi_final.def
POWER_NETLIST ?= $(POWER_VIEWS)/karst_roi.v
POWER_SPEF ?= $(POWER_VIEWS)/karst_roi_tt_025C_1v80.spef
POWER_SDC ?= constraints/karst_roi_func.sdc
POWER_SRAM = $(POWER_PNR)/macros/sky130_sram_1kbyte_1rw1r_32x256_8
POWER_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(POWER_SRAM).lef
POWER_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(POWER_SRAM)_TT_1p8V_25C.lib

# Sign-off's total can be given here to compare with
POWER_REFERENCE_MW ?=

POWER_RTL_DIR ?= rtl
POWER_RTL_DUMP ?= $(POWER_DIR)/rtl_workload.vcd
POWER_NETLIST_DUMP ?= $(POWER_DIR)/netlist_workload.vcd
POWER_RUN := +test=workload +revision=base +period_ns=$(SIM_PERIOD_NS)

# Fail on a run without exit 0, BENCH PASS and a started, written dump
# Arguments: log, dump, exit code, start time.
POWER_VERDICT = verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
	if [ $(3) -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && grep -q '^DUMP START' $(1) && [ -s $(2) ]; then \
	  echo "power: $$(grep '^DUMP START' $(1)), BENCH PASS in $$((SECONDS - $(4))) s"; \
	else \
	  echo "power: FAIL, $${verdict:-no verdict} (exit $(3)) in $$((SECONDS - $(4))) s, see $(1)"; exit 1; \
	fi

.PHONY: power-rtl-dump power-netlist-dump power-report check-gate-activity gate-activity-selftest

# Workload on the RTL, with every signal and array of the engine dumped
power-rtl-dump:
	@mkdir -p $(POWER_DIR)
	@sed 's|^rtl/|$(POWER_RTL_DIR)/|' tb/files.f > $(POWER_DIR)/rtl_files.f
	@echo "power: RTL workload run on $(POWER_RTL_DIR), log in $(POWER_DIR)/rtl_workload.log"
	@rm -f $(POWER_RTL_DUMP); start=$$SECONDS; \
	poppy sim -f $(POWER_DIR)/rtl_files.f tb/workload_dump.sv --top karst_roi_tb --threads $(POWER_THREADS) \
	  $(POWER_RUN) +vcd_arrays +dump_file=$(POWER_RTL_DUMP) > $(POWER_DIR)/rtl_workload.log 2>&1; \
	code=$$?; \
	$(call POWER_VERDICT,$(POWER_DIR)/rtl_workload.log,$(POWER_RTL_DUMP),$$code,$$start)

# Workload on the routed netlist, with its nets and the pins of every cell dumped
power-netlist-dump:
	@test -f "$(POWER_NETLIST)" || { echo "power: FAIL, netlist $(POWER_NETLIST) is missing"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@echo "power: netlist workload run on $(POWER_NETLIST), log in $(POWER_DIR)/netlist_workload.log"
	@rm -f $(POWER_NETLIST_DUMP); start=$$SECONDS; \
	poppy sim $(GATES_OPTIONS) $(GATES_MODELS) $(POWER_NETLIST) tb/karst_roi_tb.sv tb/workload_dump.sv \
	  --top karst_roi_tb $(POWER_RUN) +output_delay_ns=2 +dump_file=$(POWER_NETLIST_DUMP) +dump_depth=2 \
	  > $(POWER_DIR)/netlist_workload.log 2>&1; \
	code=$$?; \
	$(call POWER_VERDICT,$(POWER_DIR)/netlist_workload.log,$(POWER_NETLIST_DUMP),$$code,$$start)

# Power of the layout on the netlist's activity, and its tables
power-report: power-rtl-dump power-netlist-dump
	@for file in $(POWER_DEF) $(POWER_SPEF) $(POWER_NETLIST) $(POWER_SDC) $(POWER_LEFS) $(POWER_LIBS); do \
	  test -f $$file || { echo "power: FAIL, $$file is missing"; exit 1; }; \
	done
	@echo "power: router on $(POWER_DEF), log in $(POWER_DIR)/power_report.log"
	@rm -rf $(POWER_DIR)/report; start=$$SECONDS; \
	REPORT_DIR=$(POWER_DIR)/report DEF_FILE=$(POWER_DEF) VCD_FILE=$(POWER_NETLIST_DUMP) VCD_SCOPE=karst_roi_tb/dut \
	  LEF_FILES="$(POWER_LEFS)" LIB_FILES="$(POWER_LIBS)" SPEF_FILE=$(POWER_SPEF) TIMING_SDC=$(POWER_SDC) \
	  laypnr -exit -no_init -threads $(POWER_THREADS) scripts/power_report.tcl > $(POWER_DIR)/power_report.log 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ]; then tail -5 $(POWER_DIR)/power_report.log; echo "power: FAIL, the router stopped (exit $$code)"; exit 1; fi; \
	grep -E '^(Annotated|vcd |unannotated|Total )' $(POWER_DIR)/power_report.log; \
	echo "power: router done in $$((SECONDS - start)) s"
	python3 scripts/power_report.py --power-dir $(POWER_DIR)/report --netlist $(POWER_NETLIST) \
	  --rtl-dump $(POWER_RTL_DUMP) $(if $(POWER_REFERENCE_MW),--reference-mw $(POWER_REFERENCE_MW)) \
	  --out $(POWER_DIR)/power_report.rst

# Each clock gate's open share on the RTL workload against the specification's table
# A gate held open reads 100%, and the check refuses a row that allows 99% or
# more, so one point of tolerance fails such a gate. The workload is the same
# on every run, so a correct gate repeats its measured share to the cycle.
GATE_TABLE ?= doc/spec.rst
GATE_TOLERANCE := 1.0

check-gate-activity: power-rtl-dump
	python3 scripts/check_gate_activity.py --dump $(POWER_RTL_DUMP) --table $(GATE_TABLE) --tolerance $(GATE_TOLERANCE)

# Each case is table|dump|expected message, where PASS means the check must pass
# The bad tables are copies of the specification's, with the scratch gate's row
# taken out, renamed or cut. The held-open dump comes from a copy of the RTL in
# which the z window gate of layer 2 is open on every edge, a gate whose
# registers keep their value because the workload writes no register.
GATE_SELFTEST_DIR := $(POWER_DIR)/gate_selftest
GATE_HELD_RTL := $(GATE_SELFTEST_DIR)/rtl
GATE_HELD_DUMP := $(GATE_SELFTEST_DIR)/held_open.vcd
GATE_SCRATCH_ROW := ^``u_axi_regs.u_scratch_gate``

gate-activity-selftest: power-rtl-dump
	@mkdir -p $(GATE_HELD_RTL)
	@cp rtl/*.sv $(GATE_HELD_RTL)/
	@sed -i 's/\.enable((write_fire \&\& write_z_window\[layer\]) || !axi_rst_n)/.enable((write_fire \&\& write_z_window[layer]) || !axi_rst_n || layer == 2)/' \
	  $(GATE_HELD_RTL)/karst_axi_regs.sv
	@test "$$(grep -c 'layer == 2)' $(GATE_HELD_RTL)/karst_axi_regs.sv)" -eq 1 \
	  || { echo "gate-activity-selftest: FAIL, the z window gate was not held open in the copy"; exit 1; }
	@test "$$(grep -c '$(GATE_SCRATCH_ROW)' $(GATE_TABLE))" -eq 1 \
	  || { echo "gate-activity-selftest: FAIL, $(GATE_TABLE) has no single scratch gate row"; exit 1; }
	@sed '/$(GATE_SCRATCH_ROW)/d' $(GATE_TABLE) > $(GATE_SELFTEST_DIR)/uncovered.rst
	@sed 's/$(GATE_SCRATCH_ROW)/``u_axi_regs.u_status_gate`` /' $(GATE_TABLE) > $(GATE_SELFTEST_DIR)/unmatched.rst
	@sed 's/\($(GATE_SCRATCH_ROW)\)  *[0-9]*/\1  x/' $(GATE_TABLE) > $(GATE_SELFTEST_DIR)/unparsed.rst
	@$(MAKE) --no-print-directory power-rtl-dump POWER_RTL_DIR=$(GATE_HELD_RTL) POWER_DIR=$(GATE_SELFTEST_DIR) \
	  POWER_RTL_DUMP=$(GATE_HELD_DUMP)
	@for case in \
		"$(GATE_TABLE)|$(POWER_RTL_DUMP)|PASS" \
		"$(GATE_TABLE)|$(GATE_HELD_DUMP)|gate u_axi_regs.g_layer[2].u_z_window_gate is open 100.00%" \
		"$(GATE_SELFTEST_DIR)/uncovered.rst|$(POWER_RTL_DUMP)|gate u_axi_regs.u_scratch_gate is covered by no row" \
		"$(GATE_SELFTEST_DIR)/unmatched.rst|$(POWER_RTL_DUMP)|(u_axi_regs.u_status_gate) matches no gate" \
		"$(GATE_SELFTEST_DIR)/unparsed.rst|$(POWER_RTL_DUMP)|unparsed table line" \
		"$(GATE_TABLE)|$(GATE_SELFTEST_DIR)/missing.vcd|cannot read the dump"; do \
		IFS='|' read -r table dump expected <<< "$$case"; \
		log=$(GATE_SELFTEST_DIR)/$$(basename $$table .rst)_$$(basename $$dump .vcd).log; \
		echo "gate-activity-selftest: $$table on $$(basename $$dump) must give '$$expected'"; \
		python3 scripts/check_gate_activity.py --dump $$dump --table $$table \
		  --tolerance $(GATE_TOLERANCE) > $$log 2>&1; status=$$?; \
		if [ "$$expected" = PASS ] && [ $$status -ne 0 ]; then \
			echo "gate-activity-selftest: FAIL, the check refused a good table, see $$log"; exit 1; \
		elif [ "$$expected" != PASS ] && [ $$status -eq 0 ]; then \
			echo "gate-activity-selftest: FAIL, the check passed $$table on $$dump"; exit 1; \
		elif [ "$$expected" != PASS ] && ! grep -qF "$$expected" $$log; then \
			echo "gate-activity-selftest: FAIL, the check stopped for another reason, see $$log"; exit 1; \
		fi; \
		grep -m 1 -E 'FAIL|[0-9]+ passed' $$log; \
	done; \
	echo "gate-activity-selftest: passed"
