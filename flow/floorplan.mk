# floorplan, shell lock and release place and route
FLOORPLAN_ENV = $(STAGE_ENV) SEEDS="$(SEEDS)" JOBS=$(JOBS) THREADS=$(THREADS)
SEEDS ?= 1 2 3 4
JOBS ?= 4
THREADS ?= 1

.PHONY: floorplan floorplan-test release-pnr shell-lock shell-match

# the regions, and the cells of the current netlist that each one receives
floorplan:
	$(PYTHON) flow/floorplan/floorplan.py
	$(STAGE_ENV) bash flow/synth.sh
	$(PYTHON) flow/floorplan/classify.py $(BUILD)/synth/$(VARIANT)/latest/l1calo.json --require-core

floorplan-test:
	PYTHONPATH=flow/floorplan:flow $(PYTHON) -m pytest -q flow/floorplan/tests

# every seed of one variant; fails when the release condition is not met
release-pnr:
	$(FLOORPLAN_ENV) bash flow/floorplan/release.sh

# variant E on the committed seed with a free shell, then its shell placement into the lock file
shell-lock:
	$(STAGE_ENV) VARIANT=E bash flow/floorplan/shell_lock.sh

# shell cell names of two netlists, e.g. make shell-match FIRST=a.json SECOND=b.json
shell-match:
	$(PYTHON) flow/floorplan/lock.py match $(FIRST) $(SECOND)
