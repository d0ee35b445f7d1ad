# Bus crossing testbench, with the engine behind the crossing
BUS_CROSSING_OUT := $(BUILD)/bus_crossing
BUS_CROSSING_SOURCES := $(sort $(wildcard rtl/cells/generic/*.sv)) $(shell cat rtl/engine/files.f) \
	rtl/proto/awg_sync_bit.sv rtl/proto/awg_reset_sync.sv rtl/proto/awg_bus_crossing.sv \
	tb/bus_crossing/tb_bus_crossing.sv

.PHONY: test-bus-crossing
test: test-bus-crossing

$(BUS_CROSSING_OUT)/tb_bus_crossing: $(BUS_CROSSING_SOURCES) rtl/engine/files.f
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ps/1ps \
		--top-module tb_bus_crossing --Mdir $(@D) -o tb_bus_crossing $(BUS_CROSSING_SOURCES) > $(@D)/build.log

# The run prints its count once, and a run without that line fails
test-bus-crossing: $(BUS_CROSSING_OUT)/tb_bus_crossing
	timeout 900 $< > $(BUS_CROSSING_OUT)/run.log; status=$$?; \
	grep -v '^- ' $(BUS_CROSSING_OUT)/run.log; \
	test $$status -eq 0 && grep -Eq '^[0-9]+ passed, 0 failed$$' $(BUS_CROSSING_OUT)/run.log
