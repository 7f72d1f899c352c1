# Karst-ROI build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/karst_roi.toml
SIGNOFF_CORES ?= 8

# Metal-only ECO revision, from the frozen RTL and the STATUS patch
MECO_DESIGN := eco/karst_roi_meco.json
MECO_SIGNOFF_CONFIG := signoff/karst_roi_meco.toml
MECO_RTL_DIR := build/meco/rtl
MECO_RTL_STAMP := $(MECO_RTL_DIR)/patched.sha256

.PHONY: all model-test bench coverage mutants early check-layout check-selftest ci clean signoff layout-all meco-all meco-checks meco-selftest meco-masks ir-fast

all: bench

# Tool-specific targets: synthesis, equivalence, simulation, layout
include tools/tools.mk
include tools/synth.mk
include tools/sim.mk
include tools/flow.mk
include tools/eco.mk
include tools/meco.mk
include tools/gates.mk
include tools/power.mk

# Run the reference model's own tests
model-test:
	python3 -m unittest discover -s tests/model -v

# Check the lock, the design description and every bench run on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_bench

# Measure line and branch coverage of the bench runs
coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff_coverage

# Run the mutant draw against the bench
mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff_mutants

# Hold the placed design's constraints and taps to the limits
early: build/pnr/karst_roi_placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early build/pnr/karst_roi_placed.def --out build/signoff_early

