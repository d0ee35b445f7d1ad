# nextpnr --post-route script: phase-check sample point, gearbox and interface register clocks and synchronized crossings from routed delays
import json
import os
import re
import sys

OUTPUT = os.environ.get("POST_ROUTE", "post_route.json")
FLOP_PATTERN = re.compile(os.environ.get("SAMPLE_FLOPS", r"(^|\.)(port_)?timing\.reference"))
REFERENCE_PERIOD = 1000.0 / 150.01

# The margin M of the clocking document's phase check, in ns. None of it comes
# from the timing data, so each part is an assumption and is printed as one.
# The delays through the bridge, synchronizer, divider and DCCA are not in the
# timing data either and are taken as zero.
ASSUMED = {
    "reference jitter against the port clock, peak": 0.05,
    "PLL_REF static phase error and output jitter": 0.10,
    "flop setup and hold window": 0.15,
    "insertion delay drift, 10% of a 5 ns insertion": 0.50,
}

# clock input followed back through each clock primitive
CLOCK_INPUT = {"DCCA": "CLKI", "CLKDIVF": "CLKI", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0", "EHXPLLL": "CLKI",
               "TRELLIS_ECLKBUF": "ECLKI"}


class Missing(Exception):
    pass


def all_cells():
    cells = []
    for _, cell in ctx.cells:
        cells.append(cell)
    return cells


def port_names(cell):
    names = []
    for name, _ in cell.ports:
        names.append(name)
    return names


def arc_delay(net, cell, port):
    for user in net.users:
        if user.cell.name == cell.name and user.port == port:
            # nextpnr gives a global net zero delay, routed or not, so the
            # sink's own wire must be part of the route
            if ctx.getBelPinWire(cell.bel, port) not in net.wires:
                raise Missing(f"{net.name} is not routed to {cell.name}.{port}")
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    raise Missing(f"{cell.name}.{port} is not a sink of {net.name}")


def pad_name(cell):
    net = cell.ports["B"].net if "B" in port_names(cell) else None
    return net.name if net is not None else cell.name


def pad(name):
    pads = [cell for cell in all_cells() if cell.type == "TRELLIS_IO" and pad_name(cell) == name]
    if len(pads) != 1:
        raise Missing(f"expected one pad {name}, found {len(pads)}")
    return pads[0]


def reference_flops(net, path, found):
    for user in net.users:
        if user.cell.type == "DCCA":
            reference_flops(user.cell.ports["CLKO"].net, path + [(net.name, user.cell.name, "CLKI")], found)
        elif user.cell.type == "TRELLIS_FF" and user.port in ("DI", "M"):
            found.append((user.cell, path + [(net.name, user.cell.name, user.port)]))


def clock_arcs(flop, pad, first="CLK"):
    arcs = []
    cell, port = flop, first
    while True:
        net = cell.ports[port].net
        if net is None or net.driver.cell is None:
            raise Missing(f"{cell.name}.{port} has no driver")
        arcs.append((net.name, cell.name, port, arc_delay(net, cell, port)))
        driver = net.driver.cell
        if driver.name == pad.name:
            return arcs
        if driver.type not in CLOCK_INPUT:
            raise Missing(f"clock of {flop.name} passes {driver.name} ({driver.type}), not a clock primitive")
        if driver.type == "EHXPLLL":
            # the PLL lines CLKFB up with CLKI, so the feedback route comes off the insertion
            feedback = driver.ports["CLKFB"].net
            if feedback is not None:
                arcs.append((feedback.name, driver.name, "CLKFB", -arc_delay(feedback, driver, "CLKFB")))
        cell, port = driver, CLOCK_INPUT[driver.type]
        if port not in port_names(cell):
            raise Missing(f"{cell.name} ({cell.type}) has no port {port}, only {port_names(cell)}")


def measure():
    reference = pad("ref_clk_p")
    found = []
    reference_flops(reference.ports["O"].net, [], found)
    if not found:
        raise Missing("no flop samples the reference")
    unnamed = [cell.name for cell, _ in found if not FLOP_PATTERN.search(cell.name)]
    if unnamed:
        raise Missing(f"reference flops {unnamed} do not match {FLOP_PATTERN.pattern}")

    flops = []
    for flop, path in found:
        data = sum(arc_delay(ctx.nets[net], ctx.cells[cell], port) for net, cell, port in path)
        arcs = clock_arcs(flop, reference)
        insertion = sum(delay for _, _, _, delay in arcs)
        offset = (insertion - data) % REFERENCE_PERIOD
        half = REFERENCE_PERIOD / 2
        within = offset % half
        flops.append({
            "flop": flop.name, "site": str(flop.bel), "data_ns": round(data, 3),
            "insertion_ns": round(insertion, 3),
            "clock_arcs": [{"net": net, "sink": f"{cell}.{port}", "ns": round(delay, 3)} for net, cell, port, delay in reversed(arcs)],
            "sample_ns": round(offset, 3),
            "level_on_rising_phase": "high" if offset < half else "low",
            "margin_ns": round(min(within, half - within), 3),
        })
    return flops


