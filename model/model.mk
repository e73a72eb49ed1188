PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/gen_cases.py --output tests/cases

model-test:
	cd model && $(PYTHON) -m unittest -v test_model
