#!/usr/bin/env python3
"""Sequencer size now against release 1.0, four channels, within a tenth."""
import re
import sys

CHANNELS = 4
GROWTH = 0.10
CELLS = ("LUT4", "CCU2C", "LUT4 with carry", "TRELLIS_FF", "EBR")


def read_stat(path):
    counts = {}
    with open(path) as stat:
        text = stat.read()
    if "=== awg_sequencer ===" not in text:
        sys.exit(f"size_report: no awg_sequencer section in {path}")
    for match in re.finditer(r"^\s+(\d+)\s+(\S+)$", text, re.MULTILINE):
        counts[match.group(2)] = int(match.group(1))
    for cell in ("LUT4", "TRELLIS_FF"):
        if cell not in counts:
            sys.exit(f"size_report: no {cell} count in {path}")
    counts.setdefault("CCU2C", 0)
    counts["EBR"] = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)

    # a CCU2C takes the two LUT4 of its slice
    counts["LUT4 with carry"] = counts["LUT4"] + 2 * counts["CCU2C"]
    return {cell: counts[cell] * CHANNELS for cell in CELLS}


before = read_stat(sys.argv[1])
after = read_stat(sys.argv[2])

print(f"{'Cell':<16}{'Release 1.0':>12}{'Now':>8}{'Growth':>9}  (four channels)")
for cell in CELLS:
    growth = after[cell] - before[cell]
    share = growth / before[cell] if before[cell] else 0.0
    print(f"{cell:<16}{before[cell]:>12}{after[cell]:>8}{share:>8.1%}")

failures = []
for cell in ("LUT4", "LUT4 with carry", "TRELLIS_FF"):
    if after[cell] > before[cell] * (1 + GROWTH):
        failures.append(f"{cell} grew by more than a tenth")
if after["EBR"] > before["EBR"]:
    failures.append("EBR added")
for failure in failures:
    print(f"size_report: {failure}")
sys.exit(1 if failures else 0)
