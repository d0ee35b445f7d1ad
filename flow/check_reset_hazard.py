#!/usr/bin/env python3
"""Find registers and memory writes that an asynchronous reset of their sources can leave partly updated."""
import argparse
import fnmatch
import re
import sys
import time
from pathlib import Path

from netlist import MAPPED, Netlist, NetlistError, parameter, register_name

sys.setrecursionlimit(100000)

COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "MULT18X18D", "ALU54B"}

# write-side pins of the block RAMs, per port
MEMORY_WRITE_PINS = {
    "PDPW16KD": [("", ("DI", "ADW", "CEW", "BE", "CSW"))],
    "DP16KD": [("A", ("DIA", "ADA", "CEA", "WEA", "CSA")), ("B", ("DIB", "ADB", "CEB", "WEB", "CSB"))],
    "TRELLIS_DPR16X4": [("", ("DI", "WAD", "WRE"))],
}


class Analysis:
    def __init__(self, netlist):
        self.netlist = netlist
        self.flops = {cell.name: cell for cell in netlist.cells.values() if cell.type == "TRELLIS_FF"}
        self.roots_memo = {}
        self.resets_memo = {}

    def driver_cell(self, bit):
        driver = self.netlist.driver.get(bit) if isinstance(bit, int) else None
        return driver if driver and driver[0] != "port" else None

    def async_reset(self, flop):
        bit = flop.bits("LSR")[0] if flop.bits("LSR") else "0"
        if parameter(flop, "SRMODE", "LSR_OVER_CE") != "ASYNC" or not isinstance(bit, int):
            return None
        return bit

    def roots(self, bit):
        """Every source whose change can reach this reset net: pins, primitive
        outputs and flops, as ("flop", clock, name). An asynchronous reset of a
        flop on the way is followed too, because it asserts without a clock."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.roots_memo:
            return self.roots_memo[bit]
        self.roots_memo[bit] = frozenset()
        driver = self.netlist.driver.get(bit)
        if driver is None:
            found = frozenset([("undriven", None, self.netlist.name(bit))])
        elif driver[0] == "port":
            found = frozenset([("pin", None, driver[1])])
        else:
            cell = driver[0]
            if cell.type == "TRELLIS_FF":
                found = frozenset([("flop", self.netlist.clock(cell), cell.name)])
                reset = self.async_reset(cell)
                if reset is not None:
                    found |= self.roots(reset)
            elif cell.type in COMBINATIONAL:
                found = frozenset().union(*[self.roots(input_bit) for _, _, input_bit in cell.inputs()])
            else:
                found = frozenset([("primitive", None, f"{cell.name}.{driver[1]}")])
        self.roots_memo[bit] = found
        return found

    def asynchronous(self, reset, clock):
        # the sources of a reset that can assert it between two edges of clock
        return frozenset(root for root in self.roots(reset) if not (root[0] == "flop" and root[1] == clock))

    def cleared(self, reset, clock, flop):
        own = self.async_reset(flop) if flop is not None else None
        hazard = self.asynchronous(reset, clock)
        return bool(hazard) and hazard <= (self.roots(own) if own is not None else frozenset())

    def resets_behind(self, bit):
        """Asynchronous resets of the flops in the combinational cone of bit."""
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.resets_memo:
            return self.resets_memo[bit]
        self.resets_memo[bit] = frozenset()
        driver = self.driver_cell(bit)
        found = frozenset()
        if driver is not None:
            cell = driver[0]
            if cell.type == "TRELLIS_FF":
                reset = self.async_reset(cell)
                if reset is not None:
                    found = frozenset([reset])
            elif cell.type in COMBINATIONAL:
                found = frozenset().union(*[self.resets_behind(input_bit) for _, _, input_bit in cell.inputs()])
        self.resets_memo[bit] = found
        return found

    def example_source(self, bit, reset):
        # one flop cleared by reset in the cone of bit, for the report
        seen, stack = set(), [bit]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = self.driver_cell(bit)
            if driver is None:
                continue
            cell = driver[0]
            if cell.type == "TRELLIS_FF":
                if self.async_reset(cell) == reset:
                    return cell
            elif cell.type in COMBINATIONAL:
                stack.extend(input_bit for _, _, input_bit in cell.inputs())
        return None

    def enable_of(self, cell, port):
        """The bit that decides whether a sink loads what arrives on port."""
        if cell.type == "TRELLIS_FF":
            return (cell.bits("CE") or ["1"])[0]
        if cell.type == "PDPW16KD":
            return cell.bits("CEW")[0] if port.startswith(("DI", "ADW", "BE")) else None
        if cell.type == "TRELLIS_DPR16X4":
            return cell.bits("WRE")[0] if port.startswith(("DI", "WAD")) else None
        if cell.type == "DP16KD" and port[:2] in ("DI", "AD", "WE", "CE"):
            side = port[2] if port[:2] in ("DI", "AD", "WE", "CE") else ""
            enable = (cell.bits("WE" + side) or ["0"])[0]
            return enable if enable != "0" else None
        return "1"

    def loads_without(self, reset, enable):
        return enable == "1" or (isinstance(enable, int) and reset not in self.resets_behind(enable))

    def used_after(self, bits, reset, clock, group=()):
        """Where the value is taken up by logic that the reset leaves loading:
        a sink that R does not clear, whose load enable does not depend on R,
        in another clock or with a reset of its own, or any memory write,
        pin or other primitive. A same-clock flop without reset, or a read
        port of a same-clock memory, passes the value on."""
        seen, stack = set(), list(bits)
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            for cell, port, _ in self.netlist.users.get(bit, []):
                if cell.type in COMBINATIONAL:
                    stack.extend(output_bit for _, _, output_bit in cell.outputs())
                    continue
                if cell in group or port.startswith("CLK") or (port == "LSR" and self.async_reset(cell) is not None):
                    continue
                if cell.type == "TRELLIS_FF":
                    if self.cleared(reset, clock, cell) or not self.loads_without(reset, self.enable_of(cell, port)):
                        continue
                    if self.async_reset(cell) is None and self.netlist.clock(cell) == clock:
                        stack.extend(cell.bits("Q"))
                        continue
                    return f"{register_name(self.netlist, cell)} ({cell.source()})"
                if cell.type in MEMORY_WRITE_PINS:
                    enable = self.enable_of(cell, port)
                    if enable is None and cell.type == "TRELLIS_DPR16X4":
                        # asynchronous read
                        stack.extend(cell.bits("DO"))
                        continue
                    if enable is None:
                        # a read port
                        side = "R" if cell.type == "PDPW16KD" else port[2] if len(port) > 2 else "A"
                        read_clock = self.netlist.clock(cell, "CLKR" if cell.type == "PDPW16KD" else "CLK" + side)
                        if read_clock == clock:
                            stack.extend(bit for out, _, bit in cell.outputs() if out.startswith("DO"))
                            continue
                    elif not self.loads_without(reset, enable):
                        continue
                return f"{cell.name} ({cell.type}, {port})"
            if any(bit in port_bits for direction, port_bits in self.netlist.ports.values() if direction != "input"):
                return "a top-level output"
        return None

    def reset_name(self, bit):
        # through the inverters that techmapping puts in front of LSR
        while MAPPED.search(self.netlist.name(bit)):
            driver = self.driver_cell(bit)
            if driver is None or driver[0].type != "LUT4":
                break
            inputs = [input_bit for _, _, input_bit in driver[0].inputs() if isinstance(input_bit, int)]
            if len(inputs) != 1:
                break
            bit = inputs[0]
        return self.netlist.name(bit)


def load_waivers(path):
    waivers = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            sys.exit(f"check_reset_hazard: {path}:{number}: expected a register pattern, a reset pattern and a reason")
        waivers.append({"register": fields[0], "reset": fields[1], "reason": fields[2], "line": number, "used": 0})
    return waivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synthesis")
    parser.add_argument("--waivers", required=True, help="committed list of safe hits")
    arguments = parser.parse_args()
    started = time.monotonic()
    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        sys.exit(f"check_reset_hazard: {error}")
    waivers = load_waivers(arguments.waivers)
    analysis = Analysis(netlist)

    # Flop bits not cleared by a reset R whose load enable depends on a flop
    # that R clears, grouped by that enable
    groups = {}
    for flop in analysis.flops.values():
        clock = analysis.netlist.clock(flop)
        conditions = flop.bits("CE")
        if parameter(flop, "SRMODE", "LSR_OVER_CE") != "ASYNC":
            conditions = conditions + flop.bits("LSR")
        for bit in conditions:
            for reset in analysis.resets_behind(bit):
                if analysis.asynchronous(reset, clock) and not analysis.cleared(reset, clock, flop):
                    group = groups.setdefault((clock, reset, bit), [])
                    if flop not in group:
                        group.append(flop)

    hits = []
    for (clock, reset, condition), flops in groups.items():
        if len(flops) < 2:
            continue
        user = analysis.used_after([flop.bits("Q")[0] for flop in flops], reset, clock, flops)
        if user is None:
            continue
        source = analysis.example_source(condition, reset)
        hits.append({
            "kind": "registers loaded on", "condition": netlist.name(condition),
            "registers": sorted({register_name(netlist, flop) for flop in flops}), "bits": len(flops),
            "at": sorted({flop.source() for flop in flops}), "reset": analysis.reset_name(reset),
            "source": f"{register_name(netlist, source)} ({source.source()})" if source else "?",
            "user": user,
        })

    # Memory write ports whose data, address or enable depends on such a
    # flop. A stored word outlives the reset, so it is taken as used.
    memories = {}
    for cell in netlist.cells.values():
        for side, prefixes in MEMORY_WRITE_PINS.get(cell.type, []):
            clock = analysis.netlist.clock(cell, {"PDPW16KD": "CLKW", "TRELLIS_DPR16X4": "WCK"}.get(cell.type, f"CLK{side}"))
            if cell.type == "DP16KD" and cell.bits(f"WE{side}") in ([], ["0"]):
                continue
            for port, _, bit in cell.inputs():
                if not port.startswith(prefixes):
                    continue
                for reset in analysis.resets_behind(bit):
                    if analysis.asynchronous(reset, clock):
                        instance = re.sub(r"\.g_\w+\[\d+\]", "", cell.name.rsplit(".", 1)[0])
                        memory = memories.setdefault((instance, reset), {"cells": set(), "pins": set()})
                        memory["cells"].add(cell)
                        memory["pins"].add((cell.name, port, bit))
    for (instance, reset), memory in memories.items():
        if len(memory["pins"]) < 2:
            continue
        source = analysis.example_source(min(memory["pins"], key=str)[2], reset)
        pins = sorted({port.rstrip("0123456789") for _, port, _ in memory["pins"]})
        hits.append({
            "kind": "memory written from", "condition": "pins " + ", ".join(pins),
            "registers": [instance], "bits": len(memory["cells"]),
            "at": sorted({cell.source() for cell in memory["cells"]}), "reset": analysis.reset_name(reset),
            "source": f"{register_name(netlist, source)} ({source.source()})" if source else "?",
            "user": "its later reads",
        })

    # one hit per register and reset, however many enables load it
    merged = {}
    for hit in hits:
        key = (hit["kind"], tuple(hit["registers"]), hit["reset"])
        if key in merged:
            merged[key]["bits"] += hit["bits"]
            merged[key]["enables"] += 1
        else:
            merged[key] = dict(hit, enables=1)
    hits = list(merged.values())
    for hit in hits:
        if hit["enables"] > 1:
            hit["condition"] = f"{hit['enables']} enables such as {hit['condition']}"

    # judge each hit against the waivers
    unwaived = 0
    print(f"check_reset_hazard: {len(analysis.flops)} flops, {len(groups)} reset-dependent enables, "
          f"{len(hits)} hits in {time.monotonic() - started:.1f} s")
    for hit in sorted(hits, key=lambda hit: (hit["at"], hit["registers"])):
        waiver = next((waiver for waiver in waivers
                       if all(any(fnmatch.fnmatchcase(name, pattern) for pattern in waiver["register"].split(","))
                              for name in hit["registers"])
                       and fnmatch.fnmatchcase(hit["reset"], waiver["reset"])), None)
        verdict = f"waived: {waiver['reason']}" if waiver else "HAZARD"
        if waiver:
            waiver["used"] += 1
        else:
            unwaived += 1
        shown = hit["registers"] if len(hit["registers"]) <= 6 else hit["registers"][:6] + ["..."]
        print(f"{verdict}\n  {hit['kind']} {hit['condition']}: {', '.join(shown)} ({hit['bits']} "
              f"{'blocks' if hit['kind'].startswith('memory') else 'bits'}) at {', '.join(hit['at'][:3])}\n"
              f"  reset {hit['reset']} clears {hit['source']}\n  used after the reset by {hit['user']}")
    stale = [waiver for waiver in waivers if not waiver["used"]]
    for waiver in stale:
        print(f"check_reset_hazard: waiver on line {waiver['line']} matches no hit: {waiver['register']} {waiver['reset']}")
    if unwaived or stale:
        print(f"check_reset_hazard: {unwaived} unwaived hits, {len(stale)} stale waivers")
        sys.exit(1)
    print(f"check_reset_hazard: every hit waived ({len(hits)})")


if __name__ == "__main__":
    main()
