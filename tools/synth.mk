# Synthesis and equivalence

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SYNTH_DIR := build/syn
MECO_SYNTH_DIR := build/syn_meco
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_LIB_NAME := sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SRAM_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_LIB_NAME)

.PHONY: synth equiv

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# The SRAM view limits its address and mask pins to 0.04 ns of slew, which no cell
# meets at the slow corner. Synthesis reads a copy without that limit, and the
# constraints' 1.5 ns limit holds on those pins instead.
$(SYNTH_DIR)/$(SRAM_LIB_NAME) $(MECO_SYNTH_DIR)/$(SRAM_LIB_NAME): $(SRAM_LIB)
	@mkdir -p $(@D)
	@echo "synth: copying the SRAM view without its pin slew limit"
	@grep -q 'max_transition *: *0\.04 *;' $< || { echo "synth: no 0.04 ns limit found in $<"; exit 1; }
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	@! grep -q 'max_transition *: *0\.04' $@.tmp || { echo "synth: limit left in $@"; exit 1; }
	mv $@.tmp $@

$(SYNTH_DIR)/$(DESIGN_TOP).v: tools/synth.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_DIR)/$(SRAM_LIB_NAME)
	@echo "synth: building $@, log in $(SYNTH_DIR)/synth.log"
	set -o pipefail; SYNTH_DIR=$(SYNTH_DIR) gatesyn tools/synth.tcl $(DESIGN_TOP) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# The checker refuses paths through the build link and inputs in its own folder, so
# it runs in the link's target with every input one folder below.
equiv: $(SYNTH_DIR)/$(DESIGN_TOP).v
	@echo "equiv: proving $< against the RTL"
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@PDK_ROOT@|$(realpath $(PDK_ROOT))|g' -e 's|@DIR@|$(notdir $(SYNTH_DIR))|g' \
		tools/eqcheck.yaml > $(SYNTH_DIR)/eqcheck.yaml
	cd $$(realpath build) && eqcheck --config $(notdir $(SYNTH_DIR))/eqcheck.yaml

# Synthesize the metal-only revision's patched RTL and prove it
# Script, constraints and proof job are the base's, run in a folder of its own.
MECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MECO_DESIGN)"))["files"]))')

.PHONY: synth-meco equiv-meco

synth-meco: $(MECO_SYNTH_DIR)/$(DESIGN_TOP).v

$(MECO_SYNTH_DIR)/$(DESIGN_TOP).v: tools/synth.tcl $(MECO_DESIGN) $(MECO_RTL_STAMP) $(wildcard constraints/*.sdc) $(MECO_SYNTH_DIR)/$(SRAM_LIB_NAME)
	@echo "synth-meco: building $@ from the patched RTL, log in $(MECO_SYNTH_DIR)/synth.log"
	set -o pipefail; SYNTH_DIR=$(MECO_SYNTH_DIR) gatesyn tools/synth.tcl $(DESIGN_TOP) $(MECO_RTL_FILES) 2>&1 | tee $(MECO_SYNTH_DIR)/synth.log

equiv-meco: $(MECO_SYNTH_DIR)/$(DESIGN_TOP).v
	@echo "equiv-meco: proving $< against the patched RTL"
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@PDK_ROOT@|$(realpath $(PDK_ROOT))|g' -e 's|@DIR@|$(notdir $(MECO_SYNTH_DIR))|g' \
		tools/eqcheck.yaml > $(MECO_SYNTH_DIR)/eqcheck.yaml
	cd $$(realpath build) && eqcheck --config $(notdir $(MECO_SYNTH_DIR))/eqcheck.yaml

# Prove the placed, scan-stitched netlist against the RTL with scan_en held at 0
# The scan outputs are left out of both sides, because the RTL ties them low
# and the chains that drive them are stitched after placement.
EQ_DIR := build/eq
EQ_PLACED_DB ?= build/pnr/results/sky130hd/karst_roi/base/3_place.odb
EQ_LIBS := --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	--lib $(SYNTH_DIR)/$(SRAM_LIB_NAME)

.PHONY: equiv-placed

equiv-placed: $(SYNTH_DIR)/$(DESIGN_TOP).v
	@test -f $(EQ_PLACED_DB) || { echo "equiv-placed: FAIL, database $(EQ_PLACED_DB) is missing"; exit 1; }
	@mkdir -p $(EQ_DIR)
	@echo "equiv-placed: writing the reference without scan_out"
	gatesyn ref --top $(DESIGN_TOP) $(EQ_LIBS) --remove-port scan_out \
		--findings $(EQ_DIR)/$(DESIGN_TOP)_ref.found -o $(EQ_DIR)/$(DESIGN_TOP)_ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { cat $(EQ_DIR)/ref.log; exit 1; }
	@echo "equiv-placed: writing the netlist of $(EQ_PLACED_DB) without scan_out"
	DB_FILE=$(abspath $(EQ_PLACED_DB)) NETLIST_FILE=$(abspath $(EQ_DIR))/$(DESIGN_TOP)_placed.v REMOVE_PORTS='scan_out*' \
		laypnr -exit -no_init -threads 4 scripts/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1 \
		|| { cat $(EQ_DIR)/write_netlist.log; exit 1; }
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@PDK_ROOT@|$(realpath $(PDK_ROOT))|g' tools/eqcheck_placed.yaml > $(EQ_DIR)/eqcheck_placed.yaml
	@echo "equiv-placed: proving the placed netlist against the RTL"
	cd $$(realpath build) && eqcheck --config eq/eqcheck_placed.yaml > eq/eqcheck_placed.out 2>&1; code=$$?; \
		grep -m1 'Verdict' eq/eqcheck_placed.out; \
		if [ $$code -ne 0 ]; then echo "equiv-placed: FAIL (exit $$code), see build/eq/eqcheck_placed.log"; exit 1; fi

# Count cells by unit, with each unit kept whole
.PHONY: unit-counts

unit-counts: $(SYNTH_DIR)/$(SRAM_LIB_NAME)
	@mkdir -p build/syn_units
	@echo "units: synthesizing with each unit kept, log in build/syn_units/units.log"
	set -o pipefail; gatesyn tools/unit_counts.tcl $(DESIGN_TOP) $(RTL_FILES) > build/syn_units/units.log 2>&1 \
		|| { tail -20 build/syn_units/units.log; exit 1; }
	python3 scripts/unit_table.py build/syn_units/$(DESIGN_TOP)_usage.rpt
