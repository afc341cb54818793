# Reference model: test vectors and the model's own tests

PYTHON ?= python3
MODEL_JOBS ?= 2

.PHONY: vectors model-test

vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases --jobs $(MODEL_JOBS)

model-test:
	$(PYTHON) -m pytest model -q
