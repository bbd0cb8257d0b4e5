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
	diff -r -x '*.bad' tests/cases build/vectors_check --exclude=floorplan --exclude='*.tcl' --brief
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