clean:
	rm -rf build/*

# Hold the placed design and the flow settings to the floorplan and scan targets
check-layout:
	python3 flow/check_layout.py

# Show that the project's own checks fail on known-bad inputs
check-selftest:
	@echo "selftest: layout check on a bad floorplan must fail"
	@if python3 flow/check_layout.py --def tests/cases/check_layout_bad.def --chains tests/cases/check_layout_bad_chains.txt; then \
		echo "selftest: FAIL, the layout check passed a bad floorplan"; exit 1; \
	else \
		echo "selftest: pass, the layout check refused the bad floorplan"; \
	fi
	@echo "selftest: layout check on a far port register and broken spares must fail on each"
	@python3 flow/check_layout.py --def tests/cases/check_layout_ports_spares.def \
		--chains tests/cases/check_layout_bad_chains.txt > build/selftest_ports_spares.log 2>&1; \
	for expected in "FAIL trk_ port registers" "FAIL spare clusters" "FAIL spare outputs open" "FAIL spare reach"; do \
		if ! grep -q "$$expected" build/selftest_ports_spares.log; then \
			echo "selftest: FAIL, no '$$expected' in build/selftest_ports_spares.log"; exit 1; \
		fi; \
	done; \
	echo "selftest: pass, the layout check refused the far port register and the broken spares"
	@for case in "place_checks_unmatched:warnings in the constraints" "place_checks_unconstrained:unconstrained endpoints"; do \
		sdc=tests/cases/$${case%%:*}.sdc; expected="$${case#*:}"; log=build/selftest_$${case%%:*}.log; \
		echo "selftest: placement checks with $$sdc must fail with '$$expected'"; \
		if $(MAKE) -s place-checks PLACE_CHECK_SDC=$$sdc > $$log 2>&1; then \
			echo "selftest: FAIL, the placement checks passed $$sdc"; exit 1; \
		elif ! grep -q "$$expected" $$log; then \
			echo "selftest: FAIL, the placement checks stopped for another reason, see $$log"; exit 1; \
		else \
			echo "selftest: pass, the placement checks refused $$sdc"; \
		fi; \
	done
	@for case in "off_span:outside its span:s/-pin_name hit_ready -layer met2 -location {[0-9.]*/-pin_name hit_ready -layer met2 -location {1500.00/" \
		"missing:has no place:/-pin_name trk_valid /d"; do \
		name=$${case%%:*}; rest=$${case#*:}; expected=$${rest%%:*}; edit=$${rest#*:}; \
		file=$(CURDIR)/build/selftest_pins_$$name.tcl; log=build/selftest_pins_$$name.log; \
		sed -e "$$edit" flow/pin_placement.tcl > $$file; \
		if cmp -s $$file flow/pin_placement.tcl; then echo "selftest: FAIL, the $$name pin list equals the real one"; exit 1; fi; \
		echo "selftest: pin placement with a pin list $$name must fail with '$$expected'"; \
		if $(call LAYOUT_SCRIPT,flow/pins_check.tcl) DB_FILE=$(PNR_RESULTS)/3_1_place_gp_skip_io.odb \
			PIN_PLACEMENT_FILE=$$file > $$log 2>&1; then \
			echo "selftest: FAIL, the pin check passed $$file"; exit 1; \
		elif ! grep -q "$$expected" $$log; then \
			echo "selftest: FAIL, the pin check stopped for another reason, see $$log"; exit 1; \
		else \
			echo "selftest: pass, the pin check refused $$file"; \
		fi; \
	done
	@echo "selftest: the hand-off SDC check on a mode SDC that sources a helper must fail"
	@if $(MAKE) -s check-views-sdc VIEWS_SDC_FILES=constraints/karst_roi_func.sdc > build/selftest_views_sdc.log 2>&1; then \
		echo "selftest: FAIL, the hand-off SDC check passed constraints/karst_roi_func.sdc"; exit 1; \
	elif ! grep -q "sources another file" build/selftest_views_sdc.log; then \
		echo "selftest: FAIL, the hand-off SDC check stopped for another reason, see build/selftest_views_sdc.log"; exit 1; \
	else \
		echo "selftest: pass, the hand-off SDC check refused it"; \
	fi
	@echo "selftest: the Liberty comparison of a file without timing arcs must fail"
	@if python3 scripts/compare_liberty.py tests/cases/timing_summary_bad.json tests/cases/timing_summary_bad.json > build/selftest_compare_liberty.log 2>&1; then \
		echo "selftest: FAIL, the Liberty comparison passed a file without arcs"; exit 1; \
	elif ! grep -q "no timing arcs found" build/selftest_compare_liberty.log; then \
		echo "selftest: FAIL, the Liberty comparison stopped for another reason, see build/selftest_compare_liberty.log"; exit 1; \
	else \
		echo "selftest: pass, the Liberty comparison refused it"; \
	fi
	@echo "selftest: the timing summary of a report without slack items must fail"
	@if python3 scripts/timing_summary.py build/selftest_timing_summary.rst base=tests/cases/timing_summary_bad.json > build/selftest_timing_summary.log 2>&1; then \
		echo "selftest: FAIL, the timing summary passed tests/cases/timing_summary_bad.json"; exit 1; \
	elif ! grep -q "has no items of the slack check" build/selftest_timing_summary.log; then \
		echo "selftest: FAIL, the timing summary stopped for another reason, see build/selftest_timing_summary.log"; exit 1; \
	else \
		echo "selftest: pass, the timing summary refused it"; \
	fi

# ECO checks: frozen macros and power grid, disturbance and hold-buffer area
.PHONY: eco-checks eco-selftest
ECO_BASE_DEF := build/pnr/karst_roi_final.def
ECO_DEF := build/eco/karst_roi_eco.def
ECO_DB := build/eco/karst_roi_eco.odb
ECO_CASES := tests/cases/eco

eco-checks:
	@failed=""; \
	python3 eco/check_frozen_layout.py $(ECO_BASE_DEF) $(ECO_DEF) || failed="$$failed check_frozen_layout"; \
	python3 eco/measure_disturbance.py $(ECO_BASE_DEF) $(ECO_DEF) || failed="$$failed measure_disturbance"; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: passed"

# Each case is script|ECO DEF|expected message, where PASS means the script must pass
eco-selftest:
	@mkdir -p build/eco_selftest
	@for case in \
		"check_frozen_layout|eco_refill|PASS" \
		"check_frozen_layout|eco_macro_moved|macro u_bank_0.u_sram was" \
		"check_frozen_layout|eco_stripe_changed|VDD shape only in the base" \
		"check_frozen_layout|bad_syntax|cannot parse COMPONENTS" \
		"measure_disturbance|eco_refill|PASS" \
		"measure_disturbance|eco_resized|added or resized instances are" \
		"measure_disturbance|eco_moved|moved cells are" \
		"measure_disturbance|eco_hold_added|hold buffers take" \
		"measure_disturbance|eco_spare_moved|spare cells changed" \
		"measure_disturbance|bad_syntax|cannot parse COMPONENTS" \
		"measure_disturbance|missing|missing DEF"; do \
		IFS='|' read -r script eco expected <<< "$$case"; \
		log=build/eco_selftest/$${script}_$$eco.log; \
		echo "eco-selftest: $$script on $$eco must give '$$expected'"; \
		python3 eco/$$script.py $(ECO_CASES)/base.def $(ECO_CASES)/$$eco.def > $$log 2>&1; status=$$?; \
		if [ "$$expected" = PASS ] && [ $$status -ne 0 ]; then \
			echo "eco-selftest: FAIL, $$script refused a clean ECO, see $$log"; exit 1; \
		elif [ "$$expected" != PASS ] && [ $$status -eq 0 ]; then \
			echo "eco-selftest: FAIL, $$script passed $$eco"; exit 1; \
		elif ! grep -qF "$$expected" $$log; then \
			echo "eco-selftest: FAIL, $$script stopped for another reason, see $$log"; exit 1; \
		fi; \
	done; \
	echo "eco-selftest: passed"

# Each case is unrouted DEF|routed DEF|expected message for the patch splice
MECO_CASES = tests/cases/meco

meco-selftest:
	@mkdir -p build/meco_selftest
	@for case in \
		"unrouted|routed|PASS" \
		"unrouted|routed_met4_lost|lost 2 old wire pieces on met4" \
		"unrouted_kept_changed|routed|untouched nets differ from the start"; do \
		IFS='|' read -r unrouted routed expected <<< "$$case"; \
		log=build/meco_selftest/$${unrouted}_$$routed.log; \
		echo "meco-selftest: splice of $$routed into $$unrouted must give '$$expected'"; \
		python3 eco/meco_splice.py --start $(MECO_CASES)/start.def --unrouted $(MECO_CASES)/$$unrouted.def \
			--routed $(MECO_CASES)/$$routed.def --touched $(MECO_CASES)/touched.txt \
			--out build/meco_selftest/spliced.def --report build/meco_selftest/changes.rpt > $$log 2>&1; status=$$?; \
		if [ "$$expected" = PASS ] && [ $$status -ne 0 ]; then \
			echo "meco-selftest: FAIL, the splice refused a clean patch, see $$log"; exit 1; \
		elif [ "$$expected" != PASS ] && [ $$status -eq 0 ]; then \
			echo "meco-selftest: FAIL, the splice passed $$routed into $$unrouted"; exit 1; \
		elif ! grep -qF "$$expected" $$log; then \
			echo "meco-selftest: FAIL, the splice stopped for another reason, see $$log"; exit 1; \
		fi; \
	done; \
	echo "meco-selftest: passed"

# Metal-only ECO revision RTL
# The copy of rtl/ in build/meco/rtl gets the STATUS patch. Its inputs are
# compared by checksum, so a touched file redoes nothing and a changed one
# redoes the copy. A patch that needs fuzz or an offset is refused, because rtl/
# is then not the RTL that the patch was written against.
.PHONY: meco-rtl FORCE
MECO_PATCH := eco/karst_axi_regs.patch
MECO_RTL_SOURCES := $(sort $(wildcard rtl/*))
MECO_RTL_SUMS := $(MECO_RTL_DIR)/sources.sha256

FORCE:

meco-rtl: $(MECO_RTL_STAMP)

$(MECO_RTL_SUMS): FORCE
	@mkdir -p $(@D)
	@sha256sum $(MECO_RTL_SOURCES) $(MECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
	@if [ -f $(MECO_RTL_STAMP) ] && ! sha256sum --quiet --status -c $(MECO_RTL_STAMP); then \
		echo "meco-rtl: the patched copy was changed by hand, redoing it"; touch $@; \
	fi

$(MECO_RTL_STAMP): $(MECO_RTL_SUMS)
	@find $(MECO_RTL_DIR) -mindepth 1 -not -name $(notdir $(MECO_RTL_SUMS)) -delete
	@if grep -E '^(---|\+\+\+) ' $(MECO_PATCH) | grep -vqE '^(---|\+\+\+) [ab]/rtl/[A-Za-z0-9_]+\.sv([[:space:]]|$$)'; then \
		echo "meco-rtl: FAIL, $(MECO_PATCH) names a file outside rtl/"; exit 1; \
	fi
	@echo "meco-rtl: copying rtl/ to $(MECO_RTL_DIR)"
	@cp -p $(MECO_RTL_SOURCES) $(MECO_RTL_DIR)/
	@echo "meco-rtl: applying $(MECO_PATCH)"
	@log=$(MECO_RTL_DIR)/patch.log; \
	patch -d $(MECO_RTL_DIR)/.. -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-i $(abspath $(MECO_PATCH)) > $$log 2>&1; code=$$?; \
	cat $$log; \
	if [ $$code -ne 0 ]; then \
		echo "meco-rtl: FAIL, $(MECO_PATCH) does not apply to rtl/ (exit $$code)"; rm -f $(MECO_RTL_DIR)/*.sv; exit 1; \
	elif grep -qiE 'offset|fuzz' $$log; then \
		echo "meco-rtl: FAIL, $(MECO_PATCH) applies only with an offset or fuzz"; rm -f $(MECO_RTL_DIR)/*.sv; exit 1; \
	fi
	@sha256sum $(MECO_RTL_DIR)/*.sv > $@
	@echo "meco-rtl: patched RTL in $(MECO_RTL_DIR)"

# Sign-off checks of the metal-only revision that need no layout
MECO_SIGNOFF_OUT ?= build/signoff_meco

.PHONY: bench-meco mutants-meco faults-meco

bench-meco: meco-rtl
	signoff run $(MECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(MECO_SIGNOFF_OUT)_bench

mutants-meco: meco-rtl
	signoff run $(MECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out $(MECO_SIGNOFF_OUT)_mutants

# Each fault patches the STATUS patch, so that the patched RTL is built again in the copy
faults-meco: meco-rtl
	signoff run $(MECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only faults --out $(MECO_SIGNOFF_OUT)_faults

# Run every check that CI runs, in build order
ci:
	bash scripts/check_all.sh

# Build the layout to GDS with its views, reports and picture
layout-all: synth
	$(MAKE) def routed-timing routed-report review-report insertion-report clock-levels-report picture-routed
	$(MAKE) grade-report
	$(MAKE) grade-report GRADE_SDC=func

# Build the ECO revision on the routed base layout, with its views and its
# setup paths by unit in both grades
eco-all:
	$(MAKE) eco
	$(MAKE) views-eco
	$(MAKE) check-views-sdc
	$(MAKE) grade-report GRADE_DB=$(ECO_VIEWS_DB) GRADE_SPEF_DIR=$(ECO_VIEWS_DIR) GRADE_DIR=build/eco/grade
	$(MAKE) grade-report GRADE_DB=$(ECO_VIEWS_DB) GRADE_SPEF_DIR=$(ECO_VIEWS_DIR) GRADE_DIR=build/eco/grade GRADE_SDC=func

# Power and static IR drop of the base at the fast grade's clock
# Sign-off judges power and IR drop in func. This runs its two checks alone
# with the workload at 92.18 MHz, in an output folder of their own.
ir-fast:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only power,ir -D power_mode=func_fast \
		-D power_workload='test=workload +period_ns=10.848' --out build/signoff_ir_fast

# Build the metal-only revision on the routed ECO revision, with its views
# Synthesis of the patched RTL gives the reference of its equivalence check.
meco-all:
	$(MAKE) synth-meco
	$(MAKE) meco
	$(MAKE) views-meco
	$(MAKE) check-views-sdc VIEWS_SDC_DIRS="$(VIEWS_DIR) $(ECO_VIEWS_DIR) $(MECO_VIEWS_DIR)"

# List the GDS layers that differ from the ECO revision's
meco-masks:
	klayout -b -rd first_gds=$(ECO_DIR)/karst_roi_eco.gds -rd second_gds=$(MECO_DIR)/karst_roi_meco.gds \
		-rd report_file=$(MECO_DIR)/karst_roi_meco_masks.rpt -r eco/mask_diff.py
	@awk 'NR <= 2 || $$2 > 0' $(MECO_DIR)/karst_roi_meco_masks.rpt

# Scan shift through the longer chain, reset, the bench runs with STATUS[1]
# checks on the metal-only netlist, and the list of changed masks
meco-checks:
	@failed=""; \
	$(MAKE) scan-shift GATES_NETLIST=$(MECO_DIR)/karst_roi_meco.v GATES_CHAINS=$(MECO_DIR)/scan_chains.txt \
		GATES_DIR=$(MECO_DIR)/gates || failed="$$failed scan-shift"; \
	$(MAKE) netlist-reset GATES_NETLIST=$(MECO_DIR)/karst_roi_meco.v GATES_DIR=$(MECO_DIR)/gates || failed="$$failed netlist-reset"; \
	$(MAKE) sim-netlist SIM_REVISION=meco SIM_NETLIST=$(MECO_DIR)/karst_roi_meco.v SIM_NETLIST_DIR=$(MECO_DIR)/sim \
		|| failed="$$failed sim-netlist"; \
	$(MAKE) meco-masks || failed="$$failed meco-masks"; \
	if [ -n "$$failed" ]; then echo "meco-checks: failed:$$failed"; exit 1; fi; \
	echo "meco-checks: passed"

# Rebuild the three revisions to GDS and sign them off
# The base revision is built and checked first, then the ECO revision on its
# routed database and the metal-only revision on the ECO's, then each
# sign-off configuration runs in full. A failing
# own check stops nothing, so that every verdict is always seen, and the
# target fails at the end if any step failed. A metal-only revision that
# cannot be built stops only its own checks and sign-off. SIGNOFF_ARGS can add --record.
FINAL_DB = $(PNR_RESULTS)/6_final.odb
ECO_SIGNOFF_CONFIG := signoff/karst_roi_eco.toml
SIGNOFF_ARGS ?=

signoff:
	@failed=""; \
	$(MAKE) layout-all || exit 1; \
	$(MAKE) check-layout || failed="$$failed check-layout"; \
	$(MAKE) sim-random-init || failed="$$failed sim-random-init"; \
	$(MAKE) equiv-placed || failed="$$failed equiv-placed"; \
	$(MAKE) gates GATES_DB=$(FINAL_DB) || failed="$$failed gates"; \
	$(MAKE) eco-all || exit 1; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) gates GATES_DB=$(ECO_DB) || failed="$$failed gates-eco"; \
	meco_built=1; \
	$(MAKE) meco-all || { meco_built=0; failed="$$failed meco-all"; }; \
	if [ $$meco_built = 1 ]; then $(MAKE) meco-checks || failed="$$failed meco-checks"; fi; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff || failed="$$failed signoff"; \
	$(MAKE) ir-fast || failed="$$failed ir-fast"; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_eco || failed="$$failed signoff-eco"; \
	if [ $$meco_built = 1 ]; then \
		signoff run $(MECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff_meco || failed="$$failed signoff-meco"; \
	else \
		echo "signoff: the metal-only revision was not built, so its sign-off did not run"; failed="$$failed signoff-meco"; \
	fi; \
	python3 scripts/timing_summary.py build/timing_summary.rst base=build/signoff/report.json eco=build/signoff_eco/report.json \
		meco=build/signoff_meco/report.json || failed="$$failed timing-summary"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: own checks passed and the three sign-off runs ran, see build/signoff, build/signoff_eco and build/signoff_meco"
