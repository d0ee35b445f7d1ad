# Sample path, bridge and prototype cell wrappers
SAMPLEPATH_OUT := $(BUILD)/samplepath
SAMPLEPATH_SOURCES := rtl/engine/awg_pkg.sv rtl/engine/awg_event_merge.sv \
	rtl/engine/awg_fetch.sv rtl/engine/awg_crossfade.sv rtl/engine/awg_realign.sv \
	rtl/engine/awg_nco.sv rtl/engine/awg_gain.sv rtl/engine/awg_sample_path.sv
BRIDGE_SOURCES := rtl/engine/awg_pkg.sv rtl/engine/awg_bridge.sv
CELLS_GENERIC := $(sort $(wildcard rtl/cells/generic/*.sv))
CELLS_ECP5 := $(sort $(wildcard rtl/cells/ecp5/*.sv))
CELLS_MODELS := tb/primitives/ecp5_memory.sv tb/cells/ecp5_clock_models.sv
CELLS_SEEDS := 1 2 3
SAMPLEPATH_SEEDS := 1 2 3 4 5 6
SAMPLEPATH_MHZ ?= 50
BRIDGE_MHZ ?= 200
SAMPLEPATH_PNR_SEED ?= 1
SAMPLEPATH_YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)/ecp5

.PHONY: lint-samplepath test-cells test-samplepath test-bridge-release ooc-samplepath ooc-bridge
lint: lint-samplepath
test: test-cells test-samplepath test-bridge-release

# lint
lint-samplepath: $(SAMPLEPATH_SOURCES) $(BRIDGE_SOURCES) $(CELLS_ECP5) mk/samplepath.vlt
	python3 rtl/engine/gen_nco_rom.py --check
	verilator --lint-only -Wall mk/samplepath.vlt $(CELLS_GENERIC) $(SAMPLEPATH_SOURCES) --top-module awg_sample_path
	verilator --lint-only -Wall mk/samplepath.vlt $(CELLS_GENERIC) $(BRIDGE_SOURCES) --top-module awg_bridge
	for top in $(basename $(notdir $(CELLS_ECP5))); do \
		verilator --lint-only -Wall --timing --timescale 1ns/1ps mk/samplepath.vlt \
			$(CELLS_ECP5) $(CELLS_MODELS) --top-module $$top || exit 1; \
	done

# Each wrapper runs the same random traffic as its generic cell and the two
# logs must match. A copy of the set with its byte enables cut must fail.
test-cells: $(CELLS_GENERIC) $(CELLS_ECP5) $(CELLS_MODELS) tb/cells/tb_cells.sv
	mkdir -p $(SAMPLEPATH_OUT)/cells/planted
	iverilog -g2012 -o $(SAMPLEPATH_OUT)/cells/generic.vvp $(CELLS_GENERIC) tb/cells/tb_cells.sv
	iverilog -g2012 -o $(SAMPLEPATH_OUT)/cells/ecp5.vvp $(CELLS_ECP5) $(CELLS_MODELS) tb/cells/tb_cells.sv
	for seed in $(CELLS_SEEDS); do \
		vvp -n $(SAMPLEPATH_OUT)/cells/generic.vvp +seed=$$seed +log=$(SAMPLEPATH_OUT)/cells/generic_$$seed.log > /dev/null && \
		vvp -n $(SAMPLEPATH_OUT)/cells/ecp5.vvp +seed=$$seed +log=$(SAMPLEPATH_OUT)/cells/ecp5_$$seed.log > /dev/null && \
		test "$$(tail -n 1 $(SAMPLEPATH_OUT)/cells/generic_$$seed.log)" = end && \
		cmp $(SAMPLEPATH_OUT)/cells/generic_$$seed.log $(SAMPLEPATH_OUT)/cells/ecp5_$$seed.log || exit 1; \
		echo "test-cells: seed $$seed, $$(wc -l < $(SAMPLEPATH_OUT)/cells/ecp5_$$seed.log) lines match"; \
	done
	sed 's/2'"'"'b00, 2'"'"'b11}/2'"'"'b00, 2'"'"'b01}/' rtl/cells/ecp5/awg_cell_sram_2rw.sv > $(SAMPLEPATH_OUT)/cells/planted/awg_cell_sram_2rw.sv
	! cmp -s rtl/cells/ecp5/awg_cell_sram_2rw.sv $(SAMPLEPATH_OUT)/cells/planted/awg_cell_sram_2rw.sv
	iverilog -g2012 -o $(SAMPLEPATH_OUT)/cells/planted.vvp $(SAMPLEPATH_OUT)/cells/planted/awg_cell_sram_2rw.sv \
		$(filter-out %/awg_cell_sram_2rw.sv,$(CELLS_ECP5)) $(CELLS_MODELS) tb/cells/tb_cells.sv
	vvp -n $(SAMPLEPATH_OUT)/cells/planted.vvp +seed=1 +log=$(SAMPLEPATH_OUT)/cells/planted_1.log > /dev/null
	! cmp -s $(SAMPLEPATH_OUT)/cells/generic_1.log $(SAMPLEPATH_OUT)/cells/planted_1.log
	@echo "test-cells: planted byte-enable fault caught"

# sample path against the arithmetic of the engine document, and the bridge
test-samplepath: $(SAMPLEPATH_SOURCES) $(BRIDGE_SOURCES) $(CELLS_GENERIC) tb/samplepath/tb_sample_path.sv \
		tb/samplepath/check_sample_path.py tb/samplepath/tb_bridge.sv tb/samplepath/bridge_bench.svh
	mkdir -p $(SAMPLEPATH_OUT)/unit
	iverilog -g2012 -Itb/samplepath -o $(SAMPLEPATH_OUT)/unit/bridge.vvp $(CELLS_GENERIC) $(BRIDGE_SOURCES) tb/samplepath/tb_bridge.sv
	vvp -n $(SAMPLEPATH_OUT)/unit/bridge.vvp | tee $(SAMPLEPATH_OUT)/unit/bridge.log
	grep -q ' 0 errors' $(SAMPLEPATH_OUT)/unit/bridge.log
	iverilog -g2012 -Itb/samplepath -o $(SAMPLEPATH_OUT)/unit/bridge_ecp5.vvp $(CELLS_ECP5) $(CELLS_MODELS) $(BRIDGE_SOURCES) tb/samplepath/tb_bridge.sv
	vvp -n $(SAMPLEPATH_OUT)/unit/bridge_ecp5.vvp | tee $(SAMPLEPATH_OUT)/unit/bridge_ecp5.log
	grep -q ' 0 errors' $(SAMPLEPATH_OUT)/unit/bridge_ecp5.log
	iverilog -g2012 -o $(SAMPLEPATH_OUT)/unit/sample_path.vvp $(CELLS_GENERIC) $(SAMPLEPATH_SOURCES) tb/samplepath/tb_sample_path.sv
	for seed in $(SAMPLEPATH_SEEDS); do \
		for mix in 0 1; do \
			python3 tb/samplepath/check_sample_path.py stimulus --seed $$seed --mix $$mix \
				--stimulus $(SAMPLEPATH_OUT)/unit/stimulus_$${seed}_$${mix}.txt && \
			vvp -n $(SAMPLEPATH_OUT)/unit/sample_path.vvp +stimulus=$(SAMPLEPATH_OUT)/unit/stimulus_$${seed}_$${mix}.txt \
				+log=$(SAMPLEPATH_OUT)/unit/rows_$${seed}_$$mix.log > /dev/null && \
			python3 tb/samplepath/check_sample_path.py check --seed $$seed --mix $$mix \
				--log $(SAMPLEPATH_OUT)/unit/rows_$${seed}_$$mix.log || exit 1; \
		done; \
	done
	python3 tb/samplepath/check_sample_path.py stimulus --seed 7 --enable 0 --stimulus $(SAMPLEPATH_OUT)/unit/stimulus_disabled.txt
	vvp -n $(SAMPLEPATH_OUT)/unit/sample_path.vvp +stimulus=$(SAMPLEPATH_OUT)/unit/stimulus_disabled.txt \
		+log=$(SAMPLEPATH_OUT)/unit/rows_disabled.log > /dev/null
	python3 tb/samplepath/check_sample_path.py check --seed 7 --enable 0 --log $(SAMPLEPATH_OUT)/unit/rows_disabled.log

# A planted bridge copy must differ from the source and fail the bench with
# the given line.
define planted_bridge
	! cmp -s rtl/engine/awg_bridge.sv $(SAMPLEPATH_OUT)/release/$(1)/awg_bridge.sv
	iverilog -g2012 -Itb/samplepath -o $(SAMPLEPATH_OUT)/release/$(1).vvp $(CELLS_GENERIC) rtl/engine/awg_pkg.sv \
		$(SAMPLEPATH_OUT)/release/$(1)/awg_bridge.sv tb/samplepath/tb_bridge_release.sv
	! vvp -n $(SAMPLEPATH_OUT)/release/$(1).vvp > $(SAMPLEPATH_OUT)/release/$(1).log 2>&1
	grep '$(2)' $(SAMPLEPATH_OUT)/release/$(1).log
endef

# Rows left from eight and sixteen releases ago in the same epoch, with the
# engine late with the first rows of the later runs, then holds long enough to
# bring a sweep that runs through them onto the row the port reads. A copy of
# the bridge whose hold never restarts the invalidation must fail, and so must
# one whose invalidation runs on through the hold after its last row.
test-bridge-release: $(BRIDGE_SOURCES) $(CELLS_GENERIC) $(CELLS_ECP5) $(CELLS_MODELS) tb/samplepath/tb_bridge_release.sv \
		tb/samplepath/bridge_bench.svh
	mkdir -p $(SAMPLEPATH_OUT)/release/planted $(SAMPLEPATH_OUT)/release/running
	iverilog -g2012 -Itb/samplepath -o $(SAMPLEPATH_OUT)/release/generic.vvp $(CELLS_GENERIC) $(BRIDGE_SOURCES) tb/samplepath/tb_bridge_release.sv
	vvp -n $(SAMPLEPATH_OUT)/release/generic.vvp | tee $(SAMPLEPATH_OUT)/release/generic.log
	grep -q ' 0 old samples, 33 underflow pulses, 0 errors' $(SAMPLEPATH_OUT)/release/generic.log
	iverilog -g2012 -Itb/samplepath -o $(SAMPLEPATH_OUT)/release/ecp5.vvp $(CELLS_ECP5) $(CELLS_MODELS) $(BRIDGE_SOURCES) tb/samplepath/tb_bridge_release.sv
	vvp -n $(SAMPLEPATH_OUT)/release/ecp5.vvp | tee $(SAMPLEPATH_OUT)/release/ecp5.log
	grep -q ' 0 old samples, 33 underflow pulses, 0 errors' $(SAMPLEPATH_OUT)/release/ecp5.log
	sed 's/scrub_address <= hold_taken ? FIRST_ROW : write_address + 1'"'"'b1;/scrub_address <= write_address + 1'"'"'b1;/' \
		rtl/engine/awg_bridge.sv > $(SAMPLEPATH_OUT)/release/planted/awg_bridge.sv
	$(call planted_bridge,planted,tb_bridge_release: run 8 epoch 3 time 128 channel 0)
	@echo "test-bridge-release: planted bridge without the restart caught"
	sed 's/scrub_address <= hold_taken ? FIRST_ROW/scrub_address <= hold_taken \&\& row_taken ? FIRST_ROW/' \
		rtl/engine/awg_bridge.sv > $(SAMPLEPATH_OUT)/release/running/awg_bridge.sv
	$(call planted_bridge,running,tb_bridge_release: run [0-9]* row [0-9]* written and read)
	@echo "test-bridge-release: planted bridge sweeping through the hold caught"

# out of context with the prototype cells
ooc-samplepath: $(SAMPLEPATH_OUT)/ooc/sample_path_report.json
ooc-bridge: $(SAMPLEPATH_OUT)/ooc/bridge_report.json

# DP16KD is missing from cells_bb.v, so its declaration is cut from the installed
# models. The cut loses its blackbox attribute, which is given back on the command line.
$(SAMPLEPATH_OUT)/ooc/ecp5_dp16kd.v: $(SAMPLEPATH_YOSYS_SHARE)/cells_sim.v
	mkdir -p $(@D)
	sed -n '/^module DP16KD(/,/^endmodule/p' $< > $@.tmp
	test $$(grep -c '^module' $@.tmp) -eq 1
	mv $@.tmp $@

SAMPLEPATH_READ := read_slang -v $(SAMPLEPATH_YOSYS_SHARE)/cells_bb.v -v $(SAMPLEPATH_OUT)/ooc/ecp5_dp16kd.v \
	--empty-blackboxes --blackboxed-module DP16KD

$(SAMPLEPATH_OUT)/ooc/sample_path.json: $(SAMPLEPATH_SOURCES) $(CELLS_ECP5) $(SAMPLEPATH_OUT)/ooc/ecp5_dp16kd.v
	yosys -l $(SAMPLEPATH_OUT)/ooc/sample_path_synth.log -p "$(SAMPLEPATH_READ) --top awg_sample_path \
		$(CELLS_ECP5) $(SAMPLEPATH_SOURCES); synth_ecp5 -nowidelut -top awg_sample_path -json $@.tmp; stat" > /dev/null
	mv $@.tmp $@

$(SAMPLEPATH_OUT)/ooc/bridge.json: $(BRIDGE_SOURCES) $(CELLS_ECP5) $(SAMPLEPATH_OUT)/ooc/ecp5_dp16kd.v
	yosys -l $(SAMPLEPATH_OUT)/ooc/bridge_synth.log -p "$(SAMPLEPATH_READ) --top awg_bridge \
		$(CELLS_ECP5) $(BRIDGE_SOURCES); synth_ecp5 -nowidelut -top awg_bridge -json $@.tmp; stat" > /dev/null
	mv $@.tmp $@

# The engine clock is 37.5 MHz and the port clock 150 MHz, each closed here
# with a third of margin.
$(SAMPLEPATH_OUT)/ooc/sample_path_clocks.py:
	mkdir -p $(@D)
	echo 'ctx.addClock("clk", $(SAMPLEPATH_MHZ))' > $@

$(SAMPLEPATH_OUT)/ooc/bridge_clocks.py:
	mkdir -p $(@D)
	printf 'ctx.addClock("clk", $(SAMPLEPATH_MHZ))\nctx.addClock("port_clk", $(BRIDGE_MHZ))\n' > $@

$(SAMPLEPATH_OUT)/ooc/%_report.json: $(SAMPLEPATH_OUT)/ooc/%.json $(SAMPLEPATH_OUT)/ooc/%_clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
		--seed $(SAMPLEPATH_PNR_SEED) --json $< --pre-pack $(SAMPLEPATH_OUT)/ooc/$*_clocks.py \
		--report $@.tmp -l $(SAMPLEPATH_OUT)/ooc/$*_nextpnr.log > /dev/null 2>&1 \
		|| { grep -E 'ERROR|FAIL' $(SAMPLEPATH_OUT)/ooc/$*_nextpnr.log; exit 1; }
	grep -E 'Max frequency|Max delay|utilisation|DP16KD|MULT18|TRELLIS_COMB|TRELLIS_FF' $(SAMPLEPATH_OUT)/ooc/$*_nextpnr.log
	mv $@.tmp $@
