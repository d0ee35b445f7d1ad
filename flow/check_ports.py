#!/usr/bin/env python3
"""Every top-level port of the synthesized design has exactly one pin in the constraints."""
import json
import re
import sys

netlist, constraints = sys.argv[1], sys.argv[2]

with open(netlist) as file:
    modules = json.load(file)["modules"]
tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"check_ports: {len(tops)} top modules in {netlist}")

ports = set()
for name, port in tops[0]["ports"].items():
    width = len(port["bits"])
    offset = port.get("offset", 0)
    if width == 1:
        ports.add(name)
    else:
        ports.update(f"{name}[{bit + offset}]" for bit in range(width))

pins = {}
with open(constraints) as file:
    for number, line in enumerate(file, 1):
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line, re.I)
        if match:
            if match.group(1) in pins:
                sys.exit(f"check_ports: {constraints}:{number}: {match.group(1)} placed twice")
            pins[match.group(1)] = match.group(2)

unplaced = sorted(ports - set(pins))
unknown = sorted(set(pins) - ports)
for port in unplaced:
    print(f"check_ports: port {port} has no pin")
for port in unknown:
    print(f"check_ports: pin {pins[port]} is placed for {port}, which the design lacks")
if unplaced or unknown:
    sys.exit(1)
print(f"check_ports: {len(ports)} ports, each on its pin")
