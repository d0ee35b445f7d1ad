# Host port: lint, frame-level testbench and out-of-context timing
HOST_OUT := $(BUILD)/host
HOST_SOURCES := $(shell cat rtl/host/files.f)
HOST_CORE_SOURCES := $(filter-out rtl/host/awg_rgmii.sv rtl/host/awg_host.sv,$(HOST_SOURCES))
HOST_TB := tb/host/ecp5_ddr_models.sv tb/host/tb_host.sv
HOST_SIM := $(HOST_OUT)/sim/Vtb_host
HOST_SEED ?= 1
HOST_OOC_MHZ ?= 166
HOST_OOC_SEED ?= 1

.PHONY: lint-host test-host ooc-host
lint: lint-host
test: test-host

# The pin layer is linted against the testbench's I/O models, since the
# installed primitive declarations are blackboxes without port directions.
lint-host: $(HOST_OUT)/core.json
	verilator --lint-only -Wall -f rtl/host/files.f --top-module awg_host_core
	verilator --lint-only -Wall mk/host.vlt tb/host/ecp5_ddr_models.sv -f rtl/host/files.f --top-module awg_host
	! grep -n "^Warning" $(HOST_OUT)/synth.log

# The core stops at the pin registers, because the DDR primitives cannot be
# placed out of context.
$(HOST_OUT)/core.json: $(HOST_CORE_SOURCES) rtl/host/files.f
	mkdir -p $(HOST_OUT)
	yosys -q -l $(HOST_OUT)/synth.log -p "read_slang $(HOST_CORE_SOURCES) --top awg_host_core; \
		hierarchy -check -top awg_host_core; synth_ecp5 -top awg_host_core -json $@.tmp; stat"
	mv $@.tmp $@

$(HOST_SIM): $(HOST_SOURCES) $(HOST_TB) rtl/host/files.f
	mkdir -p $(HOST_OUT)/sim
	verilator --binary --timing -Wno-fatal -O2 -j 8 --top-module tb_host --Mdir $(HOST_OUT)/sim/obj \
		$(HOST_TB) $(HOST_SOURCES) > $(HOST_OUT)/sim/build.log 2>&1 || { tail -20 $(HOST_OUT)/sim/build.log; exit 1; }
	cp $(HOST_OUT)/sim/obj/Vtb_host $@

# Every protocol case and the port's own checks, then one case with an
# expectation turned wrong, which the runner must report as a failure
test-host: $(HOST_SIM)
	$(PYTHON) tb/host/run_host_tests.py --sim $(HOST_SIM) --work $(HOST_OUT)/work --seed $(HOST_SEED) \
		tests/cases/host_protocol
	! $(PYTHON) tb/host/run_host_tests.py --sim $(HOST_SIM) --work $(HOST_OUT)/corrupt --corrupt \
		tests/cases/host_protocol/write_read.case > $(HOST_OUT)/corrupt.log
	grep -q "^FAIL write_read: .*status: expected bad-length, got ok" $(HOST_OUT)/corrupt.log
	@echo "test-host: a wrong expectation is reported as a failure"

# Both clocks of the core at 166 MHz, a third above the host clock
$(HOST_OUT)/ooc_clocks.py:
	mkdir -p $(HOST_OUT)
	printf 'ctx.addClock("host_clk", $(HOST_OOC_MHZ))\nctx.addClock("receive_clk", $(HOST_OOC_MHZ))\n' > $@

ooc-host: $(HOST_OUT)/core.json $(HOST_OUT)/ooc_clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(HOST_OOC_SEED) \
		--json $(HOST_OUT)/core.json --pre-pack $(HOST_OUT)/ooc_clocks.py \
		--report $(HOST_OUT)/ooc_report.json -l $(HOST_OUT)/ooc_nextpnr.log
	grep -A4 "Max frequency for clock" $(HOST_OUT)/ooc_nextpnr.log | tail -8
