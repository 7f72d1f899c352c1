# Layout flow

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= /usr/local/bin/laypnr
GUI_EXE ?= openroad
PNR_DIR ?= $(CURDIR)/build/pnr
PNR_NETLIST ?= $(CURDIR)/build/syn/karst_roi.v
PNR_SDC ?= $(CURDIR)/constraints/karst_roi_flow.sdc
PNR_RESULTS = $(PNR_DIR)/results/sky130hd/karst_roi/base
PNR_THREADS = 10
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

.PHONY: layout-inputs floorplan place place-checks def picture FORCE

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

# Tree builder options
# The bound covers the tree's own skew and the reserve that the builder keeps
# for legalizing and routing, which it put at 0.51 ns for this netlist. With
# 0.35 ns it balanced the gated branches with further levels: 21 levels, a
# mean insertion delay of 6.13 ns and 0.66 ns of skew over all registers at
# the slow corner after routing. At 0.25 ns it did the same on the release
# 1.3 netlist. With 0.6 ns the routed tree came to 5.16 ns and 0.53 ns, under
# the 0.58 ns of release 1.3. The make variables in the options come from the
# flow settings.
CTS_MAX_SKEW ?= 0.6
CTS_TIMING ?=
CTS_ARGS = -sink_clustering_enable -buf_list {$$(CTS_BUF_LIST)} \
	-sink_clustering_size $$(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) \
	-max_skew $(CTS_MAX_SKEW) $(CTS_TIMING)

STAGE_DEF = $(call LAYOUT_SCRIPT,flow/write_def.tcl) DB_FILE=$(PNR_RESULTS)/$(1).odb DEF_FILE=$(PNR_DIR)/karst_roi_$(2).def

.PHONY: cts route final gds views clock-report routed-report routed-timing review-report grade-report picture-routed

# The placed database is remade only when the flow finds it out of date, and
# later stages follow its date.
$(PNR_RESULTS)/3_place.odb: layout-inputs FORCE
	$(LAYOUT) place

# Write the floorplan and placement DEFs whenever placement is redone
$(PNR_DIR)/karst_roi_placed.def: $(PNR_RESULTS)/3_place.odb
	$(call STAGE_DEF,2_floorplan,floorplan)
	$(call STAGE_DEF,3_place,placed)

$(PNR_RESULTS)/4_cts.odb: $(PNR_DIR)/karst_roi_placed.def flow/cts.tcl flow/layer_rc.tcl flow/config.mk
	@echo "layout: clock trees"
	$(LAYOUT) run RUN_LOG_NAME_STEM=4_1_cts RUN_SCRIPT=$(CURDIR)/flow/cts.tcl \
		TIMING_SDC=$(abspath $(PNR_SDC)) CTS_ARGS='$(CTS_ARGS)'
	test $(PNR_RESULTS)/4_1_cts.odb -nt $<
	cp $(PNR_RESULTS)/4_1_cts.odb $@
	$(call STAGE_DEF,4_cts,cts)

cts: $(PNR_RESULTS)/4_cts.odb clock-report

clock-report:
	$(call LAYOUT_SCRIPT,flow/report_clocks.tcl) DB_FILE=$(PNR_RESULTS)/4_cts.odb \
		TIMING_SDC=$(abspath $(PNR_SDC)) REPORT_FILE=$(PNR_DIR)/karst_roi_clocks_cts.rpt

# Layer map with the kit's fill layers
# The platform's map names no fill layers, and the platform settings are read
# after the design's, so the copy is given on the command line. The copy
# also leaves the soft placement blockages out of the GDS, which would
# otherwise land on a layer of their own.
FILL_LAYER_MAP = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';
$(PNR_DIR)/sky130hd_fill.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(dir $@)
	sed -e "s|layer_map('areaid.analog|layer_map($(FILL_LAYER_MAP)'areaid.analog|" \
		-e 's|<produce-placement-blockages>true|<produce-placement-blockages>false|' $< > $@.tmp
	test "$$(grep -c 'met5.FILL : 59/28' $@.tmp)" -eq 1
	mv $@.tmp $@

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/4_cts.odb flow/global_route.tcl flow/route_capacity.tcl flow/antennas.tcl flow/decap.tcl
	@echo "layout: routing"
	$(LAYOUT) route
	$(call STAGE_DEF,5_1_grt,global_routed)
	$(call STAGE_DEF,5_route,routed)

