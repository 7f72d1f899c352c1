# Hold and transition ECO

ECO_DIR ?= build/eco
ECO_LAYOUT_DIR ?= $(PNR_DIR)
ECO_BASE_DB ?= $(ECO_LAYOUT_DIR)/results/sky130hd/karst_roi/base/6_final.odb
ECO_FILL_LAYER_MAP ?= $(ECO_LAYOUT_DIR)/sky130hd_fill.lyt
ECO_THREADS = 4
ECO_WORK = $(abspath $(ECO_DIR))/pnr
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/karst_roi/eco
ECO_OUTPUTS = $(addprefix $(ECO_DIR)/karst_roi_eco,.odb .def .gds .v .rpt _changes.rpt _func_timing.rpt _scan_shift_timing.rpt)

# The ECO runs as its own flow variant beside the base layout. The base
# layout folder gives the SRAM views and the fill layer map, and the thread count
# is pinned so that runs repeat exactly.
ECO_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
	LAYOUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS)

ECO_TIMING = $(ECO_LAYOUT) run RUN_LOG_NAME_STEM=eco_timing_$(1)_$(2) RUN_SCRIPT=$(CURDIR)/eco/eco_timing.tcl \
	DB_FILE=$(abspath $(3)) REVISION=$(1) MODE=$(2) \
	TIMING_SDC=$(CURDIR)/eco/karst_roi_eco_$(2).sdc ECO_REPORT_DIR=$(abspath $(ECO_DIR))

.PHONY: eco

eco: $(ECO_FILL_LAYER_MAP)
	@test -f $(ECO_BASE_DB) || { echo "eco: FAIL, base database $(ECO_BASE_DB) is missing"; exit 1; }
	@mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	rm -f $(ECO_OUTPUTS)
	@echo "eco: repairing $(ECO_BASE_DB) with $(ECO_THREADS) threads, log in $(ECO_WORK)/logs"
	$(ECO_LAYOUT) run RUN_LOG_NAME_STEM=eco RUN_SCRIPT=$(CURDIR)/eco/eco.tcl \
		ECO_BASE_DB=$(abspath $(ECO_BASE_DB)) ECO_SDC=$(CURDIR)/eco/karst_roi_eco_flow.sdc \
		ECO_REPORT_DIR=$(abspath $(ECO_DIR))
	@echo "eco: metal fill and final database"
	$(ECO_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@echo "eco: GDS"
	$(ECO_LAYOUT) do-gds KLAYOUT_TECH_FILE=$(abspath $(ECO_FILL_LAYER_MAP))
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/karst_roi_eco.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/karst_roi_eco.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/karst_roi_eco.v
	klayout -zz -rd in_gds=$(ECO_RESULTS)/6_final.gds -rd out_gds=$(ECO_DIR)/karst_roi_eco.gds -r flow/gds_pins.py
	@echo "eco: timing of both layouts in each mode"
	@for mode in func scan_shift; do \
	  $(call ECO_TIMING,base,$$mode,$(ECO_BASE_DB)) || exit 1; \
	  $(call ECO_TIMING,eco,$$mode,$(ECO_DIR)/karst_roi_eco.odb) || exit 1; \
	done
	@missing=0; for file in $(ECO_OUTPUTS); do \
	  test -s $$file || { echo "eco: FAIL, $$file is missing"; missing=1; }; \
	done; \
	exit $$missing
	@echo "eco: done, reports in $(ECO_DIR)"
