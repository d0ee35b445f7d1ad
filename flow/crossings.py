#!/usr/bin/env python3
"""List the clock crossings of a synthesized netlist: synchronizer stages, recognized by attribute or module, and
every other flop fed from another clock's flop."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

from netlist import MAPPED, Netlist, NetlistError, base_name, parameter, register_name

# A synchronizer stage carries this attribute on its register, or sits in one
# of these modules.
SYNCHRONIZER_ATTRIBUTE = "async_reg"
SYNCHRONIZER_MODULES = ("awg_sync_bit.sv", "awg_reset_sync.sv")

COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_DPR16X4"}

# asynchronous primitive outputs that count as a clock of their own
ASYNCHRONOUS_OUTPUTS = {("EHXPLLL", "LOCK")}


def attribute_true(value):
    if value is None:
        return False
    text = str(value).strip().lower()
    return text not in ("", "0", "false") and not re.fullmatch(r"0+", text)


class Crossings:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = {cell.name: cell for cell in netlist.cells.values() if cell.type == "TRELLIS_FF"}
        self.memo = {}

    def clock_name(self, cell):
        return self.netlist.name(self.netlist.clock(cell))

    def stage(self, cell):
        if attribute_true(self.netlist.attribute(cell.bits("Q")[0], SYNCHRONIZER_ATTRIBUTE)):
            return "attribute"
        source = cell.source().split(":")[0]
        if source.endswith(SYNCHRONIZER_MODULES):
            return "module"
        return None

    def sources(self, bit):
        """Flops and asynchronous outputs in the combinational cone of bit, as
        (clock key, clock name, source name)."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        driver = self.netlist.driver.get(bit)
        found = frozenset()
        if driver is not None and driver[0] != "port":
            cell, port = driver[0], driver[1]
            if cell.type == "TRELLIS_FF":
                found = frozenset([(self.netlist.clock(cell), self.clock_name(cell), cell.name)])
            elif (cell.type, port) in ASYNCHRONOUS_OUTPUTS:
                found = frozenset([(f"{cell.name}.{port}", f"{cell.name}.{port}", cell.name)])
            elif cell.type in COMBINATIONAL:
                found = frozenset().union(*[self.sources(input_bit) for _, _, input_bit in cell.inputs()])
        self.memo[bit] = found
        return found

    def data_bits(self, cell):
        bits = cell.bits("DI") + cell.bits("CE")
        if parameter(cell, "SRMODE", "LSR_OVER_CE") != "ASYNC":
            bits = bits + cell.bits("LSR")
        return bits

    def kind(self, cell):
        # what drives the first stage's data input
        bit = cell.bits("DI")[0]
        driver = self.netlist.driver.get(bit) if isinstance(bit, int) else None
        if driver is None:
            return "constant" if not isinstance(bit, int) else "undriven"
        if driver[0] == "port":
            return "pin"
        if driver[0].type == "TRELLIS_FF":
            return "register"
        if driver[0].type in COMBINATIONAL:
            return "logic"
        return f"pin or primitive ({driver[0].type})"

    def first_stages(self):
        """Every synchronizer stage whose data does not come straight from a
        stage of its own clock, keyed by cell name."""
        stages = {}
        for cell in self.flops.values():
            how = self.stage(cell)
            if how is None:
                continue
            bit = cell.bits("DI")[0]
            driver = self.netlist.driver.get(bit) if isinstance(bit, int) else None
            if driver and driver[0] != "port" and driver[0].type == "TRELLIS_FF" and self.stage(driver[0]) \
                    and self.netlist.clock(driver[0]) == self.netlist.clock(cell):
                continue
            name = self.netlist.name(cell.bits("Q")[0])
            stages[cell.name] = {"register": name, "instance": re.sub(r"\.meta$", "", base_name(name)),
                                 "recognized_by": how, "kind": self.kind(cell), "capture": self.clock_name(cell)}
        return stages

    def unsynchronized(self, stages):
        """Flops and asynchronous outputs read by a flop of another clock that
        is not a synchronizer's first stage, one row per source register."""
        rows = {}
        for cell in self.flops.values():
            if cell.name in stages:
                continue
            clock = self.netlist.clock(cell)
            for bit in self.data_bits(cell):
                for key, name, source in self.sources(bit):
                    if key == clock:
                        continue
                    if source in self.flops:
                        register = register_name(self.netlist, self.flops[source])
                        location = self.flops[source].source()
                    else:
                        register, location = name, name
                    row = rows.setdefault((location, name), {"at": location, "launch": name, "registers": set(),
                                                             "captures": set(), "sinks": set(), "bits": set()})
                    row["bits"].add(source)
                    row["registers"].add(register)
                    row["captures"].add(self.clock_name(cell))
                    row["sinks"].add(register_name(self.netlist, cell))
        for row in rows.values():
            row["bits"] = len(row["bits"])
            row["registers"] = sorted(row["registers"])
            row["captures"] = sorted(row["captures"])
            row["sinks"] = sorted({sink for sink in row["sinks"] if not MAPPED.search(sink)}) or sorted(row["sinks"])[:1]
        return sorted(rows.values(), key=lambda row: (row["at"], row["launch"]))


def load_held_stable(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected a register pattern and a reason")
        entries.append({"register": fields[0], "reason": fields[1], "line": number})
    return entries


def held_stable_entry(entries, row):
    """The entry of the row's first register, when every register of the row is listed."""
    found = [next((entry for entry in entries if fnmatch.fnmatchcase(name, entry["register"])), None)
             for name in row["registers"]]
    return found[0] if found and all(found) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synthesis")
    parser.add_argument("--held-stable", required=True, help="committed list of words held stable across a crossing")
    arguments = parser.parse_args()
    try:
        netlist = Netlist(arguments.netlist)
        entries = load_held_stable(arguments.held_stable)
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f"crossings: {error}")
    crossings = Crossings(netlist)
    stages = crossings.first_stages()

    problems = []
    print(f"{'Synchronizer first stage':<60} {'By':<9} {'Kind':<9} Capture")
    for stage in sorted(stages.values(), key=lambda stage: stage["register"]):
        print(f"{stage['register']:<60} {stage['recognized_by']:<9} {stage['kind']:<9} {stage['capture']}")
        if stage["kind"] == "logic":
            problems.append(f"synchronizer {stage['register']} is fed through logic")
    print()
    print("Register read by another clock without a synchronizer, its launch and capture clocks")
    for row in crossings.unsynchronized(stages):
        entry = held_stable_entry(entries, row)
        verdict = f"held stable: {entry['reason']}" if entry else "NOT SYNCHRONIZED"
        print(f"{', '.join(row['registers'])} ({row['at']}, {row['bits']} bits) {row['launch']} -> "
              f"{', '.join(row['captures'])}\n    into {', '.join(row['sinks'][:4])}"
              f"{' ...' if len(row['sinks']) > 4 else ''}\n    {verdict}")
        if not entry:
            problems.append(f"{', '.join(row['registers'])} ({row['at']}) is read by {', '.join(row['captures'])} "
                            f"without a synchronizer and is not a listed held-stable word")
    for problem in problems:
        print("problem: " + problem)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
