# Karst-ROI layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
LAYOUT_DIR ?= $(BUILD_DIR)/pnr

export DESIGN_NAME = karst_roi
export PLATFORM = sky130hd
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/syn/karst_roi.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/karst_roi_func.sdc

# Libraries and corners
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_VIEW_DIR = $(LAYOUT_DIR)/macros
PDK_ROOT ?= /opt/pdk
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export ADDITIONAL_LEFS = $(MACRO_VIEW_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(MACRO_VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# The typical corner serves the hand-off views and the clock reports only.
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# Floorplan
# The outline is fixed at RTL freeze. CELL_AREA is the standard-cell area
# measured on the routed layout of the frozen RTL, clock tree, repair buffers,
# diodes and taps included, with fill and decap cells left out.
CELL_AREA = 832129
SRAM_COUNT = 8
SRAM_WIDTH = 479.78
SRAM_HEIGHT = 397.5
TARGET_UTILIZATION = 0.46
TARGET_ASPECT_RATIO = 1.4
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72

MACRO_AREA := $(shell awk 'BEGIN { printf "%.1f", $(SRAM_COUNT) * $(SRAM_WIDTH) * $(SRAM_HEIGHT) }')
CORE_TARGET_AREA := $(shell awk 'BEGIN { printf "%.0f", ($(CELL_AREA) + $(MACRO_AREA)) / $(TARGET_UTILIZATION) }')
CORE_ROWS := $(shell awk 'BEGIN { h = sqrt($(CORE_TARGET_AREA) / $(TARGET_ASPECT_RATIO)) / $(ROW_HEIGHT); printf "%d", (h == int(h)) ? h : int(h) + 1 }')
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_ROWS) * $(ROW_HEIGHT) }')
CORE_SITES := $(shell awk 'BEGIN { w = $(TARGET_ASPECT_RATIO) * $(CORE_HEIGHT) / $(SITE_WIDTH); printf "%d", (w == int(w)) ? w : int(w) + 1 }')
CORE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", $(CORE_SITES) * $(SITE_WIDTH) }')

# The core ring sits in this margin, whole sites and rows from the die edge.
DIE_MARGIN_X = 20.24
DIE_MARGIN_Y = 21.76
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", $(CORE_WIDTH) + 2 * $(DIE_MARGIN_X) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_HEIGHT) + 2 * $(DIE_MARGIN_Y) }')
CORE_RIGHT := $(shell awk 'BEGIN { printf "%.2f", $(DIE_MARGIN_X) + $(CORE_WIDTH) }')
CORE_TOP := $(shell awk 'BEGIN { printf "%.2f", $(DIE_MARGIN_Y) + $(CORE_HEIGHT) }')

export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(DIE_MARGIN_X) $(DIE_MARGIN_Y) $(CORE_RIGHT) $(CORE_TOP)
export PLACE_SITE = unithd

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# Stitch the chains after the first global placement, so that the scan pins
# are placed near their ends, and order them again after the final one.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -corner_avoidance 30 -min_distance 3 -min_distance_in_tracks
export SCAN_CHAIN_FILE = $(LAYOUT_DIR)/scan_chains.txt

export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The rows outside the keep-outs and gaps are about a third full, so a
# uniform spread would pull the channel logic away from its macros. A target
# of 0.50 keeps the logic in bands near its pins and leaves the rest free for
# the clock tree and repair. At 0.55 the edge of the occupancy counters in the
# central channel, where the pixel-track wires cross it on their way east,
# overflowed global routing by a track on four gcell edges.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Keep repeaters out of the port register regions, and pull the port
# registers that lie far from one of their pins back toward them
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl
export TNS_END_PERCENT = 100

# Seeds
export OR_SEED = 1

# Parasitics
# Estimates use the slow corner's max RC and the fast corner's min RC.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Clock tree
# The tree uses clkbuf cells alone, whose rise and fall match. A leaf drives
# at most 24 register clock pins of 1.7 fF. With 250 um2 of core for each
# register, 24 registers fill a disc of about 90 um, so a cluster may span
# 110 um: some 350 um of wire and 125 fF in all, which a clkbuf_16 drives in
# 0.21 ns at the slow corner, under the 0.25 ns aim. At 80 um the leaves held
# 7 registers on average and the tree needed a level more.
# Above the leaves the tree builder branches by two to four, so the levels
# follow from the loads N of the ungated tree: the pin and trunk buffers,
# about log2(N) branch levels and the leaf. Release 1.2 has 14,482 sinks in
# about 1,600 leaves, so 2 + 11 + 1 = 14 levels. With 13,400 of the clk
# registers behind 189 gates, N is about 110 leaves and 189 gates, so
# 2 + 9 levels reach a gate, which adds its own level and the one to three
# that its group needs, 13 to 16 levels before balancing.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 110
export SKIP_CTS_REPAIR_TIMING = 1

# The ECO revision may not touch the tree, so every clock net of the base
# is held to the ECO revision's 1.0 ns transition limit at the slow corner.
export CLOCK_NET_MAX_SLEW = 1.0

# Slew repair
# Nets that detour round the macro gaps read up to a third more slew on the
# extracted wires than on the router's estimates, so repair aims 30% under
# the layout's 1.0 ns limit. The ECO then finds little to repair there.
export SLEW_MARGIN = 30

# Timing repair
# The hold margin covers the gap between placement estimates and extracted
# wires at the fast corner. The setup margin is kept for the ECO revision: in
# release 1.3 its hold buffers on the SRAM capture registers and scan hops and
# its transition repair took 0.20 ns off the worst setup path, and the ECO may
# not leave any path below 0 ns in the fast grade.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing
# Metal fill streams to the kit's fill layers (met1 36/28 to met5 59/28)
# through a copy of the platform's layer map, which the make include names.
export USE_FILL = 1
