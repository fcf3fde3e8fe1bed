# Reference model and the bench's cases

PYTHON ?= python3

.PHONY: model model-test model-cases

model: model-cases

model-test:
	$(PYTHON) model/test_model.py

model-cases: model-test
	$(PYTHON) model/gen_cases.py --out tests/cases

# Committed cases against a fresh generation. The folders under tests/cases
# hold the bad inputs of the project's own checks, which the model does not write.
.PHONY: model-check
model-check: model-test
	rm -rf build/model/cases
	mkdir -p build/model/cases
	$(PYTHON) model/gen_cases.py --out build/model/cases
	diff -r -x README.rst $(foreach dir,$(wildcard tests/cases/*/),-x $(notdir $(patsubst %/,%,$(dir)))) tests/cases build/model/cases
