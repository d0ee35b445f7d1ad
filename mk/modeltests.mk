# Reference model unit tests
MODELTESTS_OUT := $(BUILD)/modeltests
READOUT_CASES := $(sort $(wildcard tests/cases/engine/readout/*.case))
READOUT_F4_CASE := tests/cases/engine/readout/branch_three_bit_flip.case
ENGINE_CASES := $(sort $(wildcard tests/cases/engine/*.case))

.PHONY: test-model test-model-readout-planted test-model-pair-planted
test: test-model

test-model: model-build $(MODELTESTS_OUT)/readout_unit $(MODELTESTS_OUT)/pair_unit $(MODELTESTS_OUT)/drain_unit \
		test-model-readout-planted test-model-pair-planted
	$(PYTHON) tests/model/run_cases.py --tool $(BUILD)/model/awg_model \
		--out $(BUILD)/modeltests $(sort $(wildcard tests/cases/model/*.case)) $(READOUT_CASES) $(ENGINE_CASES)
	$(PYTHON) tests/model/gen_readout_cases.py --check tests/cases/engine/readout
	$(PYTHON) tests/model/gen_drain_cases.py --check tests/cases/engine
	$(PYTHON) tests/model/run_cases.py --tool $(BUILD)/model/awg_model --out $(BUILD)/modeltests/pairs $(sort $(wildcard tests/cases/engine/pairs/*.case))
	$(PYTHON) tests/model/gen_pair_cases.py --check --reads $(BUILD)/modeltests/pairs tests/cases/engine/pairs
	$(PYTHON) tests/model/spec.py $(sort $(wildcard tests/cases/model/*.case))
	$(MODELTESTS_OUT)/readout_unit
	$(MODELTESTS_OUT)/pair_unit
	$(MODELTESTS_OUT)/drain_unit

$(MODELTESTS_OUT)/readout_unit: tests/model/readout_unit.cpp tests/model/unit_check.h $(MODEL_HEADERS) $(BUILD)/model/libawgmodel.a
	mkdir -p $(@D)
	$(CXX) $(MODEL_CXXFLAGS) -Imodel -o $@ tests/model/readout_unit.cpp $(BUILD)/model/libawgmodel.a

$(MODELTESTS_OUT)/pair_unit: tests/model/pair_unit.cpp tests/model/unit_check.h $(MODEL_HEADERS) $(BUILD)/model/libawgmodel.a
	mkdir -p $(@D)
	$(CXX) $(MODEL_CXXFLAGS) -Imodel -o $@ tests/model/pair_unit.cpp $(BUILD)/model/libawgmodel.a

$(MODELTESTS_OUT)/drain_unit: tests/model/drain_unit.cpp $(MODEL_HEADERS) $(BUILD)/model/libawgmodel.a
	mkdir -p $(@D)
	$(CXX) $(MODEL_CXXFLAGS) -Imodel -o $@ tests/model/drain_unit.cpp $(BUILD)/model/libawgmodel.a

# A model that adds the state to the jump must miss the F4 case
$(MODELTESTS_OUT)/planted/awg_model: model/awg_model.cpp model/awg_model_cli.cpp $(MODEL_HEADERS)
	mkdir -p $(@D)
	sed 's/return (jump \& 0x1FC) | (state \& 3);/return jump + state;/' model/awg_model.cpp > $(@D)/awg_model.cpp
	! cmp -s model/awg_model.cpp $(@D)/awg_model.cpp || { echo "planting jump + S failed"; exit 1; }
	$(CXX) $(MODEL_CXXFLAGS) -Imodel -o $@ $(@D)/awg_model.cpp model/awg_model_cli.cpp

test-model-readout-planted: $(MODELTESTS_OUT)/planted/awg_model
	$(MODELTESTS_OUT)/planted/awg_model $(READOUT_F4_CASE) --out $(MODELTESTS_OUT)/planted/f4 \
		> $(MODELTESTS_OUT)/planted/f4.log; status=$$?; cat $(MODELTESTS_OUT)/planted/f4.log; \
	if [ $$status -ne 1 ] || ! grep -q "channel 0 at 142: expected 3f0, model gives 3f4" $(MODELTESTS_OUT)/planted/f4.log; then \
	  echo "the F4 case did not catch a model with jump + S"; exit 1; \
	fi

# A mixer that adds b * sin must fail the pair unit tests
$(MODELTESTS_OUT)/planted/pair_unit: model/awg_model.cpp tests/model/pair_unit.cpp tests/model/unit_check.h $(MODEL_HEADERS)
	mkdir -p $(@D)
	sed 's/- int64_t(b) \* value.sine/+ int64_t(b) * value.sine/' model/awg_model.cpp > $(@D)/sign.cpp
	! cmp -s model/awg_model.cpp $(@D)/sign.cpp || { echo "planting + b * sin failed"; exit 1; }
	$(CXX) $(MODEL_CXXFLAGS) -Imodel -o $@ tests/model/pair_unit.cpp $(@D)/sign.cpp

test-model-pair-planted: $(MODELTESTS_OUT)/planted/pair_unit
	$(MODELTESTS_OUT)/planted/pair_unit > $(MODELTESTS_OUT)/planted/pair_unit.log; status=$$?; \
	tail -n 1 $(MODELTESTS_OUT)/planted/pair_unit.log; \
	if [ $$status -ne 1 ] || ! grep -q "pair_unit: [0-9]* checks, [1-9][0-9]* failed" $(MODELTESTS_OUT)/planted/pair_unit.log; then \
	  echo "the pair unit tests did not catch a mixer adding b * sin"; exit 1; \
	fi
