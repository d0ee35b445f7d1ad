#!/usr/bin/env python3
"""Run model cases through awg_model and compare its output files with the checks."""

import argparse
import os
import subprocess
import sys

import gen_cases

TIMEOUT = 300


def number(text):
    return int(text, 0)


def read_checks(path):
    checks, tags = [], []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words[:1] == ["check"]:
                checks.append((number(words[1]), number(words[2]), number(words[3]), line_number))
            elif words[:1] == ["check_tag"]:
                tags.append((number(words[1]), number(words[2]), line_number))
    return checks, tags


def read_rows(path, fields, step):
    """Rows keyed by time. The time base is taken as the one under which the
    times advance by exactly step, decimal first."""
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    for row in rows:
        if len(row) != fields:
            raise ValueError(f"{path}: line with {len(row)} fields, expected {fields}")
    for base in (10, 16):
        try:
            times = [int(row[0], base) for row in rows]
        except ValueError:
            continue
        if all(b - a == step for a, b in zip(times, times[1:])):
            return {time: row[1:] for time, row in zip(times, rows)}
    raise ValueError(f"{path}: times do not advance by {step} in decimal or hex")


def compare(case, prefix):
    """Misses of the case's checks against the model's files."""
    checks, tags = read_checks(case)
    misses = []
    if checks:
        expect = read_rows(prefix + ".expect", 5, 1)
        for channel, time, code, line in checks:
            if time not in expect:
                misses.append(f"line {line}: no output at time {time}")
                continue
            got = int(expect[time][channel], 16)
            if got != code & 0xFFFF:
                misses.append(f"line {line}: channel {channel} time {time} "
                              f"expected {code & 0xFFFF:04x} got {got:04x}")
    if tags:
        trace = read_rows(prefix + ".trace", 3, 4) if os.path.getsize(prefix + ".trace") else {}
        for time, tag, line in tags:
            if time not in trace:
                misses.append(f"line {line}: no trace record at time {time}")
            elif int(trace[time][0], 16) != tag:
                misses.append(f"line {line}: tag at time {time} expected {tag:x} "
                              f"got {trace[time][0]}")
    return len(checks) + len(tags), misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    generated = {name: gen_cases.HEADER + make() for name, make in gen_cases.cases()}
    passed = failed = 0
    for case in arguments.cases:
        name = os.path.splitext(os.path.basename(case))[0]
        prefix = os.path.join(arguments.out, name)
        problems = []

        with open(case) as handle:
            text = handle.read()
        if text.startswith(gen_cases.HEADER) and generated.get(name) != text:
            problems.append("not what tests/model/gen_cases.py writes")

        if not os.access(arguments.tool, os.X_OK):
            problems.append(f"{arguments.tool} missing")
        else:
            for suffix in (".expect", ".trace", ".load"):
                if os.path.exists(prefix + suffix):
                    os.remove(prefix + suffix)
            try:
                result = subprocess.run([arguments.tool, case, "--out", prefix],
                                        capture_output=True, text=True, timeout=TIMEOUT)
                if result.returncode != 0:
                    tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
                    problems.append(f"awg_model exit {result.returncode}")
                    problems += ["  " + line for line in tail]
            except subprocess.TimeoutExpired:
                problems.append(f"awg_model timed out after {TIMEOUT} s")
            count = 0
            try:
                count, misses = compare(case, prefix)
                problems += misses
            except (OSError, ValueError, IndexError) as error:
                problems.append(f"output not readable: {error}")

        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems[:12]:
                print(f"  {problem}")
            if len(problems) > 12:
                print(f"  and {len(problems) - 12} more")
        else:
            passed += 1
            print(f"pass {name} ({count} checks)")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
