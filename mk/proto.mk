# Prototype top level: full-size synthesis, place and route, and packing
FULL_BUILD := $(BUILD)/full
YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)/ecp5
PROTO_SOURCES := $(shell cat rtl/engine/files.f rtl/proto/files.f 2>/dev/null) $(wildcard rtl/cells/ecp5/*.sv)
PROTO_LPF := constraints/pins.lpf constraints/timing.lpf
# The committed seed comes first
FULL_SEED := 2
FULL_SEEDS := 2 1 3 4

.PHONY: full-synth full-build full-seeds full-picture

# DP16KD and TRELLIS_IO are missing from cells_bb.v, and read_slang needs
# their parameters, so their declarations are cut from the installed models
# and named as blackboxes, because read_slang drops an empty module otherwise.
$(FULL_BUILD)/ecp5_extra.v: $(YOSYS_SHARE)/cells_sim.v $(YOSYS_SHARE)/common_sim.vh
	mkdir -p $(@D)
	sed -n '/^module DP16KD(/,/^endmodule/p' $(YOSYS_SHARE)/cells_sim.v > $@.tmp
	sed -n '/^module TRELLIS_IO(/,/^endmodule/p' $(YOSYS_SHARE)/common_sim.vh >> $@.tmp
	test $$(grep -c '^module' $@.tmp) -eq 2
	mv $@.tmp $@

# The bridge is read on its own and kept, because both ports share one time
# base and yosys would otherwise merge the two read address registers into one
# that drives the EBR of both sides of the die.
SYNTH_READ_BRIDGE := read_slang -v $(YOSYS_SHARE)/cells_bb.v -v $(FULL_BUILD)/ecp5_extra.v --empty-blackboxes \
	--blackboxed-module DP16KD --top awg_bridge rtl/engine/awg_pkg.sv rtl/cells/ecp5/awg_cell_sram_1r1w_2clk.sv \
	rtl/engine/awg_bridge.sv; setattr -mod -set keep_hierarchy 1 awg_bridge

SYNTH_READ_DESIGN := read_slang -v $(YOSYS_SHARE)/cells_bb.v -v $(FULL_BUILD)/ecp5_extra.v --empty-blackboxes \
	--blackboxed-module DP16KD --blackboxed-module TRELLIS_IO --top awg_top \
	$(shell grep -v awg_bridge rtl/engine/files.f) $(wildcard rtl/cells/ecp5/*.sv) $(shell cat rtl/proto/files.f)

# The top's list also names the host port and trace store sources, for the
# benches that compile it, so it must hold every line of their own lists.
PROTO_UNIT_LISTS := rtl/host/files.f rtl/trace/files.f
PROTO_MISSING := $(filter-out $(shell cat rtl/proto/files.f),$(shell cat $(PROTO_UNIT_LISTS)))

$(FULL_BUILD)/awg_top.json: $(PROTO_SOURCES) rtl/engine/files.f rtl/proto/files.f $(PROTO_UNIT_LISTS) mk/proto.mk \
		$(FULL_BUILD)/ecp5_extra.v
	test -z "$(PROTO_MISSING)" || { echo "rtl/proto/files.f lacks $(PROTO_MISSING)"; exit 1; }
	yosys -l $(FULL_BUILD)/yosys.log -p '$(SYNTH_READ_BRIDGE); $(SYNTH_READ_DESIGN); synth_ecp5 -nowidelut -top awg_top -json $@.tmp; stat' > /dev/null
	mv $@.tmp $@

full-synth: $(FULL_BUILD)/awg_top.json

# place and route for one seed, into build/full/seed<N>
FULL_FLOW := $(PROTO_LPF) constraints/floorplan.tsv flow/full_pnr.sh flow/floorplan.py flow/post_route.py

# A seed's status file says whether it routed and packed, or why not
$(FULL_BUILD)/seed%/status: $(FULL_BUILD)/awg_top.json $(FULL_FLOW)
	flow/full_pnr.sh $< $* $(@D) > $(@D).out 2>&1 || test -f $@

full-build: $(FULL_BUILD)/seed$(FULL_SEED)/status
	$(PYTHON) flow/full_report.py $(FULL_BUILD)/seed$(FULL_SEED) $(FULL_BUILD)/yosys.log

# Every seed runs side by side under the time and stall bounds of full_pnr.sh,
# and every one is reported, passed or not.
full-seeds: $(FULL_BUILD)/awg_top.json $(FULL_FLOW)
	$(MAKE) -j4 $(foreach seed,$(FULL_SEEDS),$(FULL_BUILD)/seed$(seed)/status)
	status=0; \
	for seed in $(FULL_SEEDS); do \
		echo "== seed $$seed"; \
		$(PYTHON) flow/full_report.py $(FULL_BUILD)/seed$$seed $(FULL_BUILD)/yosys.log > $(FULL_BUILD)/seed$$seed/summary.txt 2>&1 \
			&& echo "seed $$seed: pass" || { status=1; echo "seed $$seed: FAIL"; }; \
		cat $(FULL_BUILD)/seed$$seed/summary.txt; \
	done; \
	$(PYTHON) flow/placement_png.py $(FULL_BUILD)/seed$(FULL_SEED)/routed.json $(FULL_BUILD)/placement.png || status=1; \
	exit $$status

full-picture: $(FULL_BUILD)/seed$(FULL_SEED)/status
	$(PYTHON) flow/placement_png.py $(FULL_BUILD)/seed$(FULL_SEED)/routed.json $(FULL_BUILD)/placement.png

# Out-of-context port: time base, bridge read side and gearbox with the port
# clock tightened to 200 MHz
OOC_BUILD := $(BUILD)/ooc_port
OOC_SOURCES := rtl/engine/awg_pkg.sv rtl/engine/awg_bridge.sv $(wildcard rtl/cells/ecp5/*.sv) \
	rtl/proto/awg_sync_bit.sv rtl/proto/awg_reset_sync.sv rtl/proto/awg_clock_tree.sv \
	rtl/proto/awg_port_timing.sv rtl/proto/awg_dac_port.sv flow/ooc_port.sv
OOC_READ := read_slang -v $(YOSYS_SHARE)/cells_bb.v -v $(FULL_BUILD)/ecp5_extra.v --empty-blackboxes \
	--blackboxed-module DP16KD --blackboxed-module TRELLIS_IO --top ooc_port $(OOC_SOURCES)

.PHONY: ooc-port
ooc-port: $(OOC_SOURCES) $(FULL_BUILD)/ecp5_extra.v constraints/pins.lpf constraints/floorplan.tsv flow/floorplan.py flow/post_route.py
	mkdir -p $(OOC_BUILD)
	yosys -l $(OOC_BUILD)/yosys.log -p '$(OOC_READ); synth_ecp5 -nowidelut -top ooc_port -json $(OOC_BUILD)/ooc_port.json' > /dev/null
	grep -E '"(ref_clk_p|osc_25m|trig_p|dac_a_(d|clk|frame)_p[][0-9]*)"' constraints/pins.lpf > $(OOC_BUILD)/ooc_port.lpf
	grep -E '"led\[0\]"' constraints/pins.lpf | sed 's/led\[0\]/led/' >> $(OOC_BUILD)/ooc_port.lpf
	echo 'FREQUENCY NET "port_clk" 200 MHZ;' >> $(OOC_BUILD)/ooc_port.lpf
	FLOORPLAN_UNITS="port A bridge,edge bridge,edge synchronizer,reference sample" FLOORPLAN_LIST=$(OOC_BUILD)/floorplan.txt \
	POST_ROUTE=$(OOC_BUILD)/post_route.json \
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --json $(OOC_BUILD)/ooc_port.json \
		--lpf $(OOC_BUILD)/ooc_port.lpf --seed 1 --report $(OOC_BUILD)/report.json \
		--pre-place flow/floorplan.py --post-route flow/post_route.py \
		-l $(OOC_BUILD)/nextpnr.log > $(OOC_BUILD)/nextpnr.out 2>&1 || { tail -5 $(OOC_BUILD)/nextpnr.out; exit 1; }
	grep -E 'Max frequency|Max delay|Hold' $(OOC_BUILD)/nextpnr.log
	grep -E 'floorplan:|post_route:' $(OOC_BUILD)/nextpnr.out
