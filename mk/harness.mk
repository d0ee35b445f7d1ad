# Engine-level Verilator harness against the reference model, and the full-length rate run
HARNESS_OUT ?= $(BUILD)/engine_harness
HARNESS_RTL ?= $(sort $(wildcard rtl/cells/generic/*.sv)) -f rtl/engine/files.f
HARNESS_BIN := $(HARNESS_OUT)/obj/Vengine_harness
HARNESS_CASES := $(sort $(wildcard tests/cases/engine/*.case) $(wildcard tests/cases/model/*.case)) \
	$(sort $(wildcard tests/cases/engine/readout/*.case))
HARNESS_CASES += $(sort $(wildcard tests/cases/engine/pairs/*.case))
HARNESS_REPEAT_CASE ?= tests/cases/engine/jump_every4_phase1.case
HARNESS_SOURCES := tb/engine_harness/engine_harness.sv tb/engine_harness/harness.cpp \
	$(wildcard rtl/engine/*.sv rtl/engine/files.f rtl/cells/generic/*.sv)
RATE_SEED ?= 1

# The same harness on the prototype cells and the primitive models, whose
# read of a word written at the same edge is unknown. Verilator makes that
# value random, so an engine read that meets its own write shows.
HARNESS_ECP5_OUT := $(HARNESS_OUT)/ecp5
HARNESS_ECP5_RTL ?= rtl/cells/ecp5/awg_cell_sram_1r1w.sv rtl/cells/ecp5/awg_cell_sram_1r1w_2clk.sv \
	rtl/cells/ecp5/awg_cell_sram_2rw.sv rtl/cells/ecp5/awg_cell_rom_nco.sv tb/primitives/ecp5_memory.sv \
	-f rtl/engine/files.f
HARNESS_ECP5_BIN := $(HARNESS_ECP5_OUT)/obj/Vengine_harness

.PHONY: engine-harness-build test-engine rate-run
test: test-engine
full: rate-run

engine-harness-build: $(HARNESS_BIN) $(HARNESS_ECP5_BIN)

# Verilator's own make does not see the model library, so the old binary is
# removed to have it linked again when only the model has changed
harness_build = mkdir -p $(1) && rm -f $(1)/Vengine_harness && \
	verilator --cc --exe --build -j 4 --x-assign unique --x-initial unique -Wno-fatal \
		--top-module engine_harness --Mdir $(1) \
		-CFLAGS "-O2 -std=c++17 -I$(abspath model)" \
		-LDFLAGS "$(abspath $(BUILD)/model/libawgmodel.a)" \
		-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
		$(2) tb/engine_harness/engine_harness.sv $(abspath tb/engine_harness/harness.cpp)

$(HARNESS_BIN): $(HARNESS_SOURCES) $(BUILD)/model/libawgmodel.a
	$(call harness_build,$(HARNESS_OUT)/obj,$(HARNESS_RTL))

$(HARNESS_ECP5_BIN): $(HARNESS_SOURCES) $(wildcard rtl/cells/ecp5/*.sv) tb/primitives/ecp5_memory.sv \
		$(BUILD)/model/libawgmodel.a
	$(call harness_build,$(HARNESS_ECP5_OUT)/obj,$(HARNESS_ECP5_RTL))

# All directed cases on both cell sets, one case on three seeds that must
# give the same port samples, and a run with the model told a wrong gain that
# must fail
HARNESS_RUN = $(HARNESS_BIN) --tool $(BUILD)/model/awg_model

test-engine: $(BUILD)/model/awg_model $(HARNESS_BIN) $(HARNESS_ECP5_BIN)
	mkdir -p $(HARNESS_OUT)/work $(HARNESS_OUT)/repeat $(HARNESS_OUT)/bad $(HARNESS_ECP5_OUT)/work
	rm -f $(HARNESS_OUT)/repeat/digests
	status=0; \
	$(HARNESS_RUN) --work $(HARNESS_OUT)/work $(HARNESS_CASES) || status=1; \
	echo "prototype cells:"; \
	$(HARNESS_ECP5_BIN) --tool $(BUILD)/model/awg_model --work $(HARNESS_ECP5_OUT)/work $(HARNESS_CASES) || status=1; \
	for seed in 11 12 13; do \
	  $(HARNESS_RUN) --seed $$seed --work $(HARNESS_OUT)/repeat \
	    --digest $(HARNESS_OUT)/repeat/digests $(HARNESS_REPEAT_CASE) || status=1; \
	done; \
	if [ "$$(cut -d' ' -f2,3 $(HARNESS_OUT)/repeat/digests | sort -u | wc -l)" != 1 ]; then \
	  echo "port samples differ between seeds:"; cat $(HARNESS_OUT)/repeat/digests; status=1; \
	fi; \
	$(HARNESS_RUN) --work $(HARNESS_OUT)/bad --model-write 0x00004=0x3000 $(HARNESS_REPEAT_CASE) \
	  > $(HARNESS_OUT)/bad/log; cat $(HARNESS_OUT)/bad/log; \
	if ! grep -q "^FAIL .*channel 0 lane" $(HARNESS_OUT)/bad/log; then \
	  echo "harness did not catch a model told the wrong gain"; status=1; \
	fi; \
	exit $$status

RATE_OUT := $(HARNESS_OUT)/rate

# Entries of the rate cases' branch sections, whose branches the coverage
# check requires on every channel. The second case plays both channel pairs
# through the leads' chains.
RATE_BRANCH_ENTRIES ?= 300000

rate-run: $(BUILD)/model/awg_model $(HARNESS_BIN)
	mkdir -p $(RATE_OUT)
	$(PYTHON) tb/engine_harness/cases/gen_cases.py --rate --seed $(RATE_SEED) \
		--branch-entries $(RATE_BRANCH_ENTRIES) > $(RATE_OUT)/rate_full.case
	$(PYTHON) tb/engine_harness/cases/gen_cases.py --rate --pairs --seed $(RATE_SEED) \
		--branch-entries $(RATE_BRANCH_ENTRIES) > $(RATE_OUT)/rate_pairs.case
	$(PYTHON) tb/engine_harness/cases/rate_coverage.py $(RATE_OUT)/rate_full.case \
		--tool $(BUILD)/model/awg_model --work $(RATE_OUT) --branches \
		> $(RATE_OUT)/rate_coverage.log; status=$$?; cat $(RATE_OUT)/rate_coverage.log; exit $$status
	$(PYTHON) tb/engine_harness/cases/rate_coverage.py $(RATE_OUT)/rate_pairs.case --pairs \
		--tool $(BUILD)/model/awg_model --work $(RATE_OUT) --branches \
		> $(RATE_OUT)/rate_pairs_coverage.log; status=$$?; cat $(RATE_OUT)/rate_pairs_coverage.log; exit $$status
	$(HARNESS_BIN) --report --seed $(RATE_SEED) --tool $(BUILD)/model/awg_model --work $(RATE_OUT) \
		$(RATE_OUT)/rate_full.case $(RATE_OUT)/rate_pairs.case > $(RATE_OUT)/rate_full.log 2>&1; status=$$?; \
	  cat $(RATE_OUT)/rate_full.log; exit $$status
