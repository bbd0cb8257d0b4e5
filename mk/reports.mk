# Hold cell and clock tree reports

.PHONY: hold-classes hold-classes-cases clock-report clock-report-cases

REPORT_ODB ?= $(FINAL)/6_final.odb
REPORT_SPEF ?= $(FINAL)/6_final.spef
REPORT_DIR ?= build/reports

# Hold cells of a routed database by the paths they delay
hold-classes:
	python3 scripts/hold_classes.py --odb $(REPORT_ODB) --save $(REPORT_DIR)/hold_classes.json

# Show the hold cell report stopping on a file that is not a database and on
# a hold cell that it cannot place in a class
HOLD_CASES = tests/cases/hold_classes
hold-classes-cases:
	@mkdir -p $(REPORT_DIR)
	@python3 scripts/hold_classes.py --odb $(HOLD_CASES)/not_a_database.odb > $(REPORT_DIR)/hold_case.log 2>&1; status=$$?; \
	tail -1 $(REPORT_DIR)/hold_case.log; \
	if [ $$status -ne 2 ]; then echo "hold-classes-cases: not_a_database.odb did not stop as unreadable"; exit 1; fi; \
	echo "hold-classes-cases: not_a_database.odb cannot be read, as it should"
	@python3 scripts/hold_classes.py --facts $(HOLD_CASES)/unclassified.json > $(REPORT_DIR)/hold_case.log 2>&1; status=$$?; \
	tail -1 $(REPORT_DIR)/hold_case.log; \
	if [ $$status -ne 1 ] || ! grep -q "^hold_classes: unclassified: " $(REPORT_DIR)/hold_case.log; then \
		echo "hold-classes-cases: unclassified.json does not fail on its cell"; exit 1; \
	fi; \
	echo "hold-classes-cases: unclassified.json fails as it should"

# Insertion delay and skew of each clock tree at the slow and fast corners,
# one corner per session, as the timing models are written
REPORT_THREADS = 2
REPORT_ORFS = $(ORFS) WORK_HOME=$(abspath $(REPORT_DIR))/flow NUM_CORES=$(REPORT_THREADS) \
	BPU_MACRO_LIBS='$(abspath $(MACRO_LIBS))'
REPORT_CORNERS = WC BC
clock-report: $(MACRO_LIBS)
	@mkdir -p $(REPORT_DIR)
	@for corner in $(REPORT_CORNERS); do \
		echo "clock-report: corner $$corner, log in $(REPORT_DIR)/clock_tree_$$corner.log"; \
		$(REPORT_ORFS) CORNERS=$$corner BPU_CLOCK_ODB=$(abspath $(REPORT_ODB)) \
			BPU_CLOCK_SPEF=$(abspath $(REPORT_SPEF)) BPU_CLOCK_JSON=$(abspath $(REPORT_DIR))/clock_tree_$$corner.json \
			run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
			> $(REPORT_DIR)/clock_tree_$$corner.log 2>&1 || { tail -5 $(REPORT_DIR)/clock_tree_$$corner.log; exit 1; }; \
		sed -n '/^clock_tree_report: corner/,$$p' $(REPORT_DIR)/clock_tree_$$corner.log; \
	done

# Show the clock tree report stopping on a missing SPEF and a missing database
clock-report-cases: $(MACRO_LIBS)
	@mkdir -p $(REPORT_DIR)
	@for input in "$(REPORT_ODB) $(REPORT_DIR)/missing.spef" "$(REPORT_DIR)/missing.odb $(REPORT_SPEF)"; do \
		set -- $$input; \
		if $(REPORT_ORFS) CORNERS=WC BPU_CLOCK_ODB=$$(realpath -m $$1) BPU_CLOCK_SPEF=$$(realpath -m $$2) \
			BPU_CLOCK_JSON=$(abspath $(REPORT_DIR))/clock_tree_case.json \
			run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_case \
			> $(REPORT_DIR)/clock_tree_case.log 2>&1; then \
			echo "clock-report-cases: $$1 with $$2 passed, but should fail"; exit 1; \
		fi; \
		grep "clock_tree_report:" $(REPORT_DIR)/clock_tree_case.log | tail -1; \
		echo "clock-report-cases: $$1 with $$2 fails as it should"; \
	done
