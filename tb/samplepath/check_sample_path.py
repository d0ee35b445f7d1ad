#!/usr/bin/env python3
"""Random issue streams for awg_sample_path, with the rows the engine document expects."""

import argparse
import importlib.util
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
_spec = importlib.util.spec_from_file_location("spec", ROOT / "tests" / "model" / "spec.py")
spec = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(spec)

L = spec.L
WINDOW_WORDS = {1: 1, 2: 2, 3: 4}


class Stream:
    """One channel's issues, memory and registers, and the expected rows."""

    def __init__(self, seed, mix, enable=True):
        self.rng = random.Random(seed)
        rng = self.rng
        self.lines = []
        self.memory = {}
        self.frequency_init = rng.getrandbits(32)
        self.gain = rng.choice([16384, rng.randrange(-32768, 32768), 32767])
        self.offset = rng.choice([0, rng.randrange(-32768, 32768)])
        self.mix = mix
        self.enable = enable
        self.issues = []
        self.reads = []

    # memory, with a few single and double errors
    def fill(self, words):
        rng = self.rng
        for address in rng.sample(range(spec.WORDS), words):
            data = rng.getrandbits(64)
            check = spec.check_bits(data)
            stored = data | check << 64
            roll = rng.random()
            if roll < 0.08:
                stored ^= 1 << rng.randrange(72)
            elif roll < 0.11:
                first, second = rng.sample(range(72), 2)
                stored ^= 1 << first | 1 << second
            self.memory[address] = stored
            self.lines.append(f"1 {address:x} {stored:018x}")
        self.addresses = sorted(self.memory)

    def word(self, address):
        stored = self.memory[address]
        data, outcome = spec.decode(stored & (2**64 - 1), stored >> 64)
        return data, outcome

    def host_reads(self, count):
        for address in self.rng.sample(self.addresses, count):
            self.lines.append(f"2 {address:x}")
            self.reads.append(self.word(address)[0])

    # Runs of words, a gap of at least one sample between runs, bubbles
    # without entries and one flush per session.
    def sessions(self, count, runs):
        rng = self.rng
        entry = 0
        epoch = 0
        for session in range(count):
            planned = {}
            cursor = 4 * entry + rng.randrange(8, 40)
            first = True
            for _ in range(runs):
                anchor = cursor + rng.randrange(0, 12)
                phase = anchor % 4
                length = rng.randrange(1, 30)
                base = (anchor - phase) // 4
                for j in range(length):
                    blend = rng.random() < 0.35
                    window = rng.randrange(1, 4)
                    hop = rng.random() < 0.12
                    planned[base + j] = dict(
                        valid=1, address=rng.choice(self.addresses), phase=phase,
                        tag=rng.getrandbits(4), run_start=int(j == 0), first_run=int(first),
                        hop=int(hop), frequency=rng.getrandbits(32) if hop else 0,
                        blend=int(blend), window=window if blend else 0,
                        blend_word=rng.randrange(WINDOW_WORDS[window]) if blend else 0,
                        continuation=rng.choice(self.addresses) if blend else 0, anchor=anchor,
                        j=j)
                first = False
                cursor = anchor + 4 * length + 1
            last = max(planned) + 3
            flushed = False
            while entry <= last:
                if rng.random() < 0.05:
                    self.lines.append("3 " + " ".join(["0"] * 16))
                    continue
                issue = planned.get(entry, dict(valid=0, address=0, phase=0, tag=0, run_start=0,
                                                first_run=0, hop=0, frequency=0, blend=0,
                                                window=0, blend_word=0, continuation=0))
                issue = dict(issue, entry=1, time=(4 * entry) % 65536, epoch=epoch,
                             flush=int(not flushed))
                flushed = True
                self.issues.append(issue)
                fields = [issue[k] for k in ("entry", "time", "epoch", "valid", "address", "phase",
                                             "tag", "run_start", "first_run", "hop", "frequency",
                                             "blend", "window", "blend_word", "continuation",
                                             "flush")]
                self.lines.append("3 " + " ".join(f"{v:x}" for v in fields))
                entry += 1
            epoch = (epoch + 1) % 8

    def stimulus(self):
        header = (f"0 {self.frequency_init:x} {self.gain & 0xFFFF:x} {self.offset & 0xFFFF:x} "
                  f"{int(self.mix):x} {int(self.enable):x}")
        return "\n".join([header] + self.lines) + "\n"

    # expected rows, error counts and host read data
    def expect(self):
        rows = []
        corrected = uncorrectable = 0
        raw = {}
        session_rows = []
        hops = []
        for issue in self.issues:
            if issue["flush"]:
                session_rows.append([])
                hops.append([])
            session_rows[-1].append(issue)
            if not issue["valid"]:
                continue
            new, outcome = self.word(issue["address"])
            corrected += outcome == "corrected"
            uncorrectable += outcome == "uncorrectable"
            samples = [spec.signed16(new >> 16 * lane) for lane in range(4)]
            if issue["blend"]:
                old_word, outcome = self.word(issue["continuation"])
                corrected += outcome == "corrected"
                uncorrectable += outcome == "uncorrectable"
                window = WINDOW_WORDS[issue["window"]]
                for lane in range(4):
                    old = spec.signed16(old_word >> 16 * lane)
                    samples[lane] = spec.crossfade(old, samples[lane],
                                                   4 * issue["blend_word"] + lane, window)
            start = issue["time"] + issue["phase"]
            for lane in range(4):
                raw[start + lane] = samples[lane]
            if issue["hop"]:
                hops[-1].append((start, issue["frequency"]))

        for issues, session_hops in zip(session_rows, hops):
            anchors = [i for i in issues if i.get("first_run") and i.get("run_start") and i["valid"]]
            phases = {}
            if anchors:
                anchor = anchors[0]["time"] + anchors[0]["phase"]
                frequency = self.frequency_init
                changes = dict(session_hops)
                phase = 0
                end = issues[-1]["time"] + 4
                for x in range(anchor, end):
                    frequency = changes.get(x, frequency)
                    phases[x] = phase
                    phase = (phase + frequency) % 2**32
            for issue in issues:
                codes = []
                for lane in range(4):
                    x = issue["time"] + lane
                    if x not in raw or not self.enable:
                        codes.append(0)
                        continue
                    value = raw[x]
                    if self.mix:
                        value = spec.mix(value, phases[x])
                    codes.append(spec.gain_offset(value, spec.signed16(self.gain),
                                                  spec.signed16(self.offset)) & 0xFFFF)
                tag = issue["tag"] if issue["valid"] else 0
                packed = sum(code << 16 * lane for lane, code in enumerate(codes))
                rows.append(f"row {(issue['time'] + L) % 65536} {issue['epoch']} {tag:x} {packed:016x}")
        return rows, corrected, uncorrectable


