#!/usr/bin/env python3
"""Run full_report.py on the synthetic runs in tests/cases/flow/full_report and compare with each expect file."""
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flow" / "full_report"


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
    print(f"check_report_cases: {len(cases) - failed} of {len(cases)} as expected")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