def gearbox_clocks():
    # edge and port clock arrival at the first gearbox of each port, from the same pad
    reference = pad("ref_clk_p")
    gearboxes = {}
    for cell in sorted(all_cells(), key=lambda cell: cell.name):
        names = port_names(cell)
        if cell.type == "IOLOGIC" and "ECLK" in names and cell.ports["ECLK"].net is not None:
            side = re.match(r"[^_$]+_[^_$]+", cell.name).group(0)
            gearboxes.setdefault(side, cell)
    if not gearboxes:
        raise Missing("no IOLOGIC on the edge clock")
    result = []
    for side, cell in sorted(gearboxes.items()):
        edge = sum(delay for _, _, _, delay in clock_arcs(cell, reference, "ECLK"))
        port = sum(delay for _, _, _, delay in clock_arcs(cell, reference, "CLK"))
        result.append({"gearbox": cell.name, "site": str(cell.bel), "edge_clock_ns": round(edge, 3),
                       "port_clock_ns": round(port, 3), "port_lag_ns": round(port - edge, 3)})
    return result


# I/O registers of the interface budgets, by group: their pads and the pad
# their clock is traced back to
INTERFACE_PADS = [
    ("trigger", r"trig_p", "ref_clk_p"),
    ("readout", r"readout_(state_p\[[01]\]|strobe_p)", "ref_clk_p"),
    ("RGMII receive", r"rgmii_(rxd\[[0-3]\]|rx_ctl)", "rgmii_rxc"),
    ("SDRAM clock", r"sdram_clk", "osc_25m"),
    ("SDRAM command", r"sdram_(cke|cs_n|ras_n|cas_n|we_n|ba\[\d\]|a\[\d+\]|dqm\[\d\])", "osc_25m"),
    ("SDRAM data", r"sdram_dq\[\d+\]", "osc_25m"),
]


def io_register(cell):
    # the I/O logic shares the pad's input or output net
    found = {}
    for port in port_names(cell):
        net = cell.ports[port].net
        if port == "B" or net is None:
            continue
        ends = [net.driver] if net.driver.cell is not None else []
        for user in net.users:
            ends.append(user)
        for end in ends:
            if end.cell.type in ("IOLOGIC", "SIOLOGIC"):
                found.setdefault(end.cell.name, (end.cell, []))[1].append((net, end.port))
    if len(found) != 1:
        raise Missing(f"pad {pad_name(cell)} has {len(found)} I/O registers")
    return next(iter(found.values()))


def interface_registers():
    rows = []
    for group, pattern, source in INTERFACE_PADS:
        clock_pad = pad(source)
        pads = sorted((cell for cell in all_cells() if cell.type == "TRELLIS_IO" and re.fullmatch(pattern, pad_name(cell))),
                      key=pad_name)
        if not pads:
            raise Missing(f"no pad of the {group} registers")
        for pin in pads:
            register, data = io_register(pin)
            arcs = clock_arcs(register, clock_pad)
            row = {"group": group, "pad": pad_name(pin), "register": register.name, "site": str(register.bel),
                   "clock": register.ports["CLK"].net.name, "insertion_ns": round(sum(delay for *_, delay in arcs), 3),
                   "clock_arcs": [{"net": net, "sink": f"{cell}.{port}", "ns": round(delay, 3)}
                                  for net, cell, port, delay in reversed(arcs)]}
            for net, port in data:
                if port == "PADDI":
                    row["input_route_ns"] = round(arc_delay(net, register, port), 3)
                elif net.driver.cell.name == register.name:
                    for user in net.users:
                        if user.cell.name == pin.name:
                            row["output_route_ns"] = round(arc_delay(net, pin, user.port), 3)
            if "input_route_ns" not in row and "output_route_ns" not in row:
                raise Missing(f"{register.name} has no routed data arc to pad {pad_name(pin)}")
            rows.append(row)
    return rows


