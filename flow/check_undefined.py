#!/usr/bin/env python3
"""Fail on any cell input or top-level output of a synthesized netlist that is undefined ('x') or undriven."""
import argparse
import sys
import time

from netlist import Netlist, NetlistError, parameter


def never_read(netlist, cell, port):
    """A block RAM data input whose write port never writes, or whose stored
    bit is never read, is a don't-care, so yosys may leave it undefined."""
    if cell.type == "DP16KD" and port[:3] in ("DIA", "DIB"):
        width = str(parameter(cell, "DATA_WIDTH_A", "0"))
        wide = int(width, 2 if len(width) == 32 else 10) == 36
        enable = cell.bits("WEA" if wide else "WE" + port[2])
        if enable == ["0"]:
            return True
        stored = cell.bits("DO" + port[2:])
        return wide and bool(stored) and all(bit not in netlist.users for bit in stored)
    if cell.type == "PDPW16KD" and port.startswith("DI"):
        stored = cell.bits("DO" + port[2:])
        return bool(stored) and all(bit not in netlist.users for bit in stored)
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synthesis")
    arguments = parser.parse_args()
    started = time.monotonic()
    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        sys.exit(f"check_undefined: {error}")

    hits = []
    for cell in sorted(netlist.cells.values(), key=lambda cell: cell.name):
        outputs = [bit for _, _, bit in cell.outputs() if isinstance(bit, int)]
        drives = f" driving {netlist.name(outputs[0])}" if outputs else ""
        for port, index, bit in cell.inputs():
            width = len(cell.bits(port))
            pin = f"{port}[{index}]" if width > 1 else port
            if bit == "x" and not never_read(netlist, cell, port):
                hits.append((cell.name + drives, cell.type, pin, "undefined", cell.source()))
            elif isinstance(bit, int) and bit not in netlist.driver:
                hits.append((cell.name + drives, cell.type, pin, f"undriven net {netlist.name(bit)}", cell.source()))
    for name, (direction, bits) in sorted(netlist.ports.items()):
        if direction != "output":
            continue
        for index, bit in enumerate(bits):
            pin = f"{name}[{index}]" if len(bits) > 1 else name
            if bit == "x":
                hits.append((pin, "top-level output", pin, "undefined", "top level"))
            elif isinstance(bit, int) and bit not in netlist.driver:
                hits.append((pin, "top-level output", pin, "undriven", "top level"))

    inputs = sum(1 for cell in netlist.cells.values() for _ in cell.inputs())
    print(f"check_undefined: {len(netlist.cells)} cells, {inputs} cell input bits, "
          f"{sum(len(bits) for direction, bits in netlist.ports.values() if direction == 'output')} output bits "
          f"in {time.monotonic() - started:.1f} s")
    for cell, kind, pin, what, source in hits:
        print(f"  {cell} ({kind}) {pin}: {what}, at {source}")
    if hits:
        print(f"check_undefined: {len(hits)} inputs or outputs undefined or undriven")
        sys.exit(1)
    print("check_undefined: every cell input and output is driven and defined")


if __name__ == "__main__":
    main()
