#!/usr/bin/env python3
"""Summarize a full-size run: utilization, clocks against targets, hold, crossings and the phase-check sample point."""
import json
import re
import sys
from pathlib import Path

UTILIZATION = [
    ("LUT", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR", "DP16KD"),
    ("MULT18", "MULT18X18D"),
    ("PLL", "EHXPLLL"),
    ("IO", "TRELLIS_IO"),
]

MAX_FREQUENCY = re.compile(r"^Info: Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
MAX_DELAY = re.compile(r"^Info: Max delay (<async>|(?:posedge|negedge) \S+) +-> (<async>|(?:posedge|negedge) \S+) *: ([0-9.]+) ns$")


def fail(message):
    print(f"full_report: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        fail("usage: full_report.py <run folder> <yosys log>")
    run = Path(sys.argv[1])
    report_path, log_path = run / "report.json", run / "nextpnr.log"
    status_path = run / "status"
    if not status_path.is_file():
        fail(f"missing {status_path}")
    status = status_path.read_text().strip()
    print(f"Status: {status}")
    if status.startswith("failed"):
        print(f"problem: {status}")
        sys.exit(1)
    for path in (report_path, log_path, Path(sys.argv[2])):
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

    # A crossing has no requirement of its own. A gray pointer can step on every
    # source edge, so each is held to the shorter of its two clock periods.
    periods = {clock: 1000.0 / figures["constraint"] for clock, figures in report["fmax"].items()}
    print()
    print("Crossing                                                       Delay ns  Bound ns")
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
        capture, launch = periods.get(destination), periods.get(source)
        if capture is None or launch is None:
            mark = "no target"
            problems.append(f"crossing {source} -> {destination} has no clock target")
        else:
            bound = min(capture, launch)
            mark = f"{bound:.2f}"
            if delay > bound:
                mark += " exceeded"
                problems.append(f"crossing {source} -> {destination} at {delay:.2f} ns against {bound:.2f} ns")
        print(f"{source + ' -> ' + destination:<62} {delay:>8.2f}  {mark}")

    # phase-check sample point
    sample_path = run / "sample_point.json"
    if not sample_path.is_file():
        fail(f"missing {sample_path}")
    sample = json.loads(sample_path.read_text())
    if "error" in sample:
        fail(f"sample point: {sample['error']}")
    if not sample.get("flops"):
        fail("sample point lists no flop")
    required = sample["required_margin_ns"]
    print()
    print(f"Phase-check sample point, reference period {sample['reference_period_ns']:.3f} ns, "
          f"margin required {required:.2f} ns (assumed allowances below)")
    for name, value in sample["assumed_ns"].items():
        print(f"  assumed {value:.2f} ns  {name}")
    for flop in sample["flops"]:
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
    if "gearbox_error" in sample:
        fail(f"gearbox clocks: {sample['gearbox_error']}")
    if not sample.get("gearboxes"):
        fail("sample point lists no gearbox clocks")
    print()
    print("Gearbox                      Site              Edge clock ns  Port clock ns  Port lag ns")
    for gearbox in sample.get("gearboxes", []):
        print(f"{gearbox['gearbox']:<28} {gearbox['site']:<16} {gearbox['edge_clock_ns']:>14.3f} "
              f"{gearbox['port_clock_ns']:>14.3f} {gearbox['port_lag_ns']:>12.3f}")

    if not (run / "awg_top.bit").is_file():
        problems.append("no bitstream")

    if problems:
        print()
        for problem in problems:
            print("problem: " + problem)
        sys.exit(1)


if __name__ == "__main__":
    main()
