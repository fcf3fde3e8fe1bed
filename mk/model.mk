# Reference model and the bench's cases

PYTHON ?= python3

.PHONY: model model-test model-cases

model: model-cases

model-test:
	$(PYTHON) model/test_model.py

model-cases: model-test
	$(PYTHON) model/gen_cases.py --out tests/cases

# committed cases against a fresh generation
.PHONY: model-check
model-check: model-test
	rm -rf build/model/cases
	mkdir -p build/model/cases
	$(PYTHON) model/gen_cases.py --out build/model/cases
	diff -r -x README.rst tests/cases build/model/cases
