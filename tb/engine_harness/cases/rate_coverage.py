#!/usr/bin/env python3
# Words and descriptors that a case's chains play, found in the model's output
import argparse
import subprocess
import sys

WORDS = 6144
DESCRIPTORS = 512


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
    """The same chains and triggers with random waveforms and an identity
    datapath. Waveform contents, crossfade, mixer, gain and offset do not take
    part in sequencing, so the walk is unchanged and every played word shows
    up unaltered in the output."""
    lines = [f"fill {c} 0 {WORDS} random {1000 + c}\n" for c in range(4)]
    for line in text.splitlines(keepends=True):
        words = line.split()
        if not words or words[0] in ("fill", "wave", "reg", "check", "check_tag"):
            continue
        if words[0] == "desc":
            line = " ".join(w for w in words if not w.startswith("xfade=")) + "\n"
        lines.append(line)
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--tool", required=True)
    parser.add_argument("--work", required=True)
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
    for channel in range(4):
        table = {}
        for index, word in enumerate(xorshift_words(1000 + channel, WORDS)):
            table.setdefault(word, []).append(index)
        lookup.append({word: found[0] for word, found in table.items() if len(found) == 1})
    for line in text.splitlines():
        words = line.split()
        if words and words[0] == "desc":
            keys = dict(w.split("=") for w in words[3:] if "=" in w)
            start, length = int(keys["start"]), int(keys["length"])
            for word in range(start, start + length):
                owner[int(words[1])][word] = int(words[2])

    codes = [[] for _ in range(4)]
    with open(f"{arguments.work}/coverage.expect") as handle:
        for line in handle:
            fields = line.split()
            for channel in range(4):
                codes[channel].append(int(fields[1 + channel], 16))

    short = False
    for channel in range(4):
        seen = set()
        stream = codes[channel]
        for k in range(len(stream) - 3):
            word = lookup[channel].get(tuple(stream[k:k + 4]))
            if word is not None:
                seen.add(word)
        descriptors = {owner[channel][word] for word in seen if word in owner[channel]}
        identifiable = len(lookup[channel])
        print(f"channel {channel}: words played {len(seen)} of {WORDS} ({identifiable} identifiable), "
              f"descriptors played {len(descriptors)} of {DESCRIPTORS}")
        short |= len(seen) < identifiable or len(descriptors) < DESCRIPTORS
    sys.exit(1 if short else 0)


if __name__ == "__main__":
    main()
