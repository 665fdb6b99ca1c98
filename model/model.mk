# Protocol models

MODEL_DIR := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) bash $(MODEL_DIR)/check_model.sh
MESSAGES_MODEL := $(MODEL_DIR)/upr_messages.m
PIPELINE_MODEL := $(MODEL_DIR)/upr_pipeline.m

# Pipeline runs: each leaves out part of the model to stay within five minutes
FENCE_RUN := WITH_TICKS=0 WITH_FAULTY_COMPLETER=0
TIMEOUT_RUN := WITH_FENCES=0 INDICES=2 BANK_SPLIT=1
FORWARD_RUN := WITH_TICKS=0 INDICES=2 BANK_SPLIT=1
FULL_RUN := INDICES=2 BANK_SPLIT=1 WITH_LIVENESS=0

EARLIER_USE := completion of an earlier use of the tag is delivered
NEVER_COUNTED := retire pulse for a write that the target never counted
COUNTED_WRITES := writes counted at the target match the forwarded write tags

.PHONY: model model-original

model:
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages pass
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_fence pass $(FENCE_RUN)
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_timeout pass $(TIMEOUT_RUN)
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_forward pass $(FORWARD_RUN)
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_full pass $(FULL_RUN)

# Each run restores one rule as the plan or release 1.2 had it and must find
# its counterexample
model-original:
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_no_quarantine "$(EARLIER_USE)" QUARANTINE_AFTER_TIMEOUT=0
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_retire_unsent "$(NEVER_COUNTED)" RETIRE_ONLY_SENT=0
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_no_discard "counters match the writes sent" DISCARD_WAITING=0
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_reset_generation "$(EARLIER_USE)" RESET_QUARANTINE=0
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_reset_three_ticks "$(EARLIER_USE)" RESET_QUARANTINE_TICKS=3
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_unbounded_second "$(EARLIER_USE)" REUSE_BOUND=0
	$(MODEL_CHECK) $(MESSAGES_MODEL) messages_pass_unforwarded "completion for a request that was not forwarded is delivered" FORWARD_CHECK=0
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_find_first "tag handed out twice" $(FENCE_RUN) NEXT_TAG_REGISTER=0
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_short_guard "fence completes before an earlier write" $(FENCE_RUN) FENCE_GUARD=3
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_no_quarantine "$(EARLIER_USE)" $(TIMEOUT_RUN) QUARANTINE_AFTER_TIMEOUT=0
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_retire_unsent "$(COUNTED_WRITES)" $(TIMEOUT_RUN) RETIRE_ONLY_SENT=0
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_no_discard "$(COUNTED_WRITES)" $(TIMEOUT_RUN) DISCARD_WAITING=0
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_grant_at_timeout "$(COUNTED_WRITES)" $(TIMEOUT_RUN) WITHDRAW_TIMED_OUT=0
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_stale_timeout "$(EARLIER_USE)" $(TIMEOUT_RUN) TIMEOUT_NEEDS_AGE=0
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_pass_unforwarded "$(COUNTED_WRITES)" $(FORWARD_RUN) FORWARD_CHECK=0
	$(MODEL_CHECK) $(PIPELINE_MODEL) pipeline_retire_sent_only "$(COUNTED_WRITES)" $(TIMEOUT_RUN) RETIRE_IN_SEND=0
