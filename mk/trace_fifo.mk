# Trace FIFO testbench, on the generic memory cell and on the ECP5 wrapper
TRACE_FIFO_OUT := $(BUILD)/trace_fifo
TRACE_FIFO_RTL := rtl/proto/awg_sync_bit.sv rtl/proto/awg_reset_sync.sv rtl/proto/awg_trace_fifo.sv
TRACE_FIFO_SEEDS ?= 3
TRACE_FIFO_VERILATOR := verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ps/1ps \
	--top-module tb_trace_fifo -CFLAGS "-O2"

.PHONY: lint-trace-fifo test-trace-fifo
lint: lint-trace-fifo
test: test-trace-fifo

lint-trace-fifo: rtl/cells/generic/awg_cell_sram_1r1w_2clk.sv $(TRACE_FIFO_RTL)
	verilator --lint-only -Wall $^ --top-module awg_trace_fifo

$(TRACE_FIFO_OUT)/generic/tb_trace_fifo: rtl/cells/generic/awg_cell_sram_1r1w_2clk.sv $(TRACE_FIFO_RTL) \
		tb/trace_fifo/tb_trace_fifo.sv
	mkdir -p $(@D)
	$(TRACE_FIFO_VERILATOR) --Mdir $(@D) -o tb_trace_fifo $^ > $(@D)/build.log

$(TRACE_FIFO_OUT)/ecp5/tb_trace_fifo: tb/primitives/ecp5_memory.sv rtl/cells/ecp5/awg_cell_sram_1r1w_2clk.sv \
		$(TRACE_FIFO_RTL) tb/trace_fifo/tb_trace_fifo.sv
	mkdir -p $(@D)
	$(TRACE_FIFO_VERILATOR) --Mdir $(@D) -o tb_trace_fifo $^ > $(@D)/build.log

# Each cell set prints its own closing line, and a run without one fails.
test-trace-fifo: $(TRACE_FIFO_OUT)/generic/tb_trace_fifo $(TRACE_FIFO_OUT)/ecp5/tb_trace_fifo
	for cells in generic ecp5; do \
		echo "$$cells cells"; \
		timeout 900 $(TRACE_FIFO_OUT)/$$cells/tb_trace_fifo +seeds=$(TRACE_FIFO_SEEDS) > $(TRACE_FIFO_OUT)/$$cells/run.log; \
		status=$$?; \
		grep -v '^- ' $(TRACE_FIFO_OUT)/$$cells/run.log > $(TRACE_FIFO_OUT)/$$cells/results.log; \
		cat $(TRACE_FIFO_OUT)/$$cells/results.log; \
		test $$status -eq 0 || exit 1; \
		tail -n 1 $(TRACE_FIFO_OUT)/$$cells/results.log | grep -Eq '^[0-9]+ passed, 0 failed$$' || exit 1; \
	done
