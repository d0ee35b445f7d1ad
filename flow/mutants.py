#!/usr/bin/env python3
"""Planted faults: draws rows into tests/mutants/table.tsv and checks that each is caught."""

import argparse
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "mutants" / "table.tsv"
COLUMNS = ["id", "file", "line", "operator", "original", "mutant", "check", "note"]

# Source groups a draw may pick from, with the check that must catch a fault there
GROUPS = {
    "engine": (["rtl/engine/*.sv"], "test-engine"),
    "constraints": (["constraints/timing.lpf"], "check-constraints"),
    "flow": (["flow/full_report.py"], "test-flow"),
}

# A mutant must build before its check counts: the target that shows it does
BUILDS = {"test-engine": "lint-engine"}

# Fixed operator list, tried in this order on a drawn line
SWAPS = [
    ("relational", [("==", "!="), ("!=", "=="), ("<=", "<"), (">=", ">")]),
    ("logical", [("&&", "||"), ("||", "&&")]),
]


def operator_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:NET|PORT)\s+\S+\s+)([0-9.]+)(\s*MHZ)", line, re.I)
    if not match:
        return None
    value = float(match.group(2)) / 10
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def operator_constant(line):
    code = line.split("//")[0]
    for match in re.finditer(r"(\d+)'d(\d+)|\b(\d+)\b", code):
        if match.group(2) is not None:
            value = int(match.group(2)) + 1
            text = f"{match.group(1)}'d{value}"
        else:
            value = int(match.group(3)) + 1
            text = str(value)
        return line[:match.start()] + text + line[match.end():]
    return None


def operator_negate(line):
    code = line.split("//")[0]
    match = re.search(r"\bif\s*\((!?)", code)
    if not match:
        return None
    if match.group(1):
        return line[:match.start(1)] + line[match.end(1):]
    return line[:match.end()] + "!" + line[match.end():]


def operator_minimum(line):
    match = re.search(r"\bmin\((\w+), \w+\)", line.split("#")[0])
    if not match:
        return None
    return line[:match.start()] + match.group(1) + line[match.end():]


def mutate(line, operator):
    code = line.split("//")[0]
    for name, pairs in SWAPS:
        if name == operator:
            for old, new in pairs:
                position = code.find(old)
                if position >= 0 and not (old in ("<=",) and re.match(r"\s*\w[\w\[\]:.]*\s*<=", code)):
                    return line[:position] + new + line[position + len(old):]
            return None
    return {"constant": operator_constant, "negate": operator_negate,
            "frequency": operator_frequency, "minimum": operator_minimum}[operator](line)


def operators_for(group):
    if group == "constraints":
        return ["frequency"]
    if group == "flow":
        return ["minimum"]
    return ["relational", "logical", "negate", "constant"]


def read_table():
    if not TABLE.exists():
        return []
    lines = TABLE.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"mutants: {TABLE.relative_to(ROOT)} has no header line")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"mutants: {TABLE.relative_to(ROOT)}:{number}: unparsed line")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    lines = ["\t".join(COLUMNS)]
    for row in rows:
        fields = [row[column] for column in COLUMNS]
        if any("\t" in field or "\n" in field for field in fields):
            sys.exit(f"mutants: row {row['id']} holds a tab or a line break")
        lines.append("\t".join(fields))
    TABLE.write_text("\n".join(lines) + "\n")


def draw(group, seed, count):
    patterns, check = GROUPS[group]
    files = sorted({path for pattern in patterns for path in ROOT.glob(pattern)})
    generator = random.Random(seed)
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    added = 0
    for _ in range(10000):
        if added == count:
            break
        path = generator.choice(files)
        lines = path.read_text().splitlines()
        number = generator.randrange(len(lines))
        line = lines[number]
        if not line.strip() or line.strip().startswith("//"):
            continue
        name = str(path.relative_to(ROOT))
        if (name, str(number + 1)) in taken:
            continue
        for operator in operators_for(group):
            mutant = mutate(line, operator)
            if mutant and mutant != line:
                next_id = max((int(row["id"]) for row in rows), default=0) + 1
                rows.append({"id": str(next_id), "file": name, "line": str(number + 1),
                             "operator": operator, "original": line, "mutant": mutant,
                             "check": check, "note": ""})
                taken.add((name, str(number + 1)))
                added += 1
                break
    if added < count:
        sys.exit(f"mutants: drew only {added} of {count} rows")
    write_table(rows)
    print(f"mutants: {added} rows added to {TABLE.relative_to(ROOT)}")


def copy_tree(files, copy):
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (ROOT / name).is_file():
            shutil.copy2(ROOT / name, target)


# A copy's build and check take a few minutes alone, but CI runs them beside
# every other check, so on a loaded machine they get the same 40 minutes as any
# CI check.
def run_check(copy, check, log):
    with log.open("w") as handle:
        result = subprocess.run(["make", check, f"BUILD={copy / 'build'}"], cwd=copy,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=2400)
    return result.returncode == 0


def run(selected, build):
    rows = [row for row in read_table() if not selected or row["id"] in selected]
    if not rows:
        sys.exit("mutants: no rows to run")
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split()

    # Every copy is prepared first, then the checks run side by side
    jobs = []
    for check in sorted({row["check"] for row in rows}):
        copy = build / f"baseline-{check}"
        copy_tree(files, copy)
        jobs.append(("baseline", check, copy, build / f"baseline-{check}.log", None))
    missed = 0
    for row in rows:
        if row["note"].startswith("equivalent"):
            print(f"mutant {row['id']}: listed as equivalent, not run")
            continue
        copy = build / f"mutant{row['id']}"
        copy_tree(files, copy)
        path = copy / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        number = int(row["line"]) - 1
        if number >= len(lines) or lines[number].rstrip("\n") != row["original"]:
            print(f"mutant {row['id']}: line gone from {row['file']}:{row['line']}, remove the row")
            missed += 1
            continue
        lines[number] = row["mutant"] + "\n"
        path.write_text("".join(lines))
        jobs.append(("mutant", row["check"], copy, build / f"mutant{row['id']}.log", row))

    def build_and_check(job):
        kind, check, copy, log, row = job
        if kind == "mutant" and check in BUILDS:
            if not run_check(copy, BUILDS[check], log.with_suffix(".build.log")):
                return None
        return run_check(copy, check, log)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        results = list(pool.map(build_and_check, jobs))

    # A check that fails on the design as it is catches nothing
    caught = 0
    for (kind, check, _, log, row), passed in zip(jobs, results):
        if kind == "baseline":
            if passed:
                print(f"baseline: {check} passes on the design as it is")
            else:
                print(f"baseline: {check} FAILS on the design as it is, see {log}")
                missed += 1
    for (kind, check, _, log, row), passed in zip(jobs, results):
        if kind != "mutant":
            continue
        where = f"{row['file']}:{row['line']} {row['operator']}"
        if passed is None:
            missed += 1
            print(f"mutant {row['id']}: does not build ({where}), remove the row and draw another")
        elif passed:
            missed += 1
            print(f"mutant {row['id']}: MISSED by {check} ({where})")
        else:
            caught += 1
            print(f"mutant {row['id']}: caught by {check} ({where}), see {log}")
    print(f"{caught} passed, {missed} failed")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("group", choices=sorted(GROUPS))
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--build", type=Path, default=ROOT / "build" / "mutants")
    run_parser.add_argument("ids", nargs="*")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.group, args.seed, args.count)
    else:
        args.build.mkdir(parents=True, exist_ok=True)
        sys.exit(0 if run(set(args.ids), args.build.resolve()) else 1)


if __name__ == "__main__":
    main()
