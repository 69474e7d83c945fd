PYTHON ?= python3
BUILD ?= build
MUTANT_JOBS ?= 4

.PHONY: mutants mutants-draw mutants-equivalent mutants-selftest

mutants:
	$(PYTHON) tests/mutants/run.py --jobs $(MUTANT_JOBS) --work $(BUILD)/mutants

# SEED must come from the command line, because the top level sets its own for place and route
mutants-draw:
	@test -n "$(N)" || { echo "mutants-draw: give N=<rows>"; exit 1; }
	@test "$(origin SEED)" = "command line" || { echo "mutants-draw: give SEED=<seed>"; exit 1; }
	$(PYTHON) tests/mutants/draw.py draw --count $(N) --seed $(SEED) $(if $(GROUP),--group $(GROUP))

mutants-equivalent:
	@test -n "$(ID)" -a -n "$(REASON)" || { echo "mutants-equivalent: give ID=<row> REASON=<text>"; exit 1; }
	$(PYTHON) tests/mutants/draw.py equivalent $(ID) "$(REASON)"

mutants-selftest:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/mutants
