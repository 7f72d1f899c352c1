# Metal-only change on the spare cells

MECO_DIR ?= build/meco
MECO_START_DB ?= $(ECO_DIR)/karst_roi_eco.odb
MECO_START_DEF ?= $(ECO_DIR)/karst_roi_eco.def
MECO_CHAINS ?= build/pnr/scan_chains.txt
MECO_SPEF ?= $(ECO_VIEWS_DIR)/karst_roi_ss_100C_1v60.spef
MECO_THREADS = 4
MECO_WORK = $(abspath $(MECO_DIR))/pnr
MECO_RESULTS = $(MECO_WORK)/results/sky130hd/karst_roi/meco
MECO_DB = $(MECO_DIR)/karst_roi_meco.odb
MECO_OUTPUTS = $(addprefix $(MECO_DIR)/karst_roi_meco,.odb .def .gds .v .rpt _changes.rpt)

# The change runs as its own flow variant beside the ECO revision, with the
# thread count pinned so that runs repeat exactly.
MECO_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(MECO_WORK) FLOW_VARIANT=meco \
	LAYOUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(MECO_THREADS)

MECO_TIMING = $(MECO_LAYOUT) run RUN_LOG_NAME_STEM=meco_timing_$(1) RUN_SCRIPT=$(CURDIR)/eco/meco_timing.tcl \
	DB_FILE=$(abspath $(MECO_DB)) MODE=$(1) TIMING_SDC=$(CURDIR)/eco/karst_roi_eco_$(1).sdc \
	MECO_DIR=$(abspath $(MECO_DIR))

.PHONY: meco meco-picture meco-timing

# Time the new paths of a built metal-only revision again
meco-timing:
	@for mode in func func_fast scan_shift; do \
	  $(call MECO_TIMING,$$mode) || exit 1; \
	done

meco: $(ECO_FILL_LAYER_MAP)
	@for file in $(MECO_START_DB) $(MECO_START_DEF) $(MECO_CHAINS) $(MECO_SPEF); do \
	  test -f $$file || { echo "meco: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(MECO_DIR) $(MECO_RESULTS)
	rm -f $(MECO_OUTPUTS) $(MECO_RESULTS)/6_final.*
	@echo "meco: mapping the patch onto the spare cells of $(MECO_START_DEF)"
	python3 eco/meco_map.py --def $(MECO_START_DEF) --chains $(MECO_CHAINS) \
		--json $(MECO_DIR)/karst_roi_meco_map.json --tcl $(MECO_DIR)/karst_roi_meco_map.tcl \
		--chains-out $(MECO_DIR)/scan_chains.txt --spef $(MECO_SPEF)
	@echo "meco: connecting the spares and routing the touched nets with $(MECO_THREADS) threads, log in $(MECO_WORK)/logs"
	$(MECO_LAYOUT) run RUN_LOG_NAME_STEM=meco RUN_SCRIPT=$(CURDIR)/eco/meco.tcl \
		MECO_BASE_DB=$(abspath $(MECO_START_DB)) MECO_MAP=$(abspath $(MECO_DIR))/karst_roi_meco_map.tcl \
		MECO_DIR=$(abspath $(MECO_DIR))
	@echo "meco: splicing the new wires into the ECO revision's layout"
	python3 eco/meco_splice.py --start $(MECO_START_DEF) --unrouted $(MECO_DIR)/karst_roi_meco_unrouted.def \
		--routed $(MECO_DIR)/karst_roi_meco_routed_nets.def --touched $(MECO_DIR)/karst_roi_meco_touched.txt --out $(MECO_RESULTS)/6_final.def \
		--report $(MECO_DIR)/karst_roi_meco_changes.rpt
	@echo "meco: final database, netlist and checks"
	$(MECO_LAYOUT) run RUN_LOG_NAME_STEM=meco_final RUN_SCRIPT=$(CURDIR)/eco/meco_final.tcl \
		MECO_DEF=$(MECO_RESULTS)/6_final.def MECO_DB=$(abspath $(MECO_DB)) \
		MECO_NETLIST=$(abspath $(MECO_DIR))/karst_roi_meco.v MECO_DIR=$(abspath $(MECO_DIR))
	@echo "meco: GDS"
	$(MECO_LAYOUT) do-gds KLAYOUT_TECH_FILE=$(abspath $(ECO_FILL_LAYER_MAP))
	cp $(MECO_RESULTS)/6_final.def $(MECO_DIR)/karst_roi_meco.def
	klayout -zz -rd in_gds=$(MECO_RESULTS)/6_final.gds -rd out_gds=$(MECO_DIR)/karst_roi_meco.gds -r flow/gds_pins.py
	@echo "meco: timing of the new paths in each mode"
	@for mode in func func_fast scan_shift; do \
	  $(call MECO_TIMING,$$mode) || exit 1; \
	done
	@missing=0; for file in $(MECO_OUTPUTS); do \
	  test -s $$file || { echo "meco: FAIL, $$file is missing"; missing=1; }; \
	done; \
	exit $$missing
	@echo "meco: done, reports in $(MECO_DIR)"

# Picture of the patch area with the used spares and the touched nets' wires
MECO_PICTURE ?= $(CURDIR)/doc/images/karst_roi_meco_patch.png

meco-picture:
	@test -f $(MECO_DIR)/karst_roi_meco.def || { echo "meco-picture: FAIL, run make meco first"; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(MECO_DIR)/karst_roi_meco.def \
		-rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(PNR_DIR)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
		-rd map_file=$(MECO_DIR)/karst_roi_meco_map.json -rd touched_file=$(MECO_DIR)/karst_roi_meco_touched.txt \
		-rd start_def=$(MECO_START_DEF) \
		-rd image_file=$(MECO_PICTURE) -r eco/meco_picture.py
