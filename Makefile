# Spoonsful-BPU build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NUM_CORES = 8
ROUTE_CORES = 14
FLOW_DIR = build/flow
RESULTS = $(FLOW_DIR)/results/asap7/bpu/base
ECO_RESULTS = $(FLOW_DIR)/results/asap7/bpu/eco
# The final database is the timing ECO's
FINAL = $(ECO_RESULTS)
STAMPS = $(FLOW_DIR)/stamps
MACRO_LIBS = $(FLOW_DIR)/macro_lib/fakeram_256x64.lib $(FLOW_DIR)/macro_lib/fakeregfile_128x64.lib
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SIGNOFF_CONFIG = signoff/bpu.toml

# Constraints that synthesis and the flow read; views.sdc serves only the
# hand-off timing models
SYNTH_SDC = $(filter-out flow/sdc/views.sdc,$(wildcard flow/sdc/*.sdc))

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	SKIP_REPORT_METRICS=1

# ==============================================================================
# Flow: synthesis, floorplan, global placement
# ==============================================================================

.PHONY: synth floorplan place cts grt route finish eco-clock eco early check-floorplan check-floorplan-cases bumps bumps-check timing-modes

# Redo a stage when the content of its inputs changes: the recipe removes the
# stage's results, and the flow's own timestamps redo everything after it.
define redo_on_change
	@mkdir -p $(STAMPS)
	@md5sum $(2) < /dev/null > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).md5; then \
		rm $(STAMPS)/$(1).new; \
	else \
		echo "$(1): inputs changed, redoing from this stage"; \
		rm -f $(3); \
		mv $(STAMPS)/$(1).new $(STAMPS)/$(1).md5; \
	fi
endef

$(MACRO_LIBS): scripts/strip_macro_power.py
	python3 scripts/strip_macro_power.py --out $(FLOW_DIR)/macro_lib \
		$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
		$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

synth: $(MACRO_LIBS)
	$(if $(RTL_FILES),,$(error design.json lists no RTL files))
	$(call redo_on_change,rtl,$(RTL_FILES),$(RESULTS)/1_*)
	$(call redo_on_change,constraints,$(SYNTH_SDC),$(RESULTS)/1_synth.*)
	$(ORFS) synth

floorplan: synth
	$(call redo_on_change,floorplan,flow/config.mk flow/scan_swap.tcl,$(RESULTS)/2_*)
	$(call redo_on_change,grid,flow/pdn_check.tcl,$(RESULTS)/2_4_* $(RESULTS)/2_floorplan.*)
	$(ORFS) floorplan

place: floorplan
	$(call redo_on_change,place,flow/post_global_place.tcl flow/spares.tcl flow/spares.plan flow/scan_stitch.tcl scripts/scan_order.py,$(RESULTS)/3_3_*)
	$(ORFS) 3_3_place_gp

# Clock trees in three sessions: the tree with func repair (4_1_cts), shift
# hold (4_2_shift_hold) and func setup once more (4_3_func_setup), which
# becomes 4_cts.odb for routing
cts: place
	$(call redo_on_change,cts,flow/cts_setup.tcl flow/cts_repair.tcl flow/scan_restitch.tcl flow/scan_stitch.tcl scripts/scan_order.py flow/cts_shift_hold.tcl flow/cts_func_setup.tcl,$(RESULTS)/4_*)
	$(ORFS) 4_1_cts
	@if [ ! $(RESULTS)/4_3_func_setup.odb -nt $(RESULTS)/4_1_cts.odb ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_func_setup.tcl RUN_LOG_NAME_STEM=4_3_func_setup || exit 1; \
	fi
	@if [ ! $(RESULTS)/4_cts.odb -nt $(RESULTS)/4_3_func_setup.odb ]; then \
		cp $(RESULTS)/4_3_func_setup.odb $(RESULTS)/4_cts.odb; \
	fi

# Global route alone, for a trial before the detailed route
grt: cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) grt

# Global and detailed routing, fill cells, final report and GDS
route: cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

# The final report's hook and the GDS setting are given here rather than in
# flow/config.mk, whose content decides when the floorplan is redone. The
# kit's SRAM models have no layout, so their cells stay empty in the GDS.
finish: route
	$(call redo_on_change,finish,flow/final_rc.tcl,$(RESULTS)/6_*)
	$(ORFS) PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_rc.tcl GDS_ALLOW_EMPTY='fake.*' finish

# ECO on the routed database, as a flow variant of its own, in two stages.
# eco-clock mends the clock nets (flow/eco_clock.tcl, three sessions): a
# buffer beside the far loads of each slow clock leaf and of the net that
# makes a port register late, and leaves routed again on M4 to M7, written as
# 5_2_eco_clock.odb with its extraction. eco then runs the timing sessions on
# it (threshold-voltage swaps, and only where misses remain, new and resized
# cells), which write 6_1_fill.odb; then delay cells before the scan inputs
# that miss hold in the shift mode (flow/eco_hold.tcl, timed with the clock
# ECO's extraction, which is that database's where no placement ECO ran,
# and checked on its own extraction); the check session extracts it and stops
# on a slow clock pin, a setup or hold miss or a port register outside its
# window; the flow then writes the variant's final report and GDS.
eco-clock: finish
	$(call redo_on_change,eco_clock,flow/eco_clock.tcl flow/clock_window.tcl,$(ECO_RESULTS)/*)
	@if [ ! $(ECO_RESULTS)/5_2_eco_clock.spef -nt $(RESULTS)/6_final.odb ]; then \
		mkdir -p $(ECO_RESULTS) && rm -f $(ECO_RESULTS)/5_2_eco_clock* && \
		for step in find route extract; do \
			$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) BPU_ECO_ODB=$(CURDIR)/$(RESULTS)/6_final.odb \
				BPU_ECO_CLOCK_STEP=$$step \
				run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_2_eco_clock_$$step || exit 1; \
		done; \
	fi

eco: eco-clock
	$(call redo_on_change,eco,flow/eco_vt.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_hold.tcl,$(ECO_RESULTS)/5_[3-6]_* $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_*)
	@if [ ! $(ECO_RESULTS)/eco_checked -nt $(ECO_RESULTS)/5_2_eco_clock.spef ]; then \
		rm -f $(ECO_RESULTS)/eco_checked $(ECO_RESULTS)/eco_route_stopped \
			$(ECO_RESULTS)/5_3_eco_vt.odb $(ECO_RESULTS)/6_1_fill.odb && \
		$(ORFS) FLOW_VARIANT=eco BPU_ECO_ODB=$(CURDIR)/$(ECO_RESULTS)/5_2_eco_clock.odb \
			BPU_ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_2_eco_clock.spef \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_3_eco_vt || exit 1; \
		if [ ! -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
			{ $(ORFS) FLOW_VARIANT=eco BPU_ECO_ODB=$(CURDIR)/$(ECO_RESULTS)/5_3_eco_vt.odb \
				BPU_ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_2_eco_clock.spef \
				run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
			|| { test -f $(ECO_RESULTS)/eco_route_stopped && \
				$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) \
					run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route; }; } || exit 1; \
		fi; \
		$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) BPU_ECO_HOLD_STEP=route \
			BPU_ECO_ODB=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb \
			BPU_ECO_SPEF=$(CURDIR)/$(ECO_RESULTS)/5_2_eco_clock.spef \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold_route || exit 1; \
		$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) BPU_ECO_HOLD_STEP=check \
			BPU_ECO_ODB=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold_check || exit 1; \
		$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_CORES) BPU_ECO_ODB=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb \
			BPU_ECO_CLOCK_STEP=check \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_6_eco_check || exit 1; \
	fi
	@if [ ! $(ECO_RESULTS)/6_final.gds -nt $(ECO_RESULTS)/eco_checked ]; then \
		$(ORFS) FLOW_VARIANT=eco PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final_rc.tcl GDS_ALLOW_EMPTY='fake.*' \
			do-6_report do-gds || exit 1; \
	fi

# Bump feed points for the power grid's sign-off. signoff/bpu_bumps.toml is
# committed, so that the configuration reads without a floorplan; bumps-check
# compares it with the generator's output.
bumps: floorplan
	python3 scripts/bump_sources.py $(RESULTS)/2_floorplan.odb > signoff/bpu_bumps.toml

bumps-check: floorplan
	python3 scripts/bump_sources.py $(RESULTS)/2_floorplan.odb > $(FLOW_DIR)/bump_sources.toml
	diff signoff/bpu_bumps.toml $(FLOW_DIR)/bump_sources.toml

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

FLOORPLAN_ODB ?= $(RESULTS)/3_3_place_gp.odb
check-floorplan:
	python3 scripts/check_floorplan.py --odb $(FLOORPLAN_ODB) \
		--config flow/config.mk --save $(FLOW_DIR)/floorplan_facts.json

# Show the floorplan check passing on a good case and failing on each bad one
FLOORPLAN_CASES = tests/cases/floorplan
check-floorplan-cases:
	python3 scripts/check_floorplan.py --facts $(FLOORPLAN_CASES)/good.json --config flow/config.mk
	@for case in $(filter-out %/good.json,$(wildcard $(FLOORPLAN_CASES)/*.json)); do \
		if python3 scripts/check_floorplan.py --facts $$case --config flow/config.mk > /dev/null; then \
			echo "check-floorplan-cases: $$case passed, but should fail"; exit 1; \
		fi; \
		echo "check-floorplan-cases: $$case fails as it should"; \
	done
	@if python3 scripts/check_floorplan.py --facts $(FLOORPLAN_CASES)/good.json \
		--config $(FLOORPLAN_CASES)/config_m9.mk > /dev/null; then \
		echo "check-floorplan-cases: config_m9.mk passed, but should fail"; exit 1; \
	fi
	@echo "check-floorplan-cases: config_m9.mk fails as it should"

# Setup and hold of each mode on the placed database, wires estimated from placement
timing-modes:
	@for mode in func shift mbist; do \
		echo "timing-modes: $$mode"; \
		$(ORFS) BPU_MODE=$$mode BPU_TIMING_ODB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb \
			run RUN_SCRIPT=$(CURDIR)/flow/mode_timing.tcl > $(FLOW_DIR)/timing_$$mode.log 2>&1 || exit 1; \
		grep -E "^(mode|worst slack|tns)" $(FLOW_DIR)/timing_$$mode.log || exit 1; \
	done

# Layout picture of the final design, committed under runs/
LAYOUT_ODB ?= $(FINAL)/6_final.odb
LAYOUT_PNG ?= runs/layout_final.png
layout-png:
	BPU_LAYOUT_ODB=$(LAYOUT_ODB) BPU_LAYOUT_TSV=$(FLOW_DIR)/layout.tsv \
		openroad -no_init -exit flow/layout_dump.tcl > $(FLOW_DIR)/layout_dump.log
	klayout -zz -r scripts/layout_png.py -rd tsv=$(FLOW_DIR)/layout.tsv -rd png=$(LAYOUT_PNG)

# ==============================================================================
# Verification and continuous integration
# ==============================================================================

include verify.mk
include $(wildcard mk/*.mk)

.PHONY: ci ci-function ci-flow layout-png

# The README's test command: function checks, the bench's fault cases and the flow through placement, side by side
ci:
	$(MAKE) model-test vectors-check check-floorplan-cases check-cells-cases check-spares-cases xcheck xcheck-cases tap-sequence-cases status-crossing-cases $(MACRO_LIBS)
	$(MAKE) -j3 ci-function ci-flow bench-cases

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The flow's own make must run one step at a time, so it gets no share of the
# job slots that run ci-function beside it.
ci-flow:
	$(MAKE) -j1 place
	$(MAKE) -j1 early
	$(MAKE) -j1 check-floorplan
	$(MAKE) -j1 check-cells
	$(MAKE) -j1 check-spares SPARES_ODB=$(RESULTS)/3_3_place_gp.odb

# ==============================================================================
# Reset X check and cell mix check
# ==============================================================================

.PHONY: xcheck xcheck-cases check-cells check-cells-cases

# Four-state reset simulation of the RTL
xcheck:
	tests/xcheck/run_xcheck.sh

# Show the reset X check failing on copies of the RTL with one flop left without reset
XCHECK_CASES = $(wildcard tests/cases/xcheck/*.patch)
xcheck-cases:
	$(if $(XCHECK_CASES),,$(error no patches in tests/cases/xcheck))
	tests/xcheck/run_xcheck.sh
	@for case in $(XCHECK_CASES); do \
		tests/xcheck/run_xcheck.sh --patch $$case; status=$$?; \
		if [ $$status -eq 0 ]; then echo "xcheck-cases: $$case passed, but should fail"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "xcheck-cases: $$case could not run"; exit 1; fi; \
		echo "xcheck-cases: $$case fails as it should"; \
	done

# Threshold voltage mix, hold buffer area and utilization of a placed or final database
CELLS_ODB ?= $(RESULTS)/3_3_place_gp.odb
CELLS_FLAGS ?=
check-cells:
	python3 scripts/check_cells.py --odb $(CELLS_ODB) --save $(FLOW_DIR)/cell_facts.json $(CELLS_FLAGS)

# Show the cell mix check passing on a good case and failing on each bad one
CELLS_CASES = tests/cases/cells
check-cells-cases:
	@mkdir -p build/check_cells
	python3 scripts/check_cells.py --facts $(CELLS_CASES)/good.json --check-utilization
	@for case in slvt_share:"slvt share" hold_share:"hold buffer share" utilization:"utilization" under_utilization:"utilization"; do \
		file=$(CELLS_CASES)/$${case%%:*}.json; target=$${case#*:}; \
		python3 scripts/check_cells.py --facts $$file --check-utilization > build/check_cells/case.log; status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$target:" build/check_cells/case.log; then \
			cat build/check_cells/case.log; echo "check-cells-cases: $$file does not fail on $$target"; exit 1; \
		fi; \
		echo "check-cells-cases: $$file fails on $$target as it should"; \
	done
	@if python3 scripts/check_cells.py --facts $(CELLS_CASES)/truncated.json > /dev/null; then \
		echo "check-cells-cases: truncated.json passed, but should fail"; exit 1; \
	fi
	@echo "check-cells-cases: truncated.json fails as it should"

# ==============================================================================
# Scan shift simulation
# ==============================================================================

.PHONY: scan-sim scan-sim-icarus scan-sim-cases

NETLIST ?= $(FINAL)/6_final.v
ORDER ?= $(FLOW_DIR)/scan_chains_final.txt
SCAN_SIM_DIR = build/scan_sim
SCAN_SIM_FLAGS ?=

# Shift patterns through every chain of a netlist and check them at scan_out
scan-sim:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --order $(ORDER) --out $(SCAN_SIM_DIR)/netlist $(SCAN_SIM_FLAGS)

# Same in Icarus, four-state with the kit's own flop models (about 12 minutes)
scan-sim-icarus:
	$(MAKE) --no-print-directory scan-sim SCAN_SIM_FLAGS="--simulator icarus"

# Show the scan simulation failing on copies of the netlist with one chain
# broken, on an order file that does not parse and on a missing netlist
SCAN_CASES = $(wildcard tests/cases/scan/*.case)
scan-sim-cases:
	$(if $(SCAN_CASES),,$(error no cases in tests/cases/scan))
	@for case in $(SCAN_CASES); do \
		python3 scripts/scan_shift.py --netlist $(NETLIST) --order $(ORDER) --case $$case \
			--out $(SCAN_SIM_DIR)/$$(basename $$case .case); status=$$?; \
		if [ $$status -eq 0 ]; then echo "scan-sim-cases: $$case passed, but should fail"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "scan-sim-cases: $$case could not run"; exit 1; fi; \
		echo "scan-sim-cases: $$case fails as it should"; \
	done
	@mkdir -p $(SCAN_SIM_DIR)
	@for input in "$(NETLIST) tests/cases/scan/unparsed_order.txt" "$(SCAN_SIM_DIR)/missing.v $(ORDER)"; do \
		set -- $$input; \
		python3 scripts/scan_shift.py --netlist $$1 --order $$2 --out $(SCAN_SIM_DIR)/unreadable \
			> $(SCAN_SIM_DIR)/unreadable.log; status=$$?; \
		tail -2 $(SCAN_SIM_DIR)/unreadable.log; \
		if [ $$status -ne 2 ]; then echo "scan-sim-cases: $$1 with $$2 did not stop as unable to run"; exit 1; fi; \
		echo "scan-sim-cases: $$1 with $$2 cannot run, as it should"; \
	done

# ==============================================================================
# Hand-off views
# ==============================================================================

.PHONY: views

# The views depend on the final files and not on the finish target, so that
# make views never starts the flow. Run make finish first.
VIEWS = build/views
VIEWS_SOURCE = $(FINAL)
VIEWS_THREADS = 4
VIEWS_CORNER_slow = WC
VIEWS_CORNER_fast = BC
VIEWS_ORFS = $(ORFS) NUM_CORES=$(VIEWS_THREADS) \
	BPU_VIEW_ODB=$(CURDIR)/$(VIEWS_SOURCE)/6_final.odb \
	BPU_VIEW_SPEF=$(CURDIR)/$(VIEWS)/bpu.spef

# Mark a text view with the target that writes it
define view_header
	sed -i '1i $(1) Generated by make views from the final database$(2)' $@
endef

# Build one view at a time, so that the thread count stays pinned under make -j
.NOTPARALLEL: views
views: $(addprefix $(VIEWS)/bpu,.gds .v .spef _scan_chains.txt .lef \
	_slow.lib _fast.lib _func.sdc _shift.sdc _mbist.sdc)

# Copy the layout, netlist and chain order of the final database
$(VIEWS)/bpu.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/bpu.v: $(VIEWS_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/bpu_scan_chains.txt: scripts/scan_chains_final.py $(VIEWS_SOURCE)/6_final.odb
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory scan-chains-final SCAN_FINAL_ODB=$(VIEWS_SOURCE)/6_final.odb SCAN_FINAL_ORDER=$@
	$(call view_header,#,)

# The platform has one set of extraction rules, so the final report's SPEF
# serves both corners
$(VIEWS)/bpu.spef: $(VIEWS_SOURCE)/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

# Abstract
$(VIEWS)/bpu.lef: flow/views_lef.tcl $(VIEWS_SOURCE)/6_final.odb
	@mkdir -p $(@D)
	$(VIEWS_ORFS) BPU_VIEW_LEF=$(CURDIR)/$@ \
		run RUN_SCRIPT=$(CURDIR)/flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef
	$(call view_header,#,)

# Timing model of each corner, one corner per session
$(VIEWS)/bpu_%.lib: flow/views_model.tcl $(SYNTH_SDC) flow/sdc/views.sdc $(VIEWS)/bpu.spef $(VIEWS_SOURCE)/6_final.odb
	$(VIEWS_ORFS) CORNERS=$(VIEWS_CORNER_$*) BPU_VIEW_LIB=$(CURDIR)/$@ \
		run RUN_SCRIPT=$(CURDIR)/flow/views_model.tcl RUN_LOG_NAME_STEM=views_$*
	$(call view_header,/*, */)

# Constraints of each mode, written from the routed database
$(VIEWS)/bpu_%.sdc: flow/views_sdc.tcl $(SYNTH_SDC) flow/sdc/views.sdc $(VIEWS)/bpu.spef $(VIEWS_SOURCE)/6_final.odb
	$(VIEWS_ORFS) BPU_MODE=$* BPU_VIEW_SDC=$(CURDIR)/$@ \
		run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_$*
	$(call view_header,#,)

# Copy the text views that integration reads into views/, which is committed
# and compared with build/views by sign-off's rebuilt check
VIEWS_TEXT = bpu.lef bpu_slow.lib bpu_fast.lib bpu_func.sdc bpu_shift.sdc bpu_mbist.sdc bpu_scan_chains.txt
.PHONY: views-commit
views-commit: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEWS_TEXT)) views/

# ==============================================================================
# Sign-off
# ==============================================================================

.PHONY: signoff signoff-run own-checks check-cells-final check-floorplan-final

# The whole flow to GDS, the hand-off views, the sign-off command and the
# project's own checks. The own checks run even where the command fails, and
# the target fails if either does.
signoff: eco
	$(MAKE) views
	$(MAKE) signoff-run; status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 6

# Each own check runs, and each failure is named at the end
OWN_CHECKS = bumps-check check-floorplan-final check-cells-final check-spares xcheck scan-chains-final scan-sim scan-sim-icarus scan-sim-cases
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own-checks: $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Cell mix, hold buffer area and utilization of the final database
check-cells-final:
	python3 scripts/check_cells.py --odb $(FINAL)/6_final.odb --check-utilization \
		--save $(FLOW_DIR)/cell_facts_final.json

# Floorplan, grid and scan chains of the final database
check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_ODB=$(FINAL)/6_final.odb
