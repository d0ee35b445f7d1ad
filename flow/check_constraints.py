#!/usr/bin/env python3
"""Checks the clock constraints against the clock table of doc/clocking.rst."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def spec_clocks():
    text = (ROOT / "doc" / "clocking.rst").read_text()
    section = text[text.index("Clock tree"):text.index("Time base and synchronization")]
    clocks = {}
    for line in section.splitlines():
        match = re.match(r"^(\S+(?: clock)?)\s+([0-9.]+) MHz\s", line)
        if match:
            clocks[match.group(1).replace(" clock", "_clk")] = float(match.group(2))
    if not clocks:
        sys.exit("check-constraints: no clock table in doc/clocking.rst")
    return clocks


def constraint_clocks():
    clocks = {}
    for name in ("pins.lpf", "timing.lpf"):
        for number, line in enumerate((ROOT / "constraints" / name).read_text().splitlines(), 1):
            code = line.split("#")[0].strip()
            if not code or (name == "pins.lpf" and not code.upper().startswith("FREQUENCY")):
                continue
            match = re.match(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;$', code, re.I)
            if not match:
                sys.exit(f"check-constraints: {name}:{number}: unparsed line: {code}")
            clocks[match.group(2)] = float(match.group(3))
    return clocks


def main():
    spec = spec_clocks()
    constrained = constraint_clocks()
    failures = 0
    for port, frequency in sorted(constrained.items()):
        name = port[:-2] if port.endswith("_p") else port
        # a phase copy has the frequency of its clock
        name = name[:-3] if name.endswith("_90") else name
        if name not in spec:
            print(f"check-constraints: {port} is not a clock of doc/clocking.rst")
            failures += 1
        elif frequency < spec[name]:
            print(f"check-constraints: {port} constrained to {frequency:g} MHz, specified {spec[name]:g} MHz")
            failures += 1
        else:
            print(f"check-constraints: {port} {frequency:g} MHz covers {spec[name]:g} MHz")
    for name in spec:
        if not any(port in (name, name + "_p") for port in constrained):
            print(f"check-constraints: clock {name} has no constraint")
            failures += 1
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
