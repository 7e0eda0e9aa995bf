MODEL_BUILD ?= build/model

.PHONY: model
model:
	bash model/check_models.sh $(MODEL_BUILD)
