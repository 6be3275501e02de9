PYTHON ?= python3

.PHONY: model vectors

model:
	$(PYTHON) model/selftest.py

vectors:
	$(PYTHON) model/cases.py
