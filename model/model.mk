# Reference model: the testbench's cases and the model's own tests

PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py
