#!/bin/sh
# Place, route and pack the full design for one seed: full_pnr.sh <netlist> <seed> <output folder>
# The outcome goes to <output folder>/status as one line: routed, or failed and its reason.
set -u
netlist=$1
seed=$2
out=$3
mkdir -p "$out"
rm -f "$out/awg_top.bit" "$out/awg_top.config" "$out/report.json" "$out/post_route.json" "$out/status" "$out/nextpnr.log"

# Bounds per seed. A converging static placement takes about 520 iterations
# on this design, so a count past the stall limit means the placer will not
# legalize and the seed is stopped early.
time_limit=${FULL_TIME_LIMIT:-3600}
stall_iterations=${FULL_STALL_ITERATIONS:-4000}

FLOORPLAN_LIST="$out/floorplan.txt" POST_ROUTE="$out/post_route.json" \
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --json "$netlist" \
	--lpf constraints/pins.lpf --lpf constraints/timing.lpf --seed "$seed" \
	--pre-place flow/floorplan.py --post-route flow/post_route.py \
	--report "$out/report.json" --textcfg "$out/awg_top.config" --write "$out/routed.json" \
	-l "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 &
pnr=$!

# watchdog
start=$(date +%s)
reason=""
while kill -0 $pnr 2>/dev/null; do
	sleep 20
	iterations=$(sed '/^Info: Running simulated annealing placer/q' "$out/nextpnr.log" 2>/dev/null |
		grep -o '^Info: iter=[0-9]*' | tail -1 | cut -d= -f2)
	if [ "${iterations:-0}" -gt "$stall_iterations" ]; then
		overlap=$(grep '^Info: overlap:' "$out/nextpnr.log" | tail -1 | sed 's/^Info: overlap: //')
		reason="stall: static placer at iteration $iterations, overlap $overlap"
	elif [ $(( $(date +%s) - start )) -gt "$time_limit" ]; then
		reason="time-out after $time_limit s, last line: $(tail -1 "$out/nextpnr.log")"
	fi
	if [ -n "$reason" ]; then
		kill $pnr
		break
	fi
done
wait $pnr
status=$?
if [ -n "$reason" ]; then
	echo "failed: $reason" > "$out/status"
	exit 1
fi
# nextpnr exits non-zero on a failed clock after it has routed and written
# its outputs, so a routed seed is packed and full_report.py judges its timing
if ! grep -q '^Info: Routing complete' "$out/nextpnr.log" || [ ! -f "$out/awg_top.config" ]; then
	echo "failed: not routed, nextpnr exit $status, $(grep -h -m1 -E '^ERROR|floorplan:|post_route:' "$out/nextpnr.out" "$out/nextpnr.log" | head -1)" > "$out/status"
	exit 1
fi
echo "routed, nextpnr exit $status" > "$out/status"

# nextpnr leaves the bridge mode at NONE, so the bridge is configured here
sed '/^\.tile [^ ]*:ECLK_L$/a enum: ECLKBRIDGECS1.MODE ECLKBRIDGECS' "$out/awg_top.config" > "$out/packed.config"
if ! grep -q '^enum: ECLKBRIDGECS1.MODE ECLKBRIDGECS$' "$out/packed.config"; then
	echo "failed: no ECLK_L tile to set the bridge mode in" > "$out/status"
	exit 1
fi
if ! ecppack --input "$out/packed.config" --bit "$out/awg_top.bit" > "$out/ecppack.log" 2>&1; then
	echo "failed: ecppack, $(tail -1 "$out/ecppack.log")" > "$out/status"
	exit 1
fi
echo "routed, nextpnr exit $status, packed" > "$out/status"
