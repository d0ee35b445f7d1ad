# Protocol models and the host command reference

MURPHI_DIR := $(BUILD)/murphi
MURPHI_SOURCES := $(sort $(wildcard model/murphi/*.m))
MURPHI_NAMES := $(notdir $(basename $(MURPHI_SOURCES)))
MURPHI_TIMEOUT := 300
RUMUR ?= rumur

MURPHI_RUNS := $(addprefix murphi-run-,$(MURPHI_NAMES))

.PHONY: murphi-check murphi-selfcheck test-host-protocol $(MURPHI_RUNS)
model: murphi-check murphi-selfcheck
test: test-host-protocol

murphi-check: $(MURPHI_RUNS)
	@test -n "$(MURPHI_NAMES)" || { echo "no models in model/murphi"; exit 1; }

# The state count is checked because rumur passes a model with no start state
$(MURPHI_RUNS): murphi-run-%: model/murphi/%.m
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MURPHI_DIR)
	$(RUMUR) --deadlock-detection stuck $< --output $(MURPHI_DIR)/$*.c
	cc -O2 -mcx16 -o $(MURPHI_DIR)/$* $(MURPHI_DIR)/$*.c -lpthread
	@status=0; timeout $(MURPHI_TIMEOUT) $(MURPHI_DIR)/$* > $(MURPHI_DIR)/$*.log 2>&1 || status=$$?; \
	tail -n 4 $(MURPHI_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: timed out after $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$*: verifier exited with $$status, see $(MURPHI_DIR)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(MURPHI_DIR)/$*.log || { echo "$*: no verdict in log"; exit 1; }; \
	grep -Eq "^[[:space:]]*[1-9][0-9]* states" $(MURPHI_DIR)/$*.log || { echo "$*: no states explored"; exit 1; }

# A loader that executes a repeat again must be caught, or the checks are blind
murphi-selfcheck: murphi-run-host_protocol
	@mkdir -p $(MURPHI_DIR)
	sed 's/REEXECUTE_REPEAT: false;/REEXECUTE_REPEAT: true;/' model/murphi/host_protocol.m > $(MURPHI_DIR)/reexecute.m
	@grep -q "REEXECUTE_REPEAT: true;" $(MURPHI_DIR)/reexecute.m || { echo "self-check: planting failed"; exit 1; }
	$(RUMUR) --deadlock-detection stuck $(MURPHI_DIR)/reexecute.m --output $(MURPHI_DIR)/reexecute.c
	cc -O2 -mcx16 -o $(MURPHI_DIR)/reexecute $(MURPHI_DIR)/reexecute.c -lpthread
	@status=0; timeout $(MURPHI_TIMEOUT) $(MURPHI_DIR)/reexecute > $(MURPHI_DIR)/reexecute.log 2>&1 || status=$$?; \
	grep -m 1 "failed" $(MURPHI_DIR)/reexecute.log; \
	if [ $$status -eq 124 ]; then echo "self-check: timed out"; exit 1; fi; \
	grep -q "executes a command twice" $(MURPHI_DIR)/reexecute.log || { echo "self-check: planted re-execution not caught"; exit 1; }; \
	echo "self-check: planted re-execution caught"

test-host-protocol:
	$(PYTHON) tests/host/run_tests.py tests/cases/host_protocol
