# Bench runs on faulty copies of the RTL

.PHONY: bench-cases

BENCH_CASES_DIR ?= build/bench_cases
BENCH_CASES = $(wildcard tests/cases/bench/*.patch)

# Show the bench failing on copies of the RTL with one fault each, for the reason
# given on the case's expect line, after the same runs pass on the RTL itself
bench-cases:
	$(if $(BENCH_CASES),,$(error no patches in tests/cases/bench))
	python3 scripts/bench_case.py $(addprefix --case ,$(BENCH_CASES)) --out $(BENCH_CASES_DIR)/rtl
	@for case in $(BENCH_CASES); do \
		name=$$(basename $$case .patch); \
		python3 scripts/bench_case.py --case $$case --patch --out $(BENCH_CASES_DIR)/$$name; status=$$?; \
		if [ $$status -eq 0 ]; then echo "bench-cases: $$case passed, but should fail"; exit 1; fi; \
		if [ $$status -ne 1 ]; then echo "bench-cases: $$case could not run or failed for another reason"; exit 1; fi; \
		echo "bench-cases: $$case fails as it should"; \
	done
