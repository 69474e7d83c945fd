# one entry point; fragments live beside what they build
BUILD   ?= build
PYTHON  ?= python3
VARIANT ?= E
SEED    ?= 1

export TMPDIR := /tmp

.PHONY: all test lint pytest cases docs unit sim synth pack pnr ooc model release clean
.PHONY: unit-rx unit-tx unit-clocks unit-clocks-before unit-shell unit-shell-relock unit-core unit-core-n unit-eth unit-readout unit-readout-broken unit-carry test-checks pack-E pack-N

all: test

include flow/flow.mk
include tb/sim.mk
include formal/model.mk
include tests/mutants/mutants.mk
include flow/floorplan.mk

# the command that continuous integration runs; every check runs side by side,
# and the longest chain is the synthesis and packing of each built variant
BUILT_VARIANTS ?= E N
export BUILT_VARIANTS

# the long chains are named first, so they take the first job slots and never wait behind the units
test-checks: $(BUILT_VARIANTS:%=pack-%) sim-short sim-short-n sim-relock sim-faults mutants

test:
	$(MAKE) -j10 test-checks

test-checks: lint pytest floorplan-test cases docs unit sim-short sim-short-n mutants $(BUILT_VARIANTS:%=pack-%)

pack-E:
	bash flow/check.sh pack:E $(MAKE) pack VARIANT=E

pack-N:
	bash flow/check.sh pack:N $(MAKE) pack VARIANT=N

pytest:
	PYTHONPATH=model $(PYTHON) -m pytest -q model/tests constraints/tests tests/mutants flow/tests

docs:
	$(PYTHON) doc/check_docs.py

# unit testbenches, each with its own build folder
CORE_IMAGES ?= 60

unit: unit-rx unit-tx unit-clocks unit-shell unit-shell-relock unit-core unit-core-n unit-eth unit-readout unit-carry

unit-rx:
	sh tb/unit/rx/run.sh $(abspath $(BUILD))/unit/rx
	bash flow/check.sh rx:divider_check sh tb/unit/rx/divider.sh $(abspath $(BUILD))/unit/rx

unit-tx:
	sh tb/unit/tx/run.sh $(abspath $(BUILD))/unit/tx

unit-clocks:
	BUILD=$(abspath $(BUILD)) bash tb/unit/clocks/run.sh

# the clock testbench on the lock phase check that took left lane 0 alone, where its checks of lost lanes must fail; not run in CI
CLOCKS_BEFORE ?= d27b119

unit-clocks-before:
	BUILD=$(abspath $(BUILD)) BEFORE=$(CLOCKS_BEFORE) bash tb/unit/clocks/run.sh

unit-shell:
	BUILD=$(abspath $(BUILD)) sh tb/unit/shell/run.sh

# the relock with the core held in reset and the slowest lane down
unit-shell-relock:
	bash flow/check.sh shell:relock_reset env TESTS="relock_reset relock_new_lanes" BUILD=$(abspath $(BUILD))/relock sh tb/unit/shell/run.sh

unit-core:
	bash tb/unit/core/run.sh $(CORE_IMAGES) 1 E

# variant N of the core testbench
unit-core-n:
	bash tb/unit/core/run.sh $(CORE_IMAGES) 1 N

unit-eth:
	sh tb/unit/eth/run.sh $(abspath $(BUILD))/unit/eth

unit-readout:
	sh tb/unit/readout/run.sh $(abspath $(BUILD))/unit/readout

# broken copies and corrupted vectors that the readout testbench must catch, not run in CI
unit-readout-broken: unit-readout
	sh tb/unit/readout/broken.sh $(abspath $(BUILD))/unit/readout

unit-carry:
	bash tb/unit/carry/run.sh $(abspath $(BUILD))/unit/carry

# regenerate the cases and compare, so a stale case file or a model change is seen
cases:
	rm -rf $(BUILD)/cases
	PYTHONPATH=model $(PYTHON) tests/cases/generate.py --out $(BUILD)/cases
	diff -r -x README.md -x generate.py -x standard_map.txt -x protocol $(BUILD)/cases tests/cases

clean:
	rm -rf $(BUILD)/*
