# ============================================================================
# model.mk : Murphi protocol models, run by make model
# ============================================================================

MODEL_DIR   := model
MODEL_BUILD := build/model

.PHONY: model
model:
	sh $(MODEL_DIR)/run_models.sh $(MODEL_BUILD)
