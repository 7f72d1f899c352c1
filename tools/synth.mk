# Synthesis and equivalence

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SYNTH_DIR := build/syn
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_LIB_NAME := sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SRAM_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_LIB_NAME)

.PHONY: synth eqcheck

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# The SRAM view limits its address and mask pins to 0.04 ns of slew, which no cell
# meets at the slow corner. Synthesis reads a copy without that limit, and the
# constraints' 1.5 ns limit holds on those pins instead.
$(SYNTH_DIR)/$(SRAM_LIB_NAME): $(SRAM_LIB)
	@mkdir -p $(@D)
	@echo "synth: copying the SRAM view without its pin slew limit"
	@grep -q 'max_transition *: *0\.04 *;' $< || { echo "synth: no 0.04 ns limit found in $<"; exit 1; }
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	@! grep -q 'max_transition *: *0\.04' $@.tmp || { echo "synth: limit left in $@"; exit 1; }
	mv $@.tmp $@

$(SYNTH_DIR)/$(DESIGN_TOP).v: tools/synth.tcl design.json $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_DIR)/$(SRAM_LIB_NAME)
	@echo "synth: building $@, log in $(SYNTH_DIR)/synth.log"
	set -o pipefail; gatesyn tools/synth.tcl $(DESIGN_TOP) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

# The checker refuses paths through the build link and inputs in its own folder, so
# it runs in the link's target with every input one folder below.
eqcheck: $(SYNTH_DIR)/$(DESIGN_TOP).v
	@echo "eqcheck: proving $< against the RTL"
	sed -e 's|@TOP@|$(DESIGN_TOP)|g' -e 's|@PDK_ROOT@|$(realpath $(PDK_ROOT))|g' tools/eqcheck.yaml > $(SYNTH_DIR)/eqcheck.yaml
	cd $$(realpath build) && eqcheck --config syn/eqcheck.yaml
