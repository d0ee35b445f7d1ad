#!/usr/bin/env python3
"""Runs the top-level test list: model outputs per case, one simulation per seed, in parallel."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path


def read_list(path, group):
    tests = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = shlex.split(line)
        if len(words) < 6:
            sys.exit(f"{path}:{number}: expected name, groups, simulator, test, case, seeds")
        name, groups, simulator, test, case, seeds = words[:6]
        options = words[6:]
        if group not in groups.split(","):
            continue
        if simulator not in ("verilator", "icarus", "primitives"):
            sys.exit(f"{path}:{number}: unknown simulator {simulator}")
        # The wall-clock limit grows with the bench's own simulated-time limit,
        # because a loaded machine stretches the long runs most.
        limit_us = next((float(option[10:]) for option in options if option.startswith("+limit_us=")), 3000.0)
        limit = next((int(option[8:]) for option in options if option.startswith("timeout=")),
                     int(600 * max(1.0, limit_us / 3000.0)))
        tests.append({
            "name": name,
            "simulator": simulator,
            "test": test,
            "case": None if case == "-" else case,
            "seeds": [int(seed) for seed in seeds.split(",")],
            "same": "same" in options,
            "corrupt": "corrupt" in options,
            "fails": "fails" in options,
            "xinitial": "xinitial" in options,
            "plusargs": [option for option in options if option.startswith("+")],
            "limit": limit,
            "limit_us": limit_us,
        })
    return tests


def model_outputs(tool, case, out, corrupt):
    prefix = out / "model" / (Path(case).stem + ("_corrupt" if corrupt else ""))
    prefix.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([tool, case, "--out", str(prefix)], capture_output=True, text=True)
    if result.returncode != 0:
        return None, result.stdout + result.stderr
    if corrupt:
        # flip the lowest bit of one code in the middle of the expectation
        lines = Path(f"{prefix}.expect").read_text().splitlines()
        middle = len(lines) // 2
        fields = lines[middle].split()
        fields[1] = f"{int(fields[1], 16) ^ 1:04x}"
        lines[middle] = " ".join(fields)
        Path(f"{prefix}.expect").write_text("\n".join(lines) + "\n")
    return prefix, ""


def run_one(test, seed, prefix, arguments):
    log = arguments.out / "logs" / f"{test['name']}_s{seed}.log"
    log.parent.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+test={test['test']}", f"+seed={seed}"] + test["plusargs"]
    if test["xinitial"]:
        # one clock seed, the seed column drawing the start values of every register
        plusargs = [f"+test={test['test']}", f"+seed={test['seeds'][0]}", f"+verilator+seed+{seed}",
                    "+verilator+rand+reset+2"] + test["plusargs"]
    if prefix is not None:
        plusargs += [f"+load={prefix}.load", f"+expect={prefix}.expect"]
    if test["simulator"] == "verilator":
        command = [arguments.verilator_x_binary if test["xinitial"] else arguments.verilator_binary] + plusargs
    elif test["simulator"] == "primitives":
        command = [arguments.primitives_binary] + plusargs
    else:
        command = ["vvp", "-n", arguments.icarus_binary] + plusargs
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=test["limit"])
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntimed out after {test['limit']} s\n"
        code = -1
    wall = time.monotonic() - started
    log.write_text(" ".join(command) + "\n" + output)
    passed = code == 0 and "RESULT PASS" in output and "RESULT FAIL" not in output
    simulated = re.search(r"simulated ([0-9.]+) us", output)
    digest = re.findall(r"^DIGEST .*$", output, re.MULTILINE)
    failures = [line for line in output.splitlines() if line.startswith(("FAIL", "MISMATCH", "ERROR", "%Error"))]
    # a check that failed, as opposed to a crash, a time-out or the watchdog
    checked_failure = (code != -1 and "RESULT FAIL" in output and "FAIL watchdog" not in output
                       and any(line.startswith(("FAIL", "MISMATCH")) for line in failures))
    return {
        "passed": passed,
        "checked_failure": checked_failure,
        "wall": wall,
        "simulated": float(simulated.group(1)) if simulated else None,
        "digest": digest,
        "failures": failures,
        "log": log,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--tool", required=True, help="reference model tool")
    parser.add_argument("--verilator-binary", required=True)
    parser.add_argument("--verilator-x-binary", required=True, help="built with --x-initial unique")
    parser.add_argument("--primitives-binary", required=True)
    parser.add_argument("--icarus-binary", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 1)
    arguments = parser.parse_args()

    tests = read_list(arguments.list, arguments.group)
    if not tests:
        sys.exit(f"no tests in group {arguments.group}")

    passed = failed = 0
    jobs = []
    for test in tests:
        prefix = None
        if test["case"] is not None:
            prefix, message = model_outputs(arguments.tool, test["case"], arguments.out, test["corrupt"])
            if prefix is None:
                print(f"FAIL {test['name']}: model tool failed on {test['case']}\n{message}")
                failed += len(test["seeds"])
                continue
        for seed in test["seeds"]:
            jobs.append((test, seed, prefix))

    # The bench's simulated-time limit ranks the runs by length, and the longest
    # start first, so that none of them is left to run alone at the end.
    jobs.sort(key=lambda job: -job[0]["limit_us"])

    started = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_one, test, seed, prefix, arguments): (test["name"], seed)
                   for test, seed, prefix in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    for test in tests:
        runs = [(seed, results[(test["name"], seed)]) for seed in test["seeds"] if (test["name"], seed) in results]
        for seed, result in runs:
            ok = result["passed"]
            if test["corrupt"]:
                # a corrupted expectation must be caught as a mismatch
                ok = not result["passed"] and any(line.startswith("MISMATCH") for line in result["failures"])
            elif test["fails"]:
                # an expected failure must fail a check of the bench
                ok = not result["passed"] and result["checked_failure"]
            simulated = f"{result['simulated']:.1f} us" if result["simulated"] is not None else "no end"
            expected = ", expected failure" if test["fails"] else ""
            print(f"{'PASS' if ok else 'FAIL'} {test['name']} seed {seed}{expected}: {simulated} simulated, "
                  f"{result['wall']:.0f} s")
            if not ok or test["corrupt"] or test["fails"]:
                for line in result["failures"][:10]:
                    print(f"    {line}")
                print(f"    log {result['log']}")
            passed += ok
            failed += not ok
        if test["same"] and len(runs) > 1:
            digests = {tuple(result["digest"]) for _, result in runs}
            same = len(digests) == 1 and all(result["digest"] for _, result in runs)
            print(f"{'PASS' if same else 'FAIL'} {test['name']}: identical digests on seeds "
                  f"{', '.join(str(seed) for seed, _ in runs)}")
            for _, result in runs:
                for line in result["digest"]:
                    print(f"    {line}")
            passed += same
            failed += not same

    print(f"wall time {time.monotonic() - started:.0f} s on {arguments.jobs} jobs")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
