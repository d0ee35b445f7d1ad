# Structural checks of the synthesized top: undefined inputs, reset hazards and clock crossings
NETCHECK_OUT := $(BUILD)/netcheck
NETCHECK_CASES := tests/cases/flow/netcheck
NETCHECK_TOOLS := flow/netlist.py flow/check_undefined.py flow/check_reset_hazard.py flow/crossings.py

.PHONY: netcheck synth-checks check-undefined check-reset-hazard check-crossings test-netcheck
netcheck: check-undefined check-reset-hazard check-crossings test-netcheck

# synthesis, packing and the checks in one make, so that CI builds the netlist once
synth-checks:
	$(MAKE) --no-print-directory synth-pack
	status=0; \
	$(MAKE) --no-print-directory check-undefined || status=1; \
	$(MAKE) --no-print-directory check-reset-hazard || status=1; \
	$(MAKE) --no-print-directory check-crossings || status=1; \
	$(MAKE) --no-print-directory test-netcheck || status=1; \
	exit $$status

check-undefined: $(BUILD)/full/awg_top.json $(NETCHECK_TOOLS)
	$(PYTHON) flow/check_undefined.py $<

check-reset-hazard: $(BUILD)/full/awg_top.json $(NETCHECK_TOOLS) flow/reset_waivers.txt
	$(PYTHON) flow/check_reset_hazard.py $< --waivers flow/reset_waivers.txt

# The same crossing rule as the full-size report, without placement or routing
check-crossings: $(BUILD)/full/awg_top.json $(NETCHECK_TOOLS) flow/held_stable.txt
	$(PYTHON) flow/crossings.py $< --held-stable flow/held_stable.txt

# Each check must fail on its planted design, naming the planted fault.
$(NETCHECK_OUT)/%.json: $(NETCHECK_CASES)/%.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/$*.log -p 'read_slang $< --top $*; synth_ecp5 -top $* -json $@.tmp'
	mv $@.tmp $@

test-netcheck: $(NETCHECK_OUT)/reset_only.json $(NETCHECK_OUT)/torn_request.json $(NETCHECK_TOOLS)
	! $(PYTHON) flow/check_undefined.py $(NETCHECK_OUT)/reset_only.json > $(NETCHECK_OUT)/reset_only.out
	grep -q "^  enable_pin .*: undefined" $(NETCHECK_OUT)/reset_only.out || { cat $(NETCHECK_OUT)/reset_only.out; exit 1; }
	test $$(grep -c "undefined," $(NETCHECK_OUT)/reset_only.out) -eq 1 || { cat $(NETCHECK_OUT)/reset_only.out; exit 1; }
	: > $(NETCHECK_OUT)/no_waivers.txt
	! $(PYTHON) flow/check_reset_hazard.py $(NETCHECK_OUT)/torn_request.json --waivers $(NETCHECK_OUT)/no_waivers.txt \
		> $(NETCHECK_OUT)/torn_request.out
	grep -q "registers loaded on valid: request_data, request_sequence (17 bits)" $(NETCHECK_OUT)/torn_request.out \
		&& grep -q "memory written from pins DIA: rows" $(NETCHECK_OUT)/torn_request.out \
		&& grep -q "^check_reset_hazard: 2 unwaived hits" $(NETCHECK_OUT)/torn_request.out \
		|| { cat $(NETCHECK_OUT)/torn_request.out; exit 1; }
	@# A waiver that matches no hit is stale and fails too.
	printf 'rows.0 pin_rst_n Planted waiver\nnothing.here * Planted stale waiver\n' > $(NETCHECK_OUT)/stale_waivers.txt
	! $(PYTHON) flow/check_reset_hazard.py $(NETCHECK_OUT)/torn_request.json --waivers $(NETCHECK_OUT)/stale_waivers.txt \
		> $(NETCHECK_OUT)/stale.out
	grep -q "waiver on line 2 matches no hit" $(NETCHECK_OUT)/stale.out || { cat $(NETCHECK_OUT)/stale.out; exit 1; }
	@echo "test-netcheck: the undefined enable, the torn request and row memory, and the stale waiver were caught"
