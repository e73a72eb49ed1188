PYTHON ?= python3
MODEL_CASES := workload config_change small errors reset timing_update

.PHONY: cases model-test model-dumps

cases:
	$(PYTHON) model/gen_cases.py --output tests/cases

model-test:
	cd model && $(PYTHON) -m unittest -v test_model

# per-block values of every case for the unit testbenches
model-dumps:
	mkdir -p build/model
	for name in $(MODEL_CASES); do \
	  $(PYTHON) model/vdec_model.py tests/cases/$$name/stream.hex --check \
	    --dump build/model/$$name.dump > /dev/null || exit 1; \
	done
