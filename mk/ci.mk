# CI and documentation checks
.PHONY: doc-check check-constraints test-flow

check-constraints:
	$(PYTHON) flow/check_constraints.py

# the full-size run report on synthetic runs, bad ones included
test-flow:
	$(PYTHON) flow/check_report_cases.py

doc-check:
	@for file in $(sort $(wildcard doc/*.rst)); do \
	  $(PYTHON) -m docutils --halt=warning --report=warning $$file /dev/null >/dev/null || { echo "doc-check: $$file"; exit 1; }; \
	done
	@echo "doc-check: $(words $(wildcard doc/*.rst)) documents"

ci:
	BUILD=$(BUILD) flow/ci.sh

# whole top with the prototype cells and the primitive models
.PHONY: lint-top
lint-top:
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-DECLFILENAME --top-module awg_top \
	  tb/primitives/ecp5_clocking.sv tb/primitives/ecp5_memory.sv $(sort $(wildcard rtl/cells/ecp5/*.sv)) \
	  $(shell cat rtl/engine/files.f rtl/proto/files.f) > $(BUILD)/lint-top.log 2>&1 || { cat $(BUILD)/lint-top.log; exit 1; }
	@if grep "%Warning" $(BUILD)/lint-top.log; then echo "lint-top: the warnings above are not waived"; exit 1; fi
	@echo "lint-top: no warning outside the waivers"

# planted faults, each of which its check must catch
.PHONY: mutants
mutants:
	$(PYTHON) flow/mutants.py run --build $(abspath $(BUILD))/mutants

# whole design synthesized and packed for the device, without placement
.PHONY: synth-pack
synth-pack: $(BUILD)/full/awg_top.json
	$(PYTHON) flow/check_ports.py $< constraints/pins.lpf
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< \
	  --lpf constraints/pins.lpf --lpf constraints/timing.lpf --pack-only \
	  --log $(BUILD)/full/pack.log > /dev/null 2>&1 || { tail -20 $(BUILD)/full/pack.log; exit 1; }
	grep -q "Info: Device utilisation" $(BUILD)/full/pack.log
	grep -A30 "Device utilisation" $(BUILD)/full/pack.log | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18|EHXPLLL|TRELLIS_IO"

# full-size runs outside CI, all from committed files
full: full-seeds rate-run test-top-long nco-metrics coverage gatesim
