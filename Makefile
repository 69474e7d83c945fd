# one entry point; fragments live beside what they build
BUILD   ?= build
PYTHON  ?= python3
VARIANT ?= E
SEED    ?= 1

export TMPDIR := /tmp

.PHONY: all test lint pytest cases sim synth pack pnr ooc model release clean

all: test

include flow/flow.mk
-include tb/sim.mk
include formal/model.mk

pytest:
	PYTHONPATH=model $(PYTHON) -m pytest -q model/tests

# regenerate the cases and compare, so a stale case file or a model change is seen
cases:
	rm -rf $(BUILD)/cases
	PYTHONPATH=model $(PYTHON) tests/cases/generate.py --out $(BUILD)/cases
	diff -r -x README.md -x generate.py -x standard_map.txt -x protocol $(BUILD)/cases tests/cases

clean:
	rm -rf $(BUILD)/*
