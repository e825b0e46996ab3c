# ----------------------------------------------------------------------------
# model.mk  Steering protocol model checks, run outside CI
# ----------------------------------------------------------------------------

MODEL_THREADS ?= 3

.PHONY: model
model:
	model/check_models.sh $(BUILD)/model $(MODEL_THREADS) 300