route: $(PNR_RESULTS)/5_route.odb

# The final DEF and GDS are what sign-off reads.
FINAL_DEF = $(PNR_DIR)/karst_roi_final.def
FINAL_GDS = $(PNR_DIR)/karst_roi_final.gds

$(FINAL_GDS): $(PNR_RESULTS)/5_route.odb $(PNR_DIR)/sky130hd_fill.lyt flow/gds_pins.py tools/flow.mk
	@echo "layout: final database, fill and GDS"
	$(LAYOUT) finish KLAYOUT_TECH_FILE=$(PNR_DIR)/sky130hd_fill.lyt
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DEF)
	klayout -zz -rd in_gds=$(PNR_RESULTS)/6_final.gds -rd out_gds=$@ -r flow/gds_pins.py

final gds: $(FINAL_GDS)

# Hand-off views of each revision
VIEWS_ROOT = $(CURDIR)/build/views
VIEW_CORNERS = slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95

VIEWS_DB = $(PNR_RESULTS)/6_final.odb
VIEWS_GDS = $(FINAL_GDS)
VIEWS_FUNC_SDC = $(CURDIR)/constraints/karst_roi_func.sdc
VIEWS_SCAN_SDC = $(CURDIR)/constraints/karst_roi_scan_shift.sdc
VIEWS_FAST_SDC = $(CURDIR)/constraints/karst_roi_func_fast.sdc
VIEWS_DIR = $(VIEWS_ROOT)/base

ECO_VIEWS_DB = $(CURDIR)/build/eco/karst_roi_eco.odb
ECO_VIEWS_GDS = $(CURDIR)/build/eco/karst_roi_eco.gds
ECO_VIEWS_FUNC_SDC = $(CURDIR)/eco/karst_roi_eco_func.sdc
ECO_VIEWS_SCAN_SDC = $(CURDIR)/eco/karst_roi_eco_scan_shift.sdc
ECO_VIEWS_FAST_SDC = $(CURDIR)/eco/karst_roi_eco_func_fast.sdc
ECO_VIEWS_DIR = $(VIEWS_ROOT)/eco

MECO_VIEWS_DB = $(CURDIR)/build/meco/karst_roi_meco.odb
MECO_VIEWS_GDS = $(CURDIR)/build/meco/karst_roi_meco.gds
MECO_VIEWS_DIR = $(VIEWS_ROOT)/meco

# Corner names and the SPEF of each corner in a views folder
VIEW_CORNER_KEYS = $(foreach pair,$(VIEW_CORNERS),$(firstword $(subst :, ,$(pair))))
VIEW_SPEF_FILES = $(foreach pair,$(VIEW_CORNERS),$(subst :, $(1)/karst_roi_,$(pair)).spef)
SPEF_FILES = $(call VIEW_SPEF_FILES,$(VIEWS_DIR))

# Fail on a hand-off SDC that is missing or sources another file
SDC_SELF_CONTAINED = for sdc in $(1); do \
	  test -s $$sdc || { echo "views: $$sdc is missing or empty"; exit 1; }; \
	  grep -nE '^[[:space:]]*source[[:space:]]' $$sdc; found=$$?; \
	  if [ $$found -ne 1 ]; then echo "views: $$sdc sources another file or can't be read"; exit 1; fi; \
	done; echo "views: $(words $(1)) SDCs, none sources another file"

