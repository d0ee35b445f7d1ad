#!/usr/bin/env python3
"""Summarize a full-size run: utilization, clocks against targets, hold, synchronizers, clock pairs, the phase-check sample point, gearbox clocks and the clocks at the interface registers."""
import json
import re
import sys
from pathlib import Path

from crossings import held_stable_entry, load_held_stable

UTILIZATION = [
    ("LUT", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("MULT18", "MULT18X18D"),
    ("PLL", "EHXPLLL"),
    ("IO", "TRELLIS_IO"),
]

# registers each interface budget needs, by group, with their number
INTERFACE_REGISTERS = {
    "trigger": 1,
    "readout": 3,
    "RGMII receive": 5,
    "SDRAM clock": 1,
    "SDRAM command": 24,
    "SDRAM data": 32,
}

MAX_FREQUENCY = re.compile(r"^Info: Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
MAX_DELAY = re.compile(r"^Info: Max delay (<async>|(?:posedge|negedge) \S+) +-> (<async>|(?:posedge|negedge) \S+) *: ([0-9.]+) ns$")


def fail(message):
    print(f"full_report: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        fail("usage: full_report.py <run folder> <yosys log>")
    run = Path(sys.argv[1])
    report_path, log_path, checks_path = run / "report.json", run / "nextpnr.log", run / "post_route.json"
    status_path = run / "status"
    if not status_path.is_file():
        fail(f"missing {status_path}")
    status = status_path.read_text().strip()
    print(f"Status: {status}")
    if status.startswith("failed"):
        print(f"problem: {status}")
        sys.exit(1)
    for path in (report_path, log_path, checks_path, Path(sys.argv[2])):
        if not path.is_file():
            fail(f"missing {path}")
    report = json.loads(report_path.read_text())
    log = log_path.read_text().splitlines()
    problems = []

    # only the timing report after routing counts
    finished = [index for index, line in enumerate(log) if line.startswith("Info: Routing complete")]
    if not finished:
        fail("log does not show a finished route")
    routed = log[finished[-1]:]

    # utilization
    if "utilization" not in report:
        fail("report has no utilization section")
    print("Resource  Used    Available")
    for name, cell in UTILIZATION:
        entry = report["utilization"].get(cell)
        if entry is None:
            fail(f"utilization has no {cell}")
        print(f"{name:<8}  {entry['used']:<6}  {entry['available']}")

    # clocks against their targets, from the last report of the log
    if "fmax" not in report or not report["fmax"]:
        fail("report has no fmax section")
    logged = {}
    for line in routed:
        match = MAX_FREQUENCY.match(line)
        if match:
            logged[match.group(1)] = match.groups()
    if not logged:
        fail("log has no max frequency lines")
    print()
    print("Clock                                     Target MHz  Achieved MHz  Result")
    for clock, figures in sorted(report["fmax"].items()):
        achieved, target = figures["achieved"], figures["constraint"]
        result = "pass" if achieved >= target else "FAIL"
        if result == "FAIL":
            problems.append(f"clock {clock} at {achieved:.2f} MHz against {target:.2f} MHz")
        print(f"{clock:<40}  {target:>10.2f}  {achieved:>12.2f}  {result}")
    for clock, (_, achieved, verdict, target) in logged.items():
        if verdict == "FAIL" and not any(p.startswith(f"clock {clock} ") for p in problems):
            problems.append(f"clock {clock} logged as FAIL at {achieved} MHz against {target} MHz")

    # hold, printed by nextpnr only when violated
    hold = [line for line in log if "Hold/min time violation" in line]
    print()
    if hold:
        problems.append(f"{len(hold)} hold lines")
        print("Hold: violations reported")
        for line in hold[:10]:
            print("  " + line)
    else:
        print("Hold: no violation reported")

    # Every synchronizer's first stage is a crossing. A gray word can step on
    # each source edge, so its routed skew is held to the shorter of the two periods.
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    checks = json.loads(checks_path.read_text())
    for key in ("error", "synchronizer_error", "gearbox_error", "interface_error"):
        if key in checks:
            fail(f"post-route check: {checks[key]}")
    if not checks.get("synchronizers") or not checks.get("flops") or not checks.get("gearboxes"):
        fail("post-route check lacks its synchronizers, sample flops or gearboxes")
    if not isinstance(checks.get("crossings"), list):
        fail("post-route check lacks its crossing list")
    interfaces = {}
    for row in checks.get("interface_registers", []):
        interfaces.setdefault(row["group"], []).append(row)
    for group, count in INTERFACE_REGISTERS.items():
        rows = interfaces.get(group, [])
        if len(rows) != count:
            fail(f"post-route check has {len(rows)} of the {count} {group} registers")
        for row in rows:
            if not isinstance(row.get("insertion_ns"), (int, float)) or not row.get("clock_arcs") \
                    or not ("input_route_ns" in row or "output_route_ns" in row):
                fail(f"post-route check lacks the routed delays of {group} register {row.get('register')}")
    print()
    print("Synchronizer                                 Bits  Source -> capture                     Delay ns  Bound ns  By")
    for row in checks["synchronizers"]:
        if row["kind"] != ["register"]:
            print(f"{row['instance']:<44} {row['bits']:>4}  {', '.join(row['kind'])}")
            if "logic" in row["kind"]:
                problems.append(f"synchronizer {row['instance']} is fed through logic")
            continue
        for source in row["sources"]:
            capture, launch = periods.get(row["capture"]), periods.get(source)
            if capture is None or launch is None:
                fail(f"synchronizer {row['instance']} has a clock without a target")
            bound = min(capture, launch)
            mark = f"{bound:.2f}" + (" exceeded" if row["delay_ns"] > bound else "")
            if row["delay_ns"] > bound:
                problems.append(f"synchronizer {row['instance']} at {row['delay_ns']:.2f} ns against {bound:.2f} ns")
            pair = f"{source} -> {row['capture']}"
            print(f"{row['instance']:<44} {row['bits']:>4}  {pair:<36} {row['delay_ns']:>8.2f}  {mark:<8}  "
                  f"{', '.join(row.get('recognized_by', []))}")

    # A flop fed from another clock's flop is either a synchronizer's first
    # stage, recognized by attribute or module in post_route.py, or reads a word
    # that the committed list says is held stable while it is read.
    try:
        held_stable = load_held_stable(Path(__file__).resolve().parent / "held_stable.txt")
    except (OSError, ValueError) as error:
        fail(f"held-stable list: {error}")
    print()
    print("Read by another clock without a synchronizer          Launch -> capture                   Held stable")
    for row in checks["crossings"]:
        entry = held_stable_entry(held_stable, {"registers": row.get("registers", [])})
        pair = f"{row.get('launch')} -> {', '.join(row.get('captures', []))}"
        print(f"{', '.join(row.get('registers', [])):<52} {pair:<36} {'listed' if entry else 'NOT LISTED'}")
        if entry is None:
            problems.append(f"{', '.join(row.get('registers', []))} ({row.get('at')}) is read by "
                            f"{', '.join(row.get('captures', []))} without a synchronizer and is not a listed "
                            f"held-stable word")

    # The worst path of each clock pair also covers data held stable behind a
    # synchronizer (FIFO storage, handshake words), so its bound is the capture period.
    print()
    print("Clock pair                                                     Delay ns  Bound ns")
    for line in routed:
        if not line.startswith("Info: Max delay"):
            continue
        match = MAX_DELAY.match(line)
        if not match:
            fail(f"unparsed crossing line: {line}")
        source, destination, delay = match.group(1).split()[-1], match.group(2).split()[-1], float(match.group(3))
        if "<async>" in (source, destination):
            # pad paths are budgeted with their interfaces, not here
            print(f"{source + ' -> ' + destination:<62} {delay:>8.2f}  pad path")
            continue
        capture = periods.get(destination)
        if capture is None or source not in periods:
            problems.append(f"clock pair {source} -> {destination} has no clock target")
            print(f"{source + ' -> ' + destination:<62} {delay:>8.2f}  no target")
            continue
        if delay > capture:
            problems.append(f"clock pair {source} -> {destination} at {delay:.2f} ns against {capture:.2f} ns")
        print(f"{source + ' -> ' + destination:<62} {delay:>8.2f}  {capture:.2f}" + (" exceeded" if delay > capture else ""))

    # phase-check sample point
    required = checks["required_margin_ns"]
    print()
    print(f"Phase-check sample point, reference period {checks['reference_period_ns']:.3f} ns, "
          f"margin required {required:.2f} ns (assumed allowances below)")
    for name, value in checks["assumed_ns"].items():
        print(f"  assumed {value:.2f} ns  {name}")
    for flop in checks["flops"]:
        verdict = "pass" if flop["margin_ns"] >= required else "FAIL"
        print(f"  {flop['flop']} at {flop['site']}: data {flop['data_ns']:.3f} ns, clock insertion "
              f"{flop['insertion_ns']:.3f} ns, sample {flop['sample_ns']:.3f} ns after the rising edge, "
              f"margin {flop['margin_ns']:.3f} ns  {verdict}")
        for arc in flop["clock_arcs"]:
            print(f"      {arc['ns']:>7.3f} ns  {arc['net']} -> {arc['sink']}")
        if verdict == "FAIL":
            problems.append(f"sample point of {flop['flop']} {flop['margin_ns']:.3f} ns from a reference edge, "
                            f"{required:.2f} ns required")

    # gearbox clocks, printed for the clocking document's window and not judged here
    print()
    print("Gearbox                      Site              Edge clock ns  Port clock ns  Port lag ns")
    for gearbox in checks["gearboxes"]:
        print(f"{gearbox['gearbox']:<28} {gearbox['site']:<16} {gearbox['edge_clock_ns']:>14.3f} "
              f"{gearbox['port_clock_ns']:>14.3f} {gearbox['port_lag_ns']:>12.3f}")

    # Clock insertion at the interface registers, from the pad each clock is
    # traced back to, printed for the I/O budgets and not judged here. An input
    # register samples its pin at the insertion less the route from its pad,
    # and an output register drives its pad at the insertion plus the route.
    print()
    print("Interface register  Count  Clock                            Insertion ns      "
          "Less input route ns  Plus output route ns")
    for group in INTERFACE_REGISTERS:
        rows = interfaces[group]
        clocks = ", ".join(sorted({row["clock"] for row in rows}))
        figures = []
        for values in ([row["insertion_ns"] for row in rows],
                       [row["insertion_ns"] - row["input_route_ns"] for row in rows if "input_route_ns" in row],
                       [row["insertion_ns"] + row["output_route_ns"] for row in rows if "output_route_ns" in row]):
            if not values:
                figures.append("-")
            elif len(values) == 1:
                figures.append(f"{values[0]:.3f}")
            else:
                figures.append(f"{min(values):.3f} to {max(values):.3f}")
        print(f"{group:<19} {len(rows):>5}  {clocks:<32} {figures[0]:<17} {figures[1]:<20} {figures[2]}")

    if not (run / "awg_top.bit").is_file():
        problems.append("no bitstream")

    if problems:
        print()
        for problem in problems:
            print("problem: " + problem)
        sys.exit(1)


if __name__ == "__main__":
    main()
