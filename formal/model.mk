FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= $(abspath $(FORMAL_DIR)/../build/formal)
RUN_MODEL := $(FORMAL_DIR)/run_model.sh
MESSAGES_MODEL := $(FORMAL_DIR)/murphi/register_messages.m
PIPELINE_MODEL := $(FORMAL_DIR)/murphi/register_pipeline.m

# 0 is the specified protocol, other values select a broken rule set
MESSAGES_VARIANT ?= 0
PIPELINE_VARIANT ?= 0

.PHONY: model model-specified model-variants model-setup

model: model-specified model-variants

model-specified:
	@status=0; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages pass VARIANT=$(MESSAGES_VARIANT) || status=1; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages_three_to_board pass VARIANT=$(MESSAGES_VARIANT) REQUESTS=1 TO_BOARD=3 SEQ_MAX=2 || status=1; \
	$(RUN_MODEL) $(PIPELINE_MODEL) $(FORMAL_BUILD) pipeline pass VARIANT=$(PIPELINE_VARIANT) || status=1; \
	exit $$status

# each broken rule set must fail with its own error
model-variants:
	@status=0; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages_drop_out_of_sequence 'liveness property "host finishes" violated' VARIANT=1 RESETS=0 || status=1; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages_drop_out_of_sequence_reset 'request executed twice' VARIANT=1 RESTARTS=0 || status=1; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages_resync_sets_expected 'request executed twice' VARIANT=2 || status=1; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages_resync_reads_expected 'response of an earlier incarnation accepted' VARIANT=3 || status=1; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages_resync_rebinds_session 'request executed twice' VARIANT=4 || status=1; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages_resync_rebinds_session_no_reset "earlier incarnation's request executed after the host resynchronized" VARIANT=4 RESETS=0 TO_BOARD=3 || status=1; \
	$(RUN_MODEL) $(MESSAGES_MODEL) $(FORMAL_BUILD) messages_reset_clears_expected 'request executed twice' VARIANT=5 || status=1; \
	$(RUN_MODEL) $(PIPELINE_MODEL) $(FORMAL_BUILD) pipeline_no_decode_hold 'request executed twice' VARIANT=1 || status=1; \
	$(RUN_MODEL) $(PIPELINE_MODEL) $(FORMAL_BUILD) pipeline_hold_ends_at_completion 'request executed twice' VARIANT=2 || status=1; \
	exit $$status

model-setup:
	apt-get update
	apt-get install -y rumur
