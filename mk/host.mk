# Host port: lint, frame-level testbench and out-of-context timing
HOST_OUT := $(BUILD)/host
HOST_SOURCES := $(shell cat rtl/host/files.f)
HOST_CORE_SOURCES := $(filter-out rtl/host/awg_rgmii.sv rtl/host/awg_host.sv,$(HOST_SOURCES))
HOST_TB := tb/host/ecp5_ddr_models.sv tb/host/tb_host.sv
HOST_SIM := $(HOST_OUT)/sim/Vtb_host
HOST_PORT_SIM := $(HOST_OUT)/port_sim/Vtb_host_port
HOST_SEED ?= 1
HOST_OOC_MHZ ?= 166
HOST_OOC_SEED ?= 1

.PHONY: lint-host test-host ooc-host ooc-host-seeds
lint: lint-host
test: test-host

# The pin layer is linted against the testbench's I/O models, since the
# installed primitive declarations are blackboxes without port directions.
lint-host: $(HOST_OUT)/core.json
	verilator --lint-only -Wall -f rtl/host/files.f --top-module awg_host_core
	verilator --lint-only -Wall mk/host.vlt tb/host/ecp5_ddr_models.sv -f rtl/host/files.f --top-module awg_host
	for store in 0 1; do \
		verilator --lint-only -Wall -GTRACE_STORE=$$store mk/host.vlt $(HOST_OOC_LINT) --top-module ooc_host || exit 1; \
	done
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
	verilator --binary --timing -Wno-fatal -O2 -j 4 --top-module tb_host --Mdir $(HOST_OUT)/sim/obj \
		$(HOST_TB) $(HOST_SOURCES) > $(HOST_OUT)/sim/build.log 2>&1 || { tail -20 $(HOST_OUT)/sim/build.log; exit 1; }
	cp $(HOST_OUT)/sim/obj/Vtb_host $@

$(HOST_PORT_SIM): $(HOST_SOURCES) rtl/proto/awg_sync_bit.sv rtl/proto/awg_host_port.sv tb/host/ecp5_ddr_models.sv \
		tb/host/tb_host_port.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -O1 -j 4 --top-module tb_host_port --Mdir $(@D)/obj \
		tb/host/ecp5_ddr_models.sv $(HOST_SOURCES) rtl/proto/awg_sync_bit.sv rtl/proto/awg_host_port.sv tb/host/tb_host_port.sv \
		> $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	cp $(@D)/obj/Vtb_host_port $@

# Every protocol case and the port's own checks, then one case with an
# expectation turned wrong, which the runner must report as a failure. The
# host-port registers follow, once as they are and once with a wrong value.
test-host: $(HOST_SIM) $(HOST_PORT_SIM)
	$(PYTHON) tb/host/run_host_tests.py --sim $(HOST_SIM) --work $(HOST_OUT)/work --seed $(HOST_SEED) \
		tests/cases/host_protocol
	! $(PYTHON) tb/host/run_host_tests.py --sim $(HOST_SIM) --work $(HOST_OUT)/corrupt --corrupt \
		tests/cases/host_protocol/write_read.case > $(HOST_OUT)/corrupt.log
	grep -q "^FAIL write_read: .*status: expected bad-length, got ok" $(HOST_OUT)/corrupt.log
	@echo "test-host: a wrong expectation is reported as a failure"
	$(HOST_PORT_SIM) > $(HOST_OUT)/port.log
	grep -v "^- " $(HOST_OUT)/port.log
	grep -q "^host-port registers: 11 passed, 0 failed$$" $(HOST_OUT)/port.log
	$(HOST_PORT_SIM) +corrupt > $(HOST_OUT)/port_corrupt.log
	grep -q "^FAIL  *read 0x81: " $(HOST_OUT)/port_corrupt.log
	@echo "test-host: a wrong host-port register value is reported as a failure"

