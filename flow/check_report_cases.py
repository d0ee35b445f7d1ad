#!/usr/bin/env python3
"""Run full_report.py on the synthetic runs in tests/cases/flow/full_report and compare with each expect file, then
place and route a small two-clock design to see which flops post_route.py takes for synchronizers."""
import json
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flow" / "full_report"
CROSSING_DESIGN = ROOT / "tests" / "cases" / "flow" / "netcheck" / "crossing_top.sv"


def post_route(scratch, strip_attribute):
    """post_route.json of crossing_top, with or without its async_reg attributes."""
    strip = "setattr -unset async_reg w:*; " if strip_attribute else ""
    netlist, result = scratch / "crossing_top.json", scratch / "post_route.json"
    (scratch / "clocks.py").write_text('ctx.addClock("launch_clk", 100)\nctx.addClock("capture_clk", 50)\n')
    subprocess.run(["yosys", "-q", "-l", str(scratch / "yosys.log"), "-p",
                    f"read_slang {CROSSING_DESIGN} {ROOT / 'rtl' / 'proto' / 'awg_sync_bit.sv'} --top crossing_top; "
                    f"{strip}synth_ecp5 -top crossing_top -json {netlist}"], check=True, timeout=120, cwd=ROOT)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
                    "--json", str(netlist), "--pre-pack", str(scratch / "clocks.py"),
                    "--post-route", str(ROOT / "flow" / "post_route.py"), "-l", str(scratch / "nextpnr.log")],
                   check=True, timeout=300, cwd=ROOT, env=dict(os.environ, POST_ROUTE=str(result)),
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    checks = json.loads(result.read_text())
    if "synchronizer_error" in checks:
        raise RuntimeError(checks["synchronizer_error"])
    return ({row["instance"]: row for row in checks["synchronizers"]},
            {register for row in checks["crossings"] for register in row["registers"]})


def recognition():
    """Both synchronizers are found, toggle_meta by its attribute alone, and the
    word read straight across is listed. Without the attribute, toggle_meta is
    no longer a synchronizer and its source shows up as a crossing."""
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        try:
            stages, crossings = post_route(Path(scratch), False)
            stripped_stages, stripped_crossings = post_route(Path(scratch), True)
        except (OSError, subprocess.SubprocessError, RuntimeError, ValueError, KeyError) as error:
            return [f"post-route run failed: {error}"]
    if set(stages) != {"flag_sync", "toggle_meta"} or stages["toggle_meta"]["sources"] != ["launch_clk"]:
        failures.append(f"synchronizers found: {sorted(stages)}")
    if "word" not in crossings or "toggle" in crossings:
        failures.append(f"crossings found: {sorted(crossings)}")
    if set(stripped_stages) != {"flag_sync"} or "toggle" not in stripped_crossings:
        failures.append(f"without the attribute: synchronizers {sorted(stripped_stages)}, "
                        f"crossings {sorted(stripped_crossings)}")
    return failures


def main():
    cases = sorted(path for path in CASES.iterdir() if path.is_dir())
    if not cases:
        sys.exit(f"check_report_cases: no cases in {CASES}")
    failed = 0
    for case in cases:
        expect_path = case / "expect"
        if not expect_path.is_file():
            sys.exit(f"check_report_cases: {case.name} has no expect file")
        expect = expect_path.read_text().strip()
        with tempfile.TemporaryDirectory() as scratch:
            run = Path(scratch) / case.name
            shutil.copytree(case, run)

            # stand-ins for the files a real run leaves beside its report
            (run / "awg_top.bit").write_bytes(b"")
            (run / "yosys.log").write_text("")
            result = subprocess.run([sys.executable, str(ROOT / "flow" / "full_report.py"), str(run), str(run / "yosys.log")],
                                    capture_output=True, text=True, timeout=60)
        output = result.stdout + result.stderr
        if expect == "pass":
            good = result.returncode == 0
        elif expect.startswith("fail "):
            good = result.returncode != 0 and expect[5:] in output
        else:
            sys.exit(f"check_report_cases: {case.name}: unparsed expect line")
        print(f"{case.name}: exit {result.returncode}, expected {expect}: {'ok' if good else 'WRONG'}")
        if not good:
            failed += 1
            print("    " + output.replace("\n", "\n    "))
    failures = recognition()
    for failure in failures:
        print(f"synchronizer recognition: WRONG, {failure}")
    if not failures:
        print("synchronizer recognition: flag_sync by module and attribute, toggle_meta by attribute, word listed as "
              "a crossing, and toggle_meta taken for a crossing without its attribute: ok")
    print(f"check_report_cases: {len(cases) - failed} of {len(cases)} as expected")
    sys.exit(1 if failed or failures else 0)


if __name__ == "__main__":
    main()