# TRELLIS_FF clock-to-output as nextpnr's own path reports give it, because
# the Python API has no cell delays
CLOCK_TO_Q = 0.40


def command_argument(option):
    # nextpnr does not hand its arguments to the script, so they are read back
    with open("/proc/self/cmdline", "rb") as handle:
        arguments = handle.read().decode().split("\0")
    for index, argument in enumerate(arguments[:-1]):
        if argument == option:
            return arguments[index + 1]
    raise Missing(f"nextpnr was started without {option}")


def netlist_crossings():
    """First stages and unsynchronized crossings from the synthesized netlist.
    nextpnr's Python API does not give net attributes, so async_reg is read
    from the netlist itself, whose cell names nextpnr keeps."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(command_argument("--post-route"))))
    from crossings import Crossings
    from netlist import Netlist, NetlistError
    try:
        crossings = Crossings(Netlist(os.environ.get("NETLIST") or command_argument("--json")))
    except NetlistError as error:
        raise Missing(str(error))
    stages = crossings.first_stages()
    return stages, crossings.unsynchronized(stages)


def synchronizers(stages):
    # The routed delay from each first stage's source flop is the crossing's skew-critical path.
    rows = {}
    for name, stage in sorted(stages.items()):
        if name not in ctx.cells:
            raise Missing(f"synchronizer stage {name} ({stage['register']}) is not a cell after routing")
        cell = ctx.cells[name]
        if cell.type != "TRELLIS_FF":
            raise Missing(f"synchronizer stage {name} is a {cell.type} after packing")
        data = [(port, cell.ports[port].net) for port in ("M", "DI")
                if port in port_names(cell) and cell.ports[port].net is not None]
        if len(data) != 1:
            raise Missing(f"{cell.name} has {len(data)} data inputs")
        port, net = data[0]
        driver = net.driver.cell
        row = rows.setdefault(stage["instance"], {"instance": stage["instance"], "bits": 0,
                                                  "capture": cell.ports["CLK"].net.name, "sources": set(),
                                                  "kind": set(), "recognized_by": set(), "delay_ns": 0.0})
        row["bits"] += 1
        row["recognized_by"].add(stage["recognized_by"])
        if driver is None or driver.name.startswith("$PACKER_"):
            row["kind"].add("constant")
        elif driver.type == "TRELLIS_FF":
            row["kind"].add("register")
            row["sources"].add(driver.ports["CLK"].net.name)
            delay = CLOCK_TO_Q + arc_delay(net, cell, port)
            row["delay_ns"] = round(max(row["delay_ns"], delay), 3)
        elif driver.type == "TRELLIS_COMB":
            row["kind"].add("logic")
        else:
            row["kind"].add(f"pin or primitive ({driver.type})")
    for row in rows.values():
        for key in ("sources", "kind", "recognized_by"):
            row[key] = sorted(row[key])
    return sorted(rows.values(), key=lambda row: row["instance"])


def main():
    result = {"reference_period_ns": round(REFERENCE_PERIOD, 4), "assumed_ns": ASSUMED,
              "required_margin_ns": round(sum(ASSUMED.values()), 3)}
    # any failure is written down for full_report.py, so the routed result is kept
    try:
        result["flops"] = measure()
    except Exception as error:
        result["error"] = f"{type(error).__name__}: {error}"
        print(f"post_route: {result['error']}")
    try:
        stages, result["crossings"] = netlist_crossings()
        result["synchronizers"] = synchronizers(stages)
    except Exception as error:
        result["synchronizer_error"] = f"{type(error).__name__}: {error}"
        print(f"post_route: synchronizers: {result['synchronizer_error']}")
    try:
        result["gearboxes"] = gearbox_clocks()
    except Exception as error:
        result["gearbox_error"] = f"{type(error).__name__}: {error}"
        print(f"post_route: gearbox clocks: {result['gearbox_error']}")
    try:
        result["interface_registers"] = interface_registers()
    except Exception as error:
        result["interface_error"] = f"{type(error).__name__}: {error}"
        print(f"post_route: interface registers: {result['interface_error']}")
    with open(OUTPUT, "w") as handle:
        json.dump(result, handle, indent=1)
    for flop in result.get("flops", []):
        print(f"post_route: {flop['flop']} at {flop['site']}, sample {flop['sample_ns']} ns after the "
              f"reference edge, margin {flop['margin_ns']} ns of {result['required_margin_ns']} ns required")


main()