# Out of context: the host port with its register split, the trace FIFO and
# the trace store, everything on the host clock in the top except the bus
# crossing. HOST_OOC_STORE=0 leaves the trace store out. The RGMII DDR
# registers are replaced by single-edge stand-ins, because they place only on
# I/O sites. Flip-flops are named after the registers they hold before LUT
# mapping, which otherwise loses those names.
HOST_OOC_STORE ?= 1
HOST_OOC_OUT := $(HOST_OUT)/$(if $(filter 0,$(HOST_OOC_STORE)),ooc-port,ooc)
HOST_OOC_SOURCES := tb/host/ooc_ddr_cells.sv $(HOST_CORE_SOURCES) rtl/host/awg_rgmii.sv rtl/host/awg_host.sv \
	rtl/proto/awg_sync_bit.sv rtl/proto/awg_reset_sync.sv rtl/proto/awg_host_port.sv rtl/proto/awg_trace_fifo.sv \
	rtl/trace/awg_trace_packer.sv rtl/trace/awg_sdram.sv rtl/trace/awg_trace.sv \
	rtl/cells/ecp5/awg_cell_sram_1r1w.sv rtl/cells/ecp5/awg_cell_sram_1r1w_2clk.sv tb/host/ooc_host.sv
HOST_OOC_SEEDS ?= 1 2 3 4
HOST_OOC_LINT = $(filter-out rtl/cells/ecp5/%,$(HOST_OOC_SOURCES)) rtl/cells/generic/awg_cell_sram_1r1w.sv \
	rtl/cells/generic/awg_cell_sram_1r1w_2clk.sv

# The installed blackboxes declare the DDR registers too, so only the two
# block RAM primitives are taken from them.
$(HOST_OOC_OUT)/block_ram.v: $(BUILD)/full/ecp5_extra.v
	mkdir -p $(@D)
	sed -n '/^module DP16KD(/,/^endmodule/p' $< > $@.tmp
	sed -n '/^module PDPW16KD(/,/^endmodule/p' $(YOSYS_SHARE)/cells_bb.v >> $@.tmp
	test $$(grep -c '^module' $@.tmp) -eq 2
	mv $@.tmp $@

$(HOST_OOC_OUT)/ooc_host.json: $(HOST_OOC_SOURCES) $(HOST_OOC_OUT)/block_ram.v
	mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang -v $(HOST_OOC_OUT)/block_ram.v --empty-blackboxes \
		--blackboxed-module DP16KD --blackboxed-module PDPW16KD --top ooc_host -G TRACE_STORE=$(HOST_OOC_STORE) \
		$(HOST_OOC_SOURCES); \
		synth_ecp5 -nowidelut -top ooc_host -run begin:map_luts; rename -wire -suffix _reg t:TRELLIS_FF; \
		synth_ecp5 -nowidelut -top ooc_host -run map_luts: -json $@.tmp; tee -o $(@D)/stat.log stat"
	mv $@.tmp $@

# Every clock a third above its own, so host_clk and the RGMII clocks at 166 MHz
$(HOST_OOC_OUT)/clocks.py:
	mkdir -p $(@D)
	printf 'for name in ("host_clk", "host_clk_90", "rgmii_rxc"):\n    ctx.addClock(name, $(HOST_OOC_MHZ))\nctx.addClock("engine_clk", 50)\n' > $@

# nextpnr fails on a missed clock, so the target does too. The log keeps one
# critical path per clock and the report each pair's.
HOST_OOC_FIGURES = sed -n '/Routing complete/,$$p' $(@D)/nextpnr.log | grep "Max frequency for clock"

$(HOST_OOC_OUT)/seed%/report.json: $(HOST_OOC_OUT)/ooc_host.json $(HOST_OOC_OUT)/clocks.py
	mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $* \
		--json $< --pre-pack $(HOST_OOC_OUT)/clocks.py --report $@.tmp -l $(@D)/nextpnr.log > /dev/null 2>&1 \
		|| { $(HOST_OOC_FIGURES) || tail -3 $(@D)/nextpnr.log; echo "seed $*: failed"; exit 1; }
	$(HOST_OOC_FIGURES)
	mv $@.tmp $@

ooc-host: $(HOST_OOC_OUT)/seed$(HOST_OOC_SEED)/report.json

# all seeds, three at a time, each printing its own figures
ooc-host-seeds: $(HOST_OOC_OUT)/ooc_host.json $(HOST_OOC_OUT)/clocks.py
	$(MAKE) -k -j 3 $(foreach seed,$(HOST_OOC_SEEDS),$(HOST_OOC_OUT)/seed$(seed)/report.json)
