# Reference model and the bench's cases

PYTHON ?= python3

.PHONY: model model-test model-cases

model: model-cases

model-test:
	$(PYTHON) model/test_model.py

model-cases: model-test
	$(PYTHON) model/gen_cases.py --out tests/cases
