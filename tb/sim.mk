# top-level testbench; each run ends with one "N passed, M failed" line
SIM_SHORT := images lost_lane rx_resets fwd_clock_stop board_reset ref_loss registers protocol
SIM_LONG  := $(SIM_SHORT) domain_resets protocol_sweep random_long
# scenarios of both variants; pair_count runs in variant N only
SIM_FAULTS := ref_loss_settings late_lane stored_lanes_lost release_lowered startup_training startup_skew startup_race
SIM_RELOCK := relock_silent_anchor relock_anchor_lost relock_left_gone relock_ref_hold relock_fwd_hold \
              relock_left_reset relock_board_reset relock_clocks_lost relock_clocks_late relock_unchecked_split \
              board_reset_stored
# scenarios run at once, and the C++ jobs of each testbench build
SIM_JOBS  ?= 8

.PHONY: sim-short sim-short-n sim-long sim-selftest sim-faults sim-relock

sim: sim-short

sim-short:
	BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_JOBS=$(SIM_JOBS) bash tb/top/run.sh $(VARIANT) selftest $(SIM_SHORT)

# variant N through the whole top level
sim-short-n:
	BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_JOBS=$(SIM_JOBS) bash tb/top/run.sh N images

sim-long:
	BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_TIMEOUT=14400 bash tb/top/run.sh E selftest $(SIM_LONG)
	BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_TIMEOUT=14400 bash tb/top/run.sh N $(SIM_LONG)

sim-selftest:
	BUILD=$(BUILD) PYTHON=$(PYTHON) bash tb/top/run.sh $(VARIANT) selftest

# both variants run even when the first fails
sim-faults:
	status=0; \
	BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_JOBS=$(SIM_JOBS) bash tb/top/run.sh E $(SIM_FAULTS) || status=1; \
	BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_JOBS=$(SIM_JOBS) bash tb/top/run.sh N $(SIM_FAULTS) pair_count || status=1; \
	exit $$status
# relocks and board resets after lost lanes, a lost side, short clock holds and lost forwarded
# clocks; both variants run even when the first fails
sim-relock:
	status=0; for variant in E N; do \
	    BUILD=$(BUILD) PYTHON=$(PYTHON) SIM_JOBS=$(SIM_JOBS) bash tb/top/run.sh $$variant $(SIM_RELOCK) || status=1; \
	done; exit $$status
