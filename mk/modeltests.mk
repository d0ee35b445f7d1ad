# Reference model unit tests

.PHONY: test-model
test: test-model

test-model: model-build
	$(PYTHON) tests/model/run_cases.py --tool $(BUILD)/model/awg_model \
		--out $(BUILD)/modeltests $(sort $(wildcard tests/cases/model/*.case))
