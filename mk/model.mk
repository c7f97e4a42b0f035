# Reference model and test cases

PYTHON3 ?= python3
MODEL_ENV := PYTHONPYCACHEPREFIX=$(abspath $(BUILD))/model/pycache

.PHONY: model-test cases

model-test:
	cd model && $(MODEL_ENV) $(PYTHON3) -m unittest discover -p 'test_*.py'

cases:
	$(MODEL_ENV) $(PYTHON3) model/gen_cases.py
