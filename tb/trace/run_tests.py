#!/usr/bin/env python3
"""Run the trace testbench once for each line of a run list."""
import subprocess
import sys

TIMEOUT_SECONDS = 1800


def read_runs(path):
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            expect = None
            if " expect-fail=" in line:
                line, expect = line.split(" expect-fail=", 1)
                expect = expect.strip()
                if not expect:
                    raise SystemExit(f"{path}:{number}: empty expect-fail text")
            words = line.split()
            test, plusargs = words[0], words[1:]
            if any(not word.startswith("+") for word in plusargs):
                raise SystemExit(f"{path}:{number}: cannot parse '{line}'")
            runs.append((test, plusargs, expect))
    return runs


def judge(test, output, returncode, expect):
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith(("PASS ", "FAIL "))]
    errors = [line for line in lines if line.startswith(("ERROR", "SDRAM ERROR"))]
    # An RTL assertion stops the simulation before any verdict.
    stops = [line for line in lines if "Assertion failed" in line]
    if expect is not None and stops and not verdicts and returncode != 0:
        caught = [line for line in stops if expect in line]
        if caught:
            return True, "stopped as it should: assertion" + caught[0].split("Assertion failed", 1)[1]
        return False, f"stopped, but not on {expect}: {stops[0]}"
    if len(verdicts) != 1:
        return False, f"no verdict line, exit status {returncode}"
    verdict = verdicts[0]
    if expect is None:
        if verdict.startswith(f"PASS {test}:") and not errors and returncode == 0:
            return True, verdict.split(": ", 1)[1]
        return False, errors[0] if errors else verdict
    if not verdict.startswith(f"FAIL {test}:"):
        return False, f"passed, but should fail on {expect}"
    caught = [line for line in errors if expect in line]
    if caught:
        return True, f"failed as it should: {caught[0]}"
    return False, f"failed, but not on {expect}: {errors[0] if errors else verdict}"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: run_tests.py TESTBENCH RUN_LIST")
    binary, run_list = sys.argv[1], sys.argv[2]
    try:
        runs = read_runs(run_list)
    except OSError as error:
        print(f"FAIL {run_list}: {error}")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    if not runs:
        print(f"FAIL {run_list}: no runs")
        failed += 1
    for test, plusargs, expect in runs:
        label = " ".join([test] + plusargs)
        try:
            result = subprocess.run([binary, f"+test={test}"] + plusargs, capture_output=True,
                                    text=True, timeout=TIMEOUT_SECONDS)
            ok, detail = judge(test, result.stdout + result.stderr, result.returncode, expect)
        except (OSError, subprocess.TimeoutExpired) as error:
            ok, detail = False, str(error)
        print(f"{'PASS' if ok else 'FAIL'} {label}: {detail}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