def compare(stream, log_path):
    rows, corrected, uncorrectable = stream.expect()
    lines = Path(log_path).read_text().split("\n")
    if "end" not in lines:
        return ["log has no end line"]
    got_rows = [line for line in lines if line.startswith("row ")]
    misses = []
    if len(got_rows) != len(rows):
        misses.append(f"{len(got_rows)} rows, expected {len(rows)}")
    for index, (got, want) in enumerate(zip(got_rows, rows)):
        if got != want:
            misses.append(f"row {index}: got '{got}', expected '{want}'")
            if len(misses) > 10:
                break
    counted = (lines.count("corrected"), lines.count("uncorrectable"))
    if counted != (corrected, uncorrectable):
        misses.append(f"error pulses {counted}, expected {(corrected, uncorrectable)}")
    requests = [int(line.split()[1]) for line in lines if line.startswith("request ")]
    responses = [line.split() for line in lines if line.startswith("response ")]
    reads = [r for r in responses if int(r[1]) - 3 in requests]
    if len(reads) != len(stream.reads):
        misses.append(f"{len(reads)} host reads answered three cycles later, expected {len(stream.reads)}")
    for (_, _, data), want in zip(reads, stream.reads):
        if int(data, 16) != want:
            misses.append(f"host read {data}, expected {want:016x}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["stimulus", "check"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mix", type=int, default=1)
    parser.add_argument("--enable", type=int, default=1)
    parser.add_argument("--stimulus")
    parser.add_argument("--log")
    args = parser.parse_args()

    stream = Stream(args.seed, args.mix, bool(args.enable))
    stream.fill(300)
    stream.host_reads(20)
    stream.sessions(3, 12)

    if args.command == "stimulus":
        Path(args.stimulus).write_text(stream.stimulus())
        return 0
    misses = compare(stream, args.log)
    for miss in misses:
        print(f"seed {args.seed}: {miss}")
    rows = len(stream.expect()[0])
    print(f"seed {args.seed} mix {args.mix} enable {args.enable}: {rows} rows, "
          f"{'FAIL' if misses else 'ok'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
