# TAP simulations

.PHONY: tap-sequence tap-sequence-cases status-crossing status-crossing-cases

TAP_SEQUENCE_DIR ?= build/tap_sequence
TAP_SEQUENCE = python3 scripts/tap_sequence.py --obj $(TAP_SEQUENCE_DIR)/verilator

# Drive the start and status listing of doc/tap.rst into the RTL
tap-sequence:
	$(TAP_SEQUENCE) --out $(TAP_SEQUENCE_DIR)/listing

# Show the simulation failing on changed copies of the document, each for the
# reason given on its expect line, and unable to run without a document
TAP_CASES = $(wildcard tests/cases/tap/*.patch)
tap-sequence-cases: tap-sequence
	$(if $(TAP_CASES),,$(error no patches in tests/cases/tap))
	@for case in $(TAP_CASES); do \
		name=$$(basename $$case .patch); \
		expect=$$(sed -n 's/^expect: //p' $$case); \
		$(TAP_SEQUENCE) --out $(TAP_SEQUENCE_DIR)/$$name --patch $$case $$(sed -n 's/^options: //p' $$case); status=$$?; \
		if [ $$status -eq 0 ]; then echo "tap-sequence-cases: $$case passed, but should fail"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "tap-sequence-cases: $$case could not run"; exit 1; fi; \
		if [ -z "$$expect" ] || ! grep -qF "$$expect" $(TAP_SEQUENCE_DIR)/$$name/run.log; then \
			echo "tap-sequence-cases: $$case fails, but not with '$$expect'"; exit 1; \
		fi; \
		echo "tap-sequence-cases: $$case fails as it should"; \
	done
	@$(TAP_SEQUENCE) --out $(TAP_SEQUENCE_DIR)/missing --doc $(TAP_SEQUENCE_DIR)/missing.rst; status=$$?; \
	if [ $$status -ne 2 ]; then echo "tap-sequence-cases: a missing document did not stop as unable to run"; exit 1; fi; \
	echo "tap-sequence-cases: a missing document cannot run, as it should"

# MBIST status crossing simulation

STATUS_CROSSING_DIR ?= build/status_crossing

# Read MBIST_STATUS through the TAP pins around each change of the status, with the code
# bits skewed against each other
status-crossing:
	tests/tap/run_status_crossing.sh --out $(STATUS_CROSSING_DIR)/rtl

# Show the simulation failing on copies of the RTL that cross the status the old way, each
# for the reason given on its expect line
STATUS_CASES = $(wildcard tests/cases/status/*.patch)
status-crossing-cases: status-crossing
	$(if $(STATUS_CASES),,$(error no patches in tests/cases/status))
	@for case in $(STATUS_CASES); do \
		name=$$(basename $$case .patch); \
		expect=$$(sed -n 's/^expect: //p' $$case); \
		tests/tap/run_status_crossing.sh --patch $$case --out $(STATUS_CROSSING_DIR)/$$name; status=$$?; \
		if [ $$status -eq 0 ]; then echo "status-crossing-cases: $$case passed, but should fail"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "status-crossing-cases: $$case could not run"; exit 1; fi; \
		if [ -z "$$expect" ] || ! grep -qF "$$expect" $(STATUS_CROSSING_DIR)/$$name/sim.log; then \
			echo "status-crossing-cases: $$case fails, but not with '$$expect'"; exit 1; \
		fi; \
		echo "status-crossing-cases: $$case fails as it should"; \
	done
