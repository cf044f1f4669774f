MODEL_BUILD ?= build/model

.PHONY: model
model:
	scripts/run_models.sh $(MODEL_BUILD)
