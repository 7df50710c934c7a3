# model and vectors of the ECO revision, from the patched copy and run from the repository root
ECO_CASES := tests/cases/eco

.PHONY: eco-model eco-cases

eco-model: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/model/make_cases.py --check --out $(ECO_CASES)

eco-cases: $(ECO_SRC)/applied
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_CASES)
