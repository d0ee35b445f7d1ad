# Clock-tree proofs, pin plan and pin check
CLOCKTREE_BUILD := $(BUILD)/clocktree
CLOCKTREE_PROOFS := $(basename $(notdir $(wildcard proofs/clocktree/*.expect)))

.PHONY: proof-clocktree pinplan pincheck

proof-clocktree: $(CLOCKTREE_PROOFS:%=$(CLOCKTREE_BUILD)/%/checked)
	@echo "proof-clocktree: $(words $(CLOCKTREE_PROOFS)) proofs checked"

$(CLOCKTREE_BUILD)/%/checked: proofs/clocktree/%.expect proofs/clocktree/run_proof.py $(wildcard proofs/clocktree/*.v proofs/clocktree/*.lpf)
	$(PYTHON) proofs/clocktree/run_proof.py $< $(@D)
	touch $@

# pin plan, regenerated and compared with the committed file
PINPLAN_BUILD := $(BUILD)/pinplan

pinplan:
	mkdir -p $(PINPLAN_BUILD)
	$(PYTHON) flow/pinplan.py --lpf $(PINPLAN_BUILD)/pins.lpf
	diff -u constraints/pins.lpf $(PINPLAN_BUILD)/pins.lpf
	@# The checks must refuse an LVDS pair moved onto a top-bank clock pin.
	! $(PYTHON) flow/pinplan.py --override 'dac_b_d_p[0]=C17' > $(PINPLAN_BUILD)/bad_input.log 2>&1
	grep -q 'true LVDS is on the left and right banks only' $(PINPLAN_BUILD)/bad_input.log
	@# and a readout pair moved onto the trigger's pin in bank 7
	! $(PYTHON) flow/pinplan.py --override 'readout_strobe_p=C4' > $(PINPLAN_BUILD)/bad_readout.log 2>&1
	grep -q 'readout belongs in bank 6' $(PINPLAN_BUILD)/bad_readout.log

# every top-level port placed with the committed constraints
pincheck: pinplan
	mkdir -p $(PINPLAN_BUILD)/pincheck
	cd $(PINPLAN_BUILD)/pincheck && yosys -q -l yosys.log -p 'read_verilog $(CURDIR)/proofs/clocktree/pin_top.v; synth_ecp5 -top pin_top -json pin_top.json'
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(PINPLAN_BUILD)/pincheck/pin_top.json \
		--lpf constraints/pins.lpf --textcfg $(PINPLAN_BUILD)/pincheck/pin_top.config \
		--write $(PINPLAN_BUILD)/pincheck/routed.json -l $(PINPLAN_BUILD)/pincheck/nextpnr.log
	$(PYTHON) flow/pinplan.py --check-placed $(PINPLAN_BUILD)/pincheck/routed.json
