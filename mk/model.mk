# ============================================================================
# model.mk  Murphi protocol model runs
# ============================================================================

MODEL_DIR   := model/murphi
MODEL_BUILD := build/model
MODEL_CHECK := bash $(MODEL_DIR)/check_model.sh

export MODEL_THREADS    ?= 4
export MODEL_TIME_LIMIT ?= 300

.PHONY: model model-counterexamples model-tools

# The model checker comes from the distribution's packages
model-tools:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# ----------------------------------------------------------------------------
# Both models hold
# ----------------------------------------------------------------------------

model: model-tools
	$(MODEL_CHECK) $(MODEL_DIR)/tdu_miss_messages.m $(MODEL_BUILD)
	$(MODEL_CHECK) $(MODEL_DIR)/tdu_tag_pipeline.m $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# Each rule switched off gives its counterexample
# ----------------------------------------------------------------------------

model-counterexamples: model-tools
	$(MODEL_CHECK) $(MODEL_DIR)/tdu_miss_messages.m $(MODEL_BUILD) \
	  SECONDARY_NEEDS_NO_RELOOKUP "answer returns another block"
	$(MODEL_CHECK) $(MODEL_DIR)/tdu_miss_messages.m $(MODEL_BUILD) \
	  FILLS_IN_SEND_ORDER "fill matched to an entry of another block"
	$(MODEL_CHECK) $(MODEL_DIR)/tdu_miss_messages.m $(MODEL_BUILD) \
	  FETCH_DURING_INVALIDATION "deadlock"
	$(MODEL_CHECK) $(MODEL_DIR)/tdu_tag_pipeline.m $(MODEL_BUILD) \
	  SECONDARY_NEEDS_NO_RELOOKUP "bank read returns another block"
	$(MODEL_CHECK) $(MODEL_DIR)/tdu_tag_pipeline.m $(MODEL_BUILD) \
	  TAG_WRITE_BYPASS "bank read returns another block"
