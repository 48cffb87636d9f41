# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_CASES := tests/cases/murphi

.PHONY: model model-faults

model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	$(MODEL_SOURCE)/check_model.sh $(MODEL_SOURCE)/exchange.m $(MODEL_BUILD)/exchange-reuse FAULTS=0
	$(MODEL_SOURCE)/check_model.sh $(MODEL_SOURCE)/exchange.m $(MODEL_BUILD)/exchange-faults COMMANDS=2
	$(MODEL_SOURCE)/check_model.sh $(MODEL_SOURCE)/pipeline.m $(MODEL_BUILD)/pipeline

model-faults:
	@command -v rumur >/dev/null 2>&1 || { echo "model-faults: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	$(MODEL_SOURCE)/check_faults.sh $(MODEL_SOURCE) $(MODEL_CASES) $(MODEL_BUILD)/faults
