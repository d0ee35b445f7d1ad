#!/bin/sh
# Place, route and pack the full design for one seed: full_pnr.sh <netlist> <seed> <output folder>
set -eu
netlist=$1
seed=$2
out=$3
mkdir -p "$out"
rm -f "$out/awg_top.bit" "$out/report.json"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --json "$netlist" \
	--lpf constraints/pins.lpf --lpf constraints/timing.lpf --seed "$seed" \
	--report "$out/report.json" --textcfg "$out/awg_top.config" --write "$out/routed.json" \
	-l "$out/nextpnr.log" > /dev/null 2>&1

# nextpnr leaves the bridge mode at NONE, so the bridge is configured here
sed '/^\.tile [^ ]*:ECLK_L$/a enum: ECLKBRIDGECS1.MODE ECLKBRIDGECS' "$out/awg_top.config" > "$out/packed.config"
grep -q '^enum: ECLKBRIDGECS1.MODE ECLKBRIDGECS$' "$out/packed.config"

ecppack --input "$out/packed.config" --bit "$out/awg_top.bit"
