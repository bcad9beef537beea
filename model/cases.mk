# Reference model and test cases

PYTHON ?= python3
TRF_CASES := tests/cases
TRF_CASES_SCRATCH := build/model/cases

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/trf_gen.py --out $(TRF_CASES)

# Regenerate in scratch space and compare, to catch cases edited by hand or
# left behind by a generator change
cases-check:
	rm -rf $(TRF_CASES_SCRATCH)
	$(PYTHON) model/trf_gen.py --out $(TRF_CASES_SCRATCH)
	diff -rq $(TRF_CASES_SCRATCH) $(TRF_CASES)

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v
	$(PYTHON) model/trf_model.py $(wildcard $(TRF_CASES)/*/)
