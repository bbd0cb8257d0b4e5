# Verification targets

PYTHON ?= python3
SIGNOFF_JOBS ?= 8

.PHONY: vectors vectors-check model-test bench mutants coverage

# Regenerate the bench vectors from the reference model
vectors:
	$(PYTHON) model/gen_vectors.py

# Check that the committed vectors are what the generator writes
vectors-check:
	rm -rf build/vectors_check
	$(PYTHON) model/gen_vectors.py --out build/vectors_check
	@for file in build/vectors_check/*.vec; do \
		cmp -s $$file tests/cases/$$(basename $$file) || { echo "vectors-check: $$(basename $$file) differs"; exit 1; }; \
	done
	@for file in tests/cases/*.vec; do \
		test -f build/vectors_check/$$(basename $$file) || { echo "vectors-check: $$file is not generated"; exit 1; }; \
	done
	@echo "vectors-check: committed vectors match the generator"

# Run the model's own unit tests
model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Run the bench on the RTL through sign-off
bench:
	signoff run signoff/bpu.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Run the bench's mutants through sign-off
mutants:
	signoff run signoff/bpu.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run signoff/bpu.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage
