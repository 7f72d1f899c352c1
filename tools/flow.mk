# Layout flow

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
GUI_EXE ?= openroad
PNR_DIR ?= $(CURDIR)/build/pnr
PNR_NETLIST ?= $(CURDIR)/build/syn/karst_roi.v
PNR_SDC ?= $(CURDIR)/constraints/karst_roi_func.sdc
PNR_RESULTS = $(PNR_DIR)/results/sky130hd/karst_roi/base
PNR_THREADS = 8
PICTURE ?= $(CURDIR)/doc/images/karst_roi_placed.png
PLACE_CHECK_DB ?= $(PNR_RESULTS)/3_place.odb
PLACE_CHECK_SDC ?= $(PNR_SDC)

# The netlist and SDC come from synthesis, so the flow's own synthesis
# targets are marked as made. The SDC is sourced from its own folder, where
# it finds the files that it sources in turn.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(PNR_DIR) \
	LAYOUT_DIR=$(PNR_DIR) SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) PNR_SEED=1 \
	-o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

LAYOUT_SCRIPT = $(LAYOUT) run RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) RUN_SCRIPT=$(CURDIR)/$(1)

PLACE_CHECKS = $(call LAYOUT_SCRIPT,flow/check_place.tcl) DB_FILE=$(abspath $(PLACE_CHECK_DB)) \
	TIMING_SDC=$(abspath $(PLACE_CHECK_SDC))

.PHONY: layout-inputs floorplan place place-checks def picture

# A new netlist or SDC removes the flow's database of the netlist, which the
# marked targets above would otherwise keep.
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) $(wildcard $(dir $(PNR_SDC))*.sdc)
	@echo "layout: taking $(PNR_NETLIST)"
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $@
	echo 'source $(abspath $(PNR_SDC))' > $(PNR_RESULTS)/1_2_yosys.sdc
	rm -f $(PNR_RESULTS)/1_synth.odb

# The SRAM views are made once, because their dates start the whole flow again.
MACRO_VIEWS = $(addprefix $(PNR_DIR)/macros/sky130_sram_1kbyte_1rw1r_32x256_8,.lef _TT_1p8V_25C.lib)

$(MACRO_VIEWS) &: flow/macro_views.sh
	flow/macro_views.sh $(PNR_DIR)/macros

layout-inputs: $(PNR_RESULTS)/1_2_yosys.v $(MACRO_VIEWS)

floorplan: layout-inputs
	@echo "layout: floorplan"
	$(LAYOUT) floorplan
	$(call LAYOUT_SCRIPT,flow/write_def.tcl) DB_FILE=$(PNR_RESULTS)/2_floorplan.odb DEF_FILE=$(PNR_DIR)/karst_roi_floorplan.def

place: floorplan
	@echo "layout: placement"
	$(LAYOUT) place
	$(call LAYOUT_SCRIPT,flow/write_def.tcl) DB_FILE=$(PNR_RESULTS)/3_3_place_gp.odb DEF_FILE=$(PNR_DIR)/karst_roi_global_placed.def
	$(call LAYOUT_SCRIPT,flow/report_timing.tcl) DB_FILE=$(PNR_RESULTS)/3_place.odb TIMING_SDC=$(abspath $(PNR_SDC)) REPORT_FILE=$(PNR_DIR)/karst_roi_placed_timing.rpt
	$(PLACE_CHECKS)

# Check a placed database again without rerunning the flow
place-checks:
	$(PLACE_CHECKS)

def: place
	$(call LAYOUT_SCRIPT,flow/write_def.tcl) DB_FILE=$(PNR_RESULTS)/3_place.odb DEF_FILE=$(PNR_DIR)/karst_roi_placed.def

# The picture is drawn without the viewer's window, whose save_image writes
# nothing (GUI-0078) on the offscreen platform here.
picture: def
	@echo "layout: picture"
	mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen $(LAYOUT) run OPENROAD_EXE=$(GUI_EXE) RUN_LOG_NAME_STEM=picture \
		RUN_SCRIPT=$(CURDIR)/flow/picture.tcl DEF_FILE=$(PNR_DIR)/karst_roi_placed.def IMAGE_FILE=$(PICTURE) \
		DENSITY_IMAGE=$(PNR_DIR)/karst_roi_placed_density.png CONGESTION_IMAGE=$(PNR_DIR)/karst_roi_placed_congestion.png