# Write the views of one revision
# Arguments: database, GDS, functional SDC, scan-shift SDC, folder, SDC of
# the fast grade.
# The mode SDCs are written back out once the clocks are propagated, so that
# the port budgets no longer need the sign-off helper or any other sourced
# file. Each corner's Liberty then gets a session of its own, because with
# several corners loaded the fast view takes the slow corner's delays and
# hides hold misses. It is timed from the written functional SDC without
# set_driving_cell, which the model would otherwise count into every arc.
define WRITE_VIEWS
	@echo "views: $(notdir $(1)) into $(5)"
	for file in $(1) $(2) $(3) $(4) $(6); do test -f $$file || { echo "views: $$file is missing"; exit 1; }; done
	mkdir -p $(5)
	rm -f $(5)/karst_roi*
	for pair in $(VIEW_CORNERS); do \
	  $(call LAYOUT_SCRIPT,flow/views_parasitics.tcl) RUN_LOG_NAME_STEM=views_$(notdir $(5))_parasitics_$${pair%%:*} \
	    CORNERS=$${pair%%:*} DB_FILE=$(1) VIEWS_DIR=$(5) || exit 1; \
	done
	for pair in func:$(3) func_fast:$(6) scan_shift:$(4); do \
	  $(call LAYOUT_SCRIPT,flow/views_sdc.tcl) RUN_LOG_NAME_STEM=views_$(notdir $(5))_$${pair%%:*} \
	    CORNERS="$(VIEW_CORNER_KEYS)" DB_FILE=$(1) SPEF_FILES="$(call VIEW_SPEF_FILES,$(5))" \
	    TIMING_SDC=$${pair#*:} SDC_OUT=$(5)/karst_roi_$${pair%%:*}.sdc || exit 1; \
	done
	$(call SDC_SELF_CONTAINED,$(5)/karst_roi_func.sdc $(5)/karst_roi_func_fast.sdc $(5)/karst_roi_scan_shift.sdc)
	sed '/set_driving_cell/d' $(5)/karst_roi_func.sdc > $(PNR_DIR)/karst_roi_views_$(notdir $(5)).sdc
	for pair in $(VIEW_CORNERS); do \
	  $(call LAYOUT_SCRIPT,flow/views.tcl) RUN_LOG_NAME_STEM=views_$(notdir $(5))_liberty_$${pair%%:*} \
	    CORNERS=$${pair%%:*} DB_FILE=$(1) VIEWS_DIR=$(5) \
	    TIMING_SDC=$(PNR_DIR)/karst_roi_views_$(notdir $(5)).sdc || exit 1; \
	done
	cp $(2) $(5)/karst_roi.gds
	ls -l $(5)
endef

.PHONY: views-eco views-meco check-views-sdc insertion-report clock-levels-report

views: $(VIEWS_GDS)
	$(call WRITE_VIEWS,$(VIEWS_DB),$(VIEWS_GDS),$(VIEWS_FUNC_SDC),$(VIEWS_SCAN_SDC),$(VIEWS_DIR),$(VIEWS_FAST_SDC))

views-eco: $(ECO_VIEWS_GDS)
	$(call WRITE_VIEWS,$(ECO_VIEWS_DB),$(ECO_VIEWS_GDS),$(ECO_VIEWS_FUNC_SDC),$(ECO_VIEWS_SCAN_SDC),$(ECO_VIEWS_DIR),$(ECO_VIEWS_FAST_SDC))

# The metal-only revision keeps the ECO revision's constraints
views-meco:
	$(call WRITE_VIEWS,$(MECO_VIEWS_DB),$(MECO_VIEWS_GDS),$(ECO_VIEWS_FUNC_SDC),$(ECO_VIEWS_SCAN_SDC),$(MECO_VIEWS_DIR),$(ECO_VIEWS_FAST_SDC))

# Check the hand-off SDCs of the revisions again
VIEWS_SDC_DIRS ?= $(VIEWS_DIR) $(ECO_VIEWS_DIR)
VIEWS_SDC_FILES = $(foreach dir,$(VIEWS_SDC_DIRS),$(dir)/karst_roi_func.sdc $(dir)/karst_roi_func_fast.sdc $(dir)/karst_roi_scan_shift.sdc)

check-views-sdc:
	$(call SDC_SELF_CONTAINED,$(VIEWS_SDC_FILES))

# Clock insertion delay and skew at the SRAMs and port registers
# The report fails on a group of sinks that comes out empty, so a pattern
# that no longer matches the layout stops it.
INSERTION_DB = $(VIEWS_DB)
INSERTION_VIEWS = $(VIEWS_DIR)
INSERTION_SDC = $(VIEWS_FUNC_SDC)
INSERTION_REPORT = $(PNR_DIR)/karst_roi_insertion.rpt
SRAM_CLOCK_PINS = u_bank_*.u_sram/clk0 u_bank_*.u_sram/clk1
PORT_INTERFACES = trk_ hit_ roi_ ref_ s_axi_

insertion-report: views
	rm -f $(INSERTION_REPORT) $(foreach corner,$(VIEW_CORNER_KEYS),$(PNR_DIR)/karst_roi_insertion_$(corner).rpt)
	for pair in $(VIEW_CORNERS); do \
	  $(call LAYOUT_SCRIPT,flow/report_insertion.tcl) RUN_LOG_NAME_STEM=report_insertion_$${pair%%:*} \
	    CORNERS=$${pair%%:*} DB_FILE=$(INSERTION_DB) SPEF_FILE=$(INSERTION_VIEWS)/karst_roi_$${pair#*:}.spef \
	    TIMING_SDC=$(INSERTION_SDC) SRAM_CLOCK_PINS="$(SRAM_CLOCK_PINS)" INTERFACES="$(PORT_INTERFACES)" \
	    REPORT_FILE=$(PNR_DIR)/karst_roi_insertion_$${pair%%:*}.rpt || exit 1; \
	done
	cat $(foreach corner,$(VIEW_CORNER_KEYS),$(PNR_DIR)/karst_roi_insertion_$(corner).rpt) > $(INSERTION_REPORT)
	@echo "insertion: report written to $(INSERTION_REPORT)"

# Clock tree levels and the clock paths to sample sinks at each corner
# The report fails on a group of sinks that comes out empty or a path that
# leaves the tree, so a pattern that no longer matches the layout stops it.
CLOCK_LEVELS_REPORT = $(PNR_DIR)/karst_roi_clock_levels.rpt
CLOCK_LEVELS_INTERFACES = trk_ roi_

clock-levels-report: views
	rm -f $(CLOCK_LEVELS_REPORT) $(foreach corner,$(VIEW_CORNER_KEYS),$(PNR_DIR)/karst_roi_clock_levels_$(corner).rpt)
	for pair in $(VIEW_CORNERS); do \
	  $(call LAYOUT_SCRIPT,flow/report_clock_levels.tcl) RUN_LOG_NAME_STEM=report_clock_levels_$${pair%%:*} \
	    CORNERS=$${pair%%:*} DB_FILE=$(INSERTION_DB) SPEF_FILE=$(INSERTION_VIEWS)/karst_roi_$${pair#*:}.spef \
	    TIMING_SDC=$(INSERTION_SDC) SRAM_CLOCK_PINS="$(SRAM_CLOCK_PINS)" INTERFACES="$(CLOCK_LEVELS_INTERFACES)" \
	    REPORT_FILE=$(PNR_DIR)/karst_roi_clock_levels_$${pair%%:*}.rpt || exit 1; \
	done
	cat $(foreach corner,$(VIEW_CORNER_KEYS),$(PNR_DIR)/karst_roi_clock_levels_$(corner).rpt) > $(CLOCK_LEVELS_REPORT)
	@echo "clock levels: report written to $(CLOCK_LEVELS_REPORT)"

# Clock report on the extracted corners
routed-report: views
	$(call LAYOUT_SCRIPT,flow/report_clocks.tcl) DB_FILE=$(PNR_RESULTS)/6_final.odb CORNERS="slow typ fast" \
		TIMING_SDC=$(abspath $(PNR_SDC)) REPORT_FILE=$(PNR_DIR)/karst_roi_clocks_routed.rpt \
		SPEF_FILES="$(SPEF_FILES)"
	$(call LAYOUT_SCRIPT,flow/report_clocks.tcl) DB_FILE=$(PNR_RESULTS)/6_final.odb CORNERS=typ \
		TIMING_SDC=$(abspath $(PNR_SDC)) REPORT_FILE=$(PNR_DIR)/karst_roi_clocks_routed_typ.rpt \
		SPEF_FILES="typ $(VIEWS_DIR)/karst_roi_tt_025C_1v80.spef" CLOCK_NET_MAX_SLEW=

# Picture of the routed layout
# OpenROAD draws the density and wiring maps. KLayout draws the picture for
# the documents, since OpenROAD's viewer marks no instances without its
# window, where save_image writes nothing (GUI-0078).
picture-routed: $(FINAL_GDS)
	QT_QPA_PLATFORM=offscreen $(LAYOUT) run OPENROAD_EXE=$(GUI_EXE) RUN_LOG_NAME_STEM=picture_routed \
		RUN_SCRIPT=$(CURDIR)/flow/picture.tcl DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(PNR_DIR)/karst_roi_routed_cells.png \
		DENSITY_IMAGE=$(PNR_DIR)/karst_roi_routed_density.png CONGESTION_IMAGE=$(PNR_DIR)/karst_roi_routed_congestion.png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(FINAL_DEF) \
		-rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(PNR_DIR)/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
		-rd image_file=$(CURDIR)/doc/images/karst_roi_routed.png -r flow/picture_routed.py

# Routed timing on the extracted corners, with the flow's constraints and those of both grades
routed-timing: views
	for sdc in flow func func_fast; do \
	  $(call LAYOUT_SCRIPT,flow/report_routed.tcl) DB_FILE=$(PNR_RESULTS)/6_final.odb CORNERS="slow typ fast" \
	    SPEF_FILES="$(SPEF_FILES)" TIMING_SDC=$(CURDIR)/constraints/karst_roi_$$sdc.sdc \
	    REPORT_FILE=$(PNR_DIR)/karst_roi_routed_timing_$$sdc.rpt || exit 1; \
	done

# Paths and pins that the design review named, at the slow and fast corners
review-report: views
	$(call LAYOUT_SCRIPT,flow/report_review.tcl) DB_FILE=$(PNR_RESULTS)/6_final.odb CORNERS="slow fast" \
		SPEF_FILES="slow $(VIEWS_DIR)/karst_roi_ss_100C_1v60.spef fast $(VIEWS_DIR)/karst_roi_ff_n40C_1v95.spef" \
		TIMING_SDC=$(CURDIR)/constraints/karst_roi_func.sdc REPORT_FILE=$(PNR_DIR)/karst_roi_review_paths.rpt
	$(call LAYOUT_SCRIPT,flow/report_review.tcl) DB_FILE=$(PNR_RESULTS)/6_final.odb CORNERS="slow fast" \
		SPEF_FILES="slow $(VIEWS_DIR)/karst_roi_ss_100C_1v60.spef fast $(VIEWS_DIR)/karst_roi_ff_n40C_1v95.spef" \
		TIMING_SDC=$(CURDIR)/constraints/karst_roi_func_fast.sdc REPORT_FILE=$(PNR_DIR)/karst_roi_review_paths_fast.rpt

# Setup paths of a grade by start and end unit, one corner a session
# GRADE_DB and GRADE_SPEF_DIR may name another layout, with its extracted
# corners named as the views name them.
GRADE_DB ?= $(PNR_RESULTS)/6_final.odb
GRADE_SPEF_DIR ?= $(VIEWS_DIR)
GRADE_SPEF_PREFIX ?= karst_roi_
GRADE_DIR ?= $(PNR_DIR)/grade
GRADE_SDC ?= func_fast

grade-report:
	mkdir -p $(GRADE_DIR)
	for pair in $(VIEW_CORNERS); do \
	  $(call LAYOUT_SCRIPT,flow/report_grade.tcl) RUN_LOG_NAME_STEM=report_grade_$(GRADE_SDC)_$${pair%%:*} \
	    CORNER=$${pair%%:*} DB_FILE=$(abspath $(GRADE_DB)) SPEF_FILE=$(abspath $(GRADE_SPEF_DIR))/$(GRADE_SPEF_PREFIX)$${pair#*:}.spef \
	    TIMING_SDC=$(CURDIR)/constraints/karst_roi_$(GRADE_SDC).sdc SLACK_WINDOW=0.5 PATH_COUNT=10 \
	    REPORT_FILE=$(abspath $(GRADE_DIR))/$(GRADE_SDC).$${pair%%:*}.rpt \
	    PATHS_FILE=$(abspath $(GRADE_DIR))/$(GRADE_SDC).$${pair%%:*}.paths.rpt || exit 1; \
	done
