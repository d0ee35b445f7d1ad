#!/usr/bin/env python3
"""Build one clock-tree proof and check it against its .expect file."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]


def read_expect(path):
    spec = {"define": [], "nextpnr": [], "log": [], "absent": [], "config": [], "config-absent": [], "bel": [],
            "config-add": [], "bitstream": []}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        value = value.strip()
        if key in ("source", "top", "lpf", "result"):
            spec[key] = value
        elif key == "nextpnr":
            spec[key] += value.split()
        elif key in spec:
            spec[key].append(value)
        else:
            sys.exit(f"{path}:{number}: unknown directive '{key}'")
    for key in ("source", "top", "lpf", "result"):
        if key not in spec:
            sys.exit(f"{path}: missing '{key}'")
    if spec["result"] not in ("pass", "fail"):
        sys.exit(f"{path}: result must be pass or fail")
    return spec


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def search(pattern, text, what, failures, found):
    match = re.search(pattern, text, re.MULTILINE)
    if match:
        line_start = text.rfind("\n", 0, match.start()) + 1
        line_end = text.find("\n", match.end())
        found.append(f"{what}: {text[line_start:line_end if line_end >= 0 else None].strip()}")
    else:
        failures.append(f"{what}: no match for /{pattern}/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("expect", type=Path)
    parser.add_argument("outdir", type=Path)
    args = parser.parse_args()

    here = args.expect.parent
    name = args.expect.stem
    spec = read_expect(args.expect)
    out = args.outdir
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.iterdir():
        stale.unlink()
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    failures, found = [], []

    # synthesis
    defines = " ".join(f"-D{item}" for item in spec["define"])
    script = (f"read_verilog {defines} {here / spec['source']}; "
              f"synth_ecp5 -top {spec['top']} -json {out / 'synth.json'}")
    with open(out / "yosys.log", "w") as stream:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=stream,
                                stderr=subprocess.STDOUT, env=env).returncode
    if status != 0:
        sys.exit(f"{name}: yosys failed, see {out / 'yosys.log'}")

    # place and route
    status = run(["nextpnr-ecp5", *DEVICE, "--json", str(out / "synth.json"),
                  "--lpf", str(here / spec["lpf"]), "--textcfg", str(out / "routed.config"),
                  "--write", str(out / "routed.json"), "--report", str(out / "report.json"),
                  "--detailed-timing-report", *spec["nextpnr"]], out / "nextpnr.log")
    log = (out / "nextpnr.log").read_text()
    passed = status == 0 and "ERROR" not in log
    found.append(f"nextpnr exit status {status}")
    if passed != (spec["result"] == "pass"):
        failures.append(f"nextpnr was expected to {spec['result']} but exited {status}")
    for pattern in spec["log"]:
        search(pattern, log, "log", failures, found)
    for pattern in spec["absent"]:
        if re.search(pattern, log, re.MULTILINE):
            failures.append(f"log: unexpected match for /{pattern}/")

    if spec["result"] == "pass" and passed:
        config = (out / "routed.config").read_text()
        for pattern in spec["config"]:
            search(pattern, config, "config", failures, found)
        for pattern in spec["config-absent"]:
            if re.search(pattern, config, re.MULTILINE):
                failures.append(f"config: unexpected match for /{pattern}/")
            else:
                found.append(f"config: nothing matches /{pattern}/")

        # placement of the named cells
        cells = json.loads((out / "routed.json").read_text())["modules"]["top"]["cells"]
        for item in spec["bel"]:
            cell, _, pattern = item.partition(" ")
            bel = cells.get(cell, {}).get("attributes", {}).get("NEXTPNR_BEL", "")
            if bel and re.fullmatch(pattern, bel):
                found.append(f"bel: {cell} at {bel}")
            else:
                failures.append(f"bel: {cell} at '{bel}', expected /{pattern}/")

        # Settings nextpnr leaves out are added to the tile before packing.
        for item in spec["config-add"]:
            tile, _, setting = item.partition(" ")
            header = re.search(rf"^\.tile \S+:{re.escape(tile)}$", config, re.MULTILINE)
            if not header:
                failures.append(f"config-add: no tile {tile}")
                continue
            config = config[:header.end()] + "\n" + setting + config[header.end():]
        (out / "packed.config").write_text(config)

        status = run(["ecppack", "--input", str(out / "packed.config"), "--bit", str(out / f"{name}.bit")],
                     out / "ecppack.log")
        if status != 0:
            failures.append(f"ecppack exited {status}")
        elif spec["bitstream"]:
            status = run(["ecpunpack", "--input", str(out / f"{name}.bit"),
                          "--textcfg", str(out / "unpacked.config")], out / "ecpunpack.log")
            if status != 0:
                failures.append(f"ecpunpack exited {status}")
            else:
                unpacked = (out / "unpacked.config").read_text()
                for pattern in spec["bitstream"]:
                    search(pattern, unpacked, "bitstream", failures, found)

    for line in found:
        print(f"{name}: {line}")
    for line in failures:
        print(f"{name}: FAIL {line}")
    (out / "result.txt").write_text("\n".join(found + [f"FAIL {item}" for item in failures]) + "\n")
    print(f"{name}: {'FAIL' if failures else 'ok'} (expected nextpnr to {spec['result']})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
