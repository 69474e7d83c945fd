# flow stages; each script keys its build folder by the content of its inputs
FLOW := flow
BUILD ?= build
PYTHON ?= python3
VARIANT ?= E
SEED ?= 1
STAGE_ENV = BUILD=$(abspath $(BUILD)) PYTHON=$(PYTHON) VARIANT=$(VARIANT) SEED=$(SEED)

.PHONY: lint synth pack pnr bitstream ooc pinplan constraints pinplan-test area

lint:
	$(STAGE_ENV) bash $(FLOW)/lint.sh

synth:
	$(STAGE_ENV) bash $(FLOW)/synth.sh

pack:
	$(STAGE_ENV) bash $(FLOW)/pack.sh

# LUT4, flip-flops, RAMs and multipliers of each unit of the estimate
area:
	$(STAGE_ENV) bash $(FLOW)/area.sh

pnr:
	$(STAGE_ENV) bash $(FLOW)/pnr.sh

bitstream:
	$(STAGE_ENV) bash $(FLOW)/bitstream.sh

ooc:
	$(STAGE_ENV) UNIT=$(UNIT) FREQ=$(FREQ) bash $(FLOW)/ooc.sh

pinplan:
	$(STAGE_ENV) bash $(FLOW)/pinplan.sh

constraints:
	$(PYTHON) constraints/pinplan.py --lpf constraints/l1calo.lpf --rst doc/spec/pins.rst

pinplan-test:
	$(PYTHON) -m pytest -q constraints/tests
