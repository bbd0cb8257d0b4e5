# MBIST simulation of the final netlist

.PHONY: mbist-gate mbist-gate-verilator mbist-gate-cases

# NETLIST is read when a recipe runs, because the Makefile sets it after
# including this file. Without it the first routed pass is simulated.
MBIST_NETLIST = $(or $(NETLIST),build/flow/results/asap7/bpu/base/6_final.v)
MBIST_GATE_DIR ?= build/mbist_gate
MBIST_GATE_FLAGS ?=

# Start March C- on all 14 macros through the TAP, once clean and once with two
# stuck bits, in Icarus with the kit's own flop models (about 4 minutes)
mbist-gate:
	python3 scripts/mbist_gate.py --netlist $(MBIST_NETLIST) --out $(MBIST_GATE_DIR) $(MBIST_GATE_FLAGS)

# Same in Verilator, two-state, from three initial states
mbist-gate-verilator:
	$(MAKE) --no-print-directory mbist-gate MBIST_GATE_DIR=$(MBIST_GATE_DIR)/verilator \
		MBIST_GATE_FLAGS="--simulator verilator"

# Show the check failing where the expectation names another macro than the
# planted one, and unable to run on a missing netlist
MBIST_CASES = $(wildcard tests/cases/mbist/*.case)
mbist-gate-cases:
	$(if $(MBIST_CASES),,$(error no cases in tests/cases/mbist))
	@for case in $(MBIST_CASES); do \
		python3 scripts/mbist_gate.py --netlist $(MBIST_NETLIST) --case $$case \
			--out $(MBIST_GATE_DIR)/$$(basename $$case .case) $(MBIST_GATE_FLAGS); status=$$?; \
		if [ $$status -eq 0 ]; then echo "mbist-gate-cases: $$case passed, but should fail"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "mbist-gate-cases: $$case could not run"; exit 1; fi; \
		echo "mbist-gate-cases: $$case fails as it should"; \
	done
	@mkdir -p $(MBIST_GATE_DIR)
	@python3 scripts/mbist_gate.py --netlist $(MBIST_GATE_DIR)/missing.v --out $(MBIST_GATE_DIR)/missing \
		> $(MBIST_GATE_DIR)/missing.log; status=$$?; \
	tail -2 $(MBIST_GATE_DIR)/missing.log; \
	if [ $$status -ne 2 ]; then echo "mbist-gate-cases: a missing netlist did not stop as unable to run"; exit 1; fi; \
	echo "mbist-gate-cases: a missing netlist cannot run, as it should"
