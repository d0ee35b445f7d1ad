#!/usr/bin/env python3
# Words, descriptors and branches that a case's chains play, found in the model's output
import argparse
import array
import subprocess
import sys

WORDS = 6144
DESCRIPTORS = 512
L = 128
BACK_TO_BACK = 8


def xorshift_words(seed, count):
    x = seed
    words = []
    for _ in range(count):
        samples = []
        for _ in range(4):
            x ^= (x << 13) & 0xFFFFFFFF
            x ^= x >> 17
            x ^= (x << 5) & 0xFFFFFFFF
            samples.append(x & 0xFFFF)
        words.append(tuple(samples))
    return words


def neutral_copy(text):
    """The same chains, triggers and strobes with random waveforms and an
    identity datapath. Waveform contents, crossfade, mixer, gain and offset do
    not take part in sequencing, so the walk is unchanged and every played word
    shows up unaltered in the output."""
    lines = [f"fill {c} 0 {WORDS} random {1000 + c}\n" for c in range(4)]
    for line in text.splitlines(keepends=True):
        words = line.split()
        if not words or words[0] in ("fill", "wave", "reg", "check", "check_tag"):
            continue
        if words[0] == "desc":
            line = " ".join(w for w in words if not w.startswith("xfade=")) + "\n"
        lines.append(line)
    return "".join(lines)


class Descriptor:
    def __init__(self, words):
        self.flags = {w for w in words if "=" not in w}
        keys = dict(w.split("=") for w in words if "=" in w)
        self.start = int(keys["start"])
        self.length = int(keys["length"])
        self.jump = int(keys.get("jump", "0"), 0)
        self.source = int(keys.get("source", "1"), 0)

    def lands(self, index):
        """Whether a jump of this descriptor can land on index."""
        if "branch" in self.flags:
            return index & ~3 == self.jump & ~3
        return index == self.jump


def played(stream, lookup):
    """(port cycle, word) of every identifiable word in one channel's codes,
    which start at port cycle L."""
    found = []
    window = 0
    for k, code in enumerate(stream):
        window = (window << 16 | code) & 0xFFFFFFFFFFFFFFFF
        word = lookup.get(window)
        if word is not None and k >= 3:
            found.append((L + k - 3, word))
    return found


class Branches:
    def __init__(self):
        self.jumps = 0
        self.states = [0] * 4
        self.strobe_jumps = 0
        self.rejoins = 0
        self.back_to_back = 0
        self.entries = set()


def count_branches(sequence, owner, table):
    """Branch jumps between consecutive words of one channel's runs. A
    fall-through to D + 1 that also lies in D's branch group is not counted."""
    result = Branches()
    run = 0
    for (time, word), (next_time, next_word) in zip(sequence, sequence[1:]):
        if next_time != time + 4:
            run = 0
            continue
        index, landed = owner[word], owner[next_word]
        current, target = table[index], table[landed]
        last = word == current.start + current.length - 1
        first = next_word == target.start
        fell = last and landed == index + 1 and "jump_always" not in current.flags
        if "branch" in current.flags and first and current.lands(landed) and not fell:
            result.jumps += 1
            result.states[landed & 3] += 1
            result.entries.add((time - L) // 4)
            if "jump_always" not in current.flags and current.source == 2:
                result.strobe_jumps += 1
            run = run + 1 if current.length == 1 else 0
            result.back_to_back = max(result.back_to_back, run)
            continue
        run = 0
        if "jump_always" in current.flags and last and first and landed == current.jump:
            result.rejoins += 1
    return result


def strobe_spacing(text):
    cycles = []
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "strobe":
            cycles += [int(w) for w in words[1::2]]
    cycles.sort()
    gaps = [b - a for a, b in zip(cycles, cycles[1:])]
    return len(cycles), gaps.count(4), min(gaps, default=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--tool", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--branches", action="store_true",
                        help="also require readout branches on every channel")
    arguments = parser.parse_args()

    with open(arguments.case) as handle:
        text = handle.read()
    neutral = f"{arguments.work}/coverage.case"
    with open(neutral, "w") as handle:
        handle.write(neutral_copy(text))
    subprocess.run([arguments.tool, neutral, "--out", f"{arguments.work}/coverage"], check=True,
                   stdout=subprocess.DEVNULL)

    # Word and segment of every channel
    lookup = []
    owner = [dict() for _ in range(4)]
    tables = [dict() for _ in range(4)]
    for channel in range(4):
        table = {}
        for index, word in enumerate(xorshift_words(1000 + channel, WORDS)):
            key = word[0] << 48 | word[1] << 32 | word[2] << 16 | word[3]
            table.setdefault(key, []).append(index)
        lookup.append({key: found[0] for key, found in table.items() if len(found) == 1})
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "desc":
            channel, index = int(words[1]), int(words[2])
            descriptor = Descriptor(words[3:])
            tables[channel][index] = descriptor
            for word in range(descriptor.start, descriptor.start + descriptor.length):
                owner[channel][word] = index

    codes = [array.array("H") for _ in range(4)]
    with open(f"{arguments.work}/coverage.expect") as handle:
        for line in handle:
            fields = line.split()
            for channel in range(4):
                codes[channel].append(int(fields[1 + channel], 16))

    short = False
    branches = []
    for channel in range(4):
        sequence = played(codes[channel], lookup[channel])
        codes[channel] = None
        seen = {word for _, word in sequence}
        descriptors = {owner[channel][word] for word in seen if word in owner[channel]}
        identifiable = len(lookup[channel])
        print(f"channel {channel}: words played {len(seen)} of {WORDS} ({identifiable} identifiable), "
              f"descriptors played {len(descriptors)} of {DESCRIPTORS}")
        short |= len(seen) < identifiable or len(descriptors) < DESCRIPTORS
        branches.append(count_branches(sequence, owner[channel], tables[channel]))

    for channel, found in enumerate(branches):
        print(f"channel {channel}: branch jumps {found.jumps}, landed on state 0 to 3 "
              f"{' '.join(str(n) for n in found.states)}, strobe jumps {found.strobe_jumps}, "
              f"jump_always rejoins {found.rejoins}, longest back to back {found.back_to_back}")
    together = set.intersection(*(found.entries for found in branches))
    strobes, fastest, closest = strobe_spacing(text)
    print(f"entries with a branch jump on all four channels {len(together)}")
    print(f"strobes {strobes}, {fastest} of them 4 stream cycles after the one before, closest {closest}")

    if arguments.branches:
        missing = []
        for channel, found in enumerate(branches):
            missing += [f"channel {channel} never lands on state {state}"
                        for state in range(4) if not found.states[state]]
            if not found.strobe_jumps:
                missing.append(f"channel {channel} takes no strobe jump")
            if not found.rejoins:
                missing.append(f"channel {channel} takes no jump_always rejoin")
            if found.back_to_back < BACK_TO_BACK:
                missing.append(f"channel {channel} has fewer than {BACK_TO_BACK} branch words back to back")
        if not together:
            missing.append("no entry has a branch jump on all four channels")
        if not fastest or closest < 4:
            missing.append("no strobes at the fastest legal spacing of 4, or some closer")
        for problem in missing:
            print(f"FAIL {problem}")
        short |= bool(missing)
    sys.exit(1 if short else 0)


if __name__ == "__main__":
    main()
