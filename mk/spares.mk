# Spare cell check

.PHONY: check-spares check-spares-cases

SPARES_ODB ?= $(FINAL)/6_final.odb
SPARES_FACTS ?= $(FLOW_DIR)/spare_facts.json
SPARES_LOG_DIR ?= build/check_spares

# Clusters against flow/spares.plan, placement, ties, open outputs, the
# spare flops' clock and scan wiring and the area share, then the listing
check-spares:
	python3 scripts/spares.py --odb $(SPARES_ODB) --save $(SPARES_FACTS)

# Show the check passing on a good case, failing on each bad one at the item
# named for it, and unable to run on malformed facts or a plan line that does
# not parse. The cases keep three clusters of a real extract, one on each
# clock, so they are checked against a plan of those clusters
# (scripts/spares_cases.py writes them).
SPARES_CASES = tests/cases/spares
SPARES_CASE_CHECK = python3 scripts/spares.py --plan $(SPARES_CASES)/spares.plan
check-spares-cases:
	@mkdir -p $(SPARES_LOG_DIR)
	$(SPARES_CASE_CHECK) --facts $(SPARES_CASES)/good.json
	@for case in missing_cell:"clusters" off_grid:"placement" signal_input:"tied inputs" \
		driven_output:"open outputs" open_scan_input:"spare flops" open_clock:"spare flops" \
		wrong_clock:"spare flops"; do \
		file=$(SPARES_CASES)/$${case%%:*}.json; target=$${case#*:}; \
		$(SPARES_CASE_CHECK) --facts $$file > $(SPARES_LOG_DIR)/case.log; status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL $$target:" $(SPARES_LOG_DIR)/case.log; then \
			cat $(SPARES_LOG_DIR)/case.log; echo "check-spares-cases: $$file does not fail on $$target"; exit 1; \
		fi; \
		grep -A1 "^FAIL $$target:" $(SPARES_LOG_DIR)/case.log | tail -1; \
		echo "check-spares-cases: $$file fails on $$target as it should"; \
	done
	@for input in "$(SPARES_CASES)/truncated.json $(SPARES_CASES)/spares.plan" \
		"$(SPARES_CASES)/good.json $(SPARES_CASES)/unparsed.plan"; do \
		set -- $$input; \
		python3 scripts/spares.py --facts $$1 --plan $$2 > $(SPARES_LOG_DIR)/case.log; status=$$?; \
		tail -2 $(SPARES_LOG_DIR)/case.log | head -1; \
		if [ $$status -ne 2 ]; then echo "check-spares-cases: $$1 with $$2 did not stop as unable to run"; exit 1; fi; \
		echo "check-spares-cases: $$1 with $$2 cannot run, as it should"; \
	done
