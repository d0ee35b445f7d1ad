# Engine lint, elaboration and out-of-context timing
ENGINE_OUT := $(BUILD)/engine
ENGINE_GENERIC := $(sort $(wildcard rtl/cells/generic/*.sv))
ENGINE_ECP5 := $(sort $(wildcard rtl/cells/ecp5/*.sv))
ENGINE_SOURCES := $(shell cat rtl/engine/files.f)
ENGINE_CLOCK_MHZ ?= 50
ENGINE_SEED ?= 1

.PHONY: lint-engine ooc-engine
lint: lint-engine

lint-engine: $(ENGINE_SOURCES) $(ENGINE_GENERIC) mk/engine.vlt
	mkdir -p $(ENGINE_OUT)
	verilator --lint-only -Wall mk/engine.vlt $(ENGINE_GENERIC) -f rtl/engine/files.f --top-module awg_engine
	verilator --lint-only -Wall mk/engine.vlt $(ENGINE_GENERIC) -f rtl/engine/files.f --top-module awg_core
	yosys -q -l $(ENGINE_OUT)/elaborate.log -p "read_slang $(ENGINE_GENERIC) $(ENGINE_SOURCES) --top awg_engine; hierarchy -check -top awg_engine"
	yosys -q -l $(ENGINE_OUT)/elaborate_core.log -p "read_slang $(ENGINE_GENERIC) $(ENGINE_SOURCES) --top awg_core; hierarchy -check -top awg_core"

# The engine alone with the prototype cells, placed and routed out of context
ooc-engine: $(ENGINE_OUT)/ooc_report.json

# DP16KD is missing from cells_bb.v, so its declaration is cut from the installed
# models and marked as a black box, or read_slang would empty it.
ENGINE_YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)/ecp5

$(ENGINE_OUT)/ecp5_dp16kd.v: $(ENGINE_YOSYS_SHARE)/cells_sim.v
	mkdir -p $(@D)
	sed -n '/^module DP16KD(/,/^endmodule/p' $< | sed 's/^module DP16KD(/(* blackbox *) module DP16KD(/' > $@.tmp
	test $$(grep -cF '(* blackbox *) module DP16KD(' $@.tmp) -eq 1
	mv $@.tmp $@

$(ENGINE_OUT)/engine_ooc.json: $(ENGINE_SOURCES) $(ENGINE_ECP5) $(ENGINE_OUT)/ecp5_dp16kd.v
	yosys -l $(ENGINE_OUT)/synth.log -p "read_slang -v $(ENGINE_YOSYS_SHARE)/cells_bb.v \
		-v $(ENGINE_OUT)/ecp5_dp16kd.v --empty-blackboxes --top awg_engine \
		$(ENGINE_ECP5) $(ENGINE_SOURCES); \
		synth_ecp5 -nowidelut -top awg_engine -json $@.tmp; stat" > /dev/null
	mv $@.tmp $@

$(ENGINE_OUT)/ooc_clock.py:
	mkdir -p $(ENGINE_OUT)
	echo 'ctx.addClock("clk", $(ENGINE_CLOCK_MHZ))' > $@

# The block RAMs are bound to the channel regions of the full design's
# floorplan, because the static placer does not legalize them on its own.
ENGINE_FLOORPLAN := FLOORPLAN_UNITS="channel 0,channel 1,channel 2,channel 3" FLOORPLAN_LIST=$(ENGINE_OUT)/floorplan.txt

$(ENGINE_OUT)/ooc_report.json: $(ENGINE_OUT)/engine_ooc.json $(ENGINE_OUT)/ooc_clock.py constraints/floorplan.tsv flow/floorplan.py
	$(ENGINE_FLOORPLAN) nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
		--seed $(ENGINE_SEED) --json $< --pre-pack $(ENGINE_OUT)/ooc_clock.py --pre-place flow/floorplan.py \
		--report $@.tmp -l $(ENGINE_OUT)/nextpnr.log
	mv $@.tmp $@
