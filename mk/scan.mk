# Scan chain order of the final database

.PHONY: scan-chains-final scan-chains-final-cases

SCAN_FINAL_ODB ?= $(FINAL)/6_final.odb
SCAN_FINAL_ORDER ?= $(FLOW_DIR)/scan_chains_final.txt
SCAN_TRACE_DIR ?= build/scan_trace
SCAN_TRACE_CASES = $(wildcard tests/cases/scan_trace/*.case)

# Trace every chain from scan_in to scan_out and write its order with final coordinates
scan-chains-final:
	python3 scripts/scan_chains_final.py --odb $(SCAN_FINAL_ODB) --out $(SCAN_FINAL_ORDER)

# Show the trace failing on copies of the database with one chain broken,
# and stopping as unable to run on a missing or unreadable database
scan-chains-final-cases:
	$(if $(SCAN_TRACE_CASES),,$(error no cases in tests/cases/scan_trace))
	@mkdir -p $(SCAN_TRACE_DIR)
	python3 scripts/scan_chains_final.py --odb $(SCAN_FINAL_ODB) --out $(SCAN_TRACE_DIR)/good.txt
	@for case in $(SCAN_TRACE_CASES); do \
		name=$(SCAN_TRACE_DIR)/$$(basename $$case .case); \
		openroad -threads 1 -python -exit tests/cases/scan_trace/scan_fault.py --odb $(SCAN_FINAL_ODB) \
			--order $(SCAN_TRACE_DIR)/good.txt --case $$case --out $$name.odb > $$name.fault.log 2>&1; status=$$?; \
		grep "^scan_fault:" $$name.fault.log; \
		if [ $$status -ne 0 ]; then echo "scan-chains-final-cases: $$case could not be applied"; exit 1; fi; \
		python3 scripts/scan_chains_final.py --odb $$name.odb --out $$name.txt > $$name.log; status=$$?; \
		grep "FAIL" $$name.log; \
		if [ $$status -ne 1 ]; then echo "scan-chains-final-cases: $$case exits with $$status, not 1"; exit 1; fi; \
		sed -n 's/^expect //p' $$case | while read -r kind; do \
			grep -q "FAIL $$kind:" $$name.log || { echo "scan-chains-final-cases: $$case does not fail on $$kind"; exit 1; }; \
		done || exit 1; \
		rm -f $$name.odb; \
		echo "scan-chains-final-cases: $$case fails as it should"; \
	done
	@for odb in $(SCAN_TRACE_DIR)/missing.odb $(SCAN_TRACE_DIR)/good.txt; do \
		python3 scripts/scan_chains_final.py --odb $$odb --out $(SCAN_TRACE_DIR)/unreadable.txt \
			> $(SCAN_TRACE_DIR)/unreadable.log; status=$$?; \
		tail -1 $(SCAN_TRACE_DIR)/unreadable.log; \
		if [ $$status -ne 2 ]; then echo "scan-chains-final-cases: $$odb did not stop as unable to run"; exit 1; fi; \
		echo "scan-chains-final-cases: $$odb cannot be read, as it should"; \
	done
