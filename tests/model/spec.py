# Expected engine output computed straight from the engine document, kept apart from model/

import math

L = 128
WORDS = 6144
DESCRIPTORS = 512
STACK_DEPTH = 4

FLAGS = {"last": 0, "wait": 1, "jump_trigger": 2, "jump_end": 3, "loop_end": 4, "hop": 5}
KEYS = ("xfade", "source", "repeat", "length", "start", "jump", "loop", "freq")
XFADE_WORDS = {0: 0, 1: 1, 2: 2, 3: 4}

TAG_SEGMENT = 1
TAG_JUMP = 2
TAG_LOOP = 4
TAG_RUN = 8


def number(text):
    return int(text, 0)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# NCO

QUARTER = [round(32767 * math.sin(2 * math.pi * (k + 0.5) / 8192)) for k in range(2048)]


def nco_cos(phase):
    index = ((phase >> 19) + 2048) % 8192
    k = index % 2048
    return (QUARTER[k], QUARTER[2047 - k], -QUARTER[k], -QUARTER[2047 - k])[index >> 11]


def mix(sample, phase):
    return (sample * nco_cos(phase) + 16384) // 32768


def gain_offset(value, gain, offset):
    out = (value * gain + 8192) // 16384 + offset
    return max(-32768, min(32767, out))


def crossfade(old, new, s, window):
    weight = (2 * s + 1) * 16384 // (4 * window)
    return old + ((new - old) * weight + 16384) // 32768


# SECDED (72,64)

POSITIONS = [n for n in range(3, 72) if n & (n - 1)]
assert len(POSITIONS) == 64


def check_bits(data):
    check = 0
    for k in range(7):
        bit = 0
        for d in range(64):
            if POSITIONS[d] >> k & 1:
                bit ^= data >> d & 1
        check |= bit << k
    parity = bin(data).count("1") + bin(check).count("1")
    return check | (parity & 1) << 7


def decode(data, check):
    """Return (data, outcome) with outcome 'ok', 'corrected' or 'uncorrectable'."""
    syndrome = (check ^ check_bits(data)) & 0x7F
    parity = (bin(data).count("1") + bin(check).count("1")) & 1
    if syndrome == 0 and parity == 0:
        return data, "ok"
    if parity == 1:
        if syndrome > 71:
            return data, "uncorrectable"
        if syndrome in POSITIONS:
            data ^= 1 << POSITIONS.index(syndrome)
        return data, "corrected"
    return data, "uncorrectable"


# Case files

class Case:
    def __init__(self, text):
        self.waves = [dict() for _ in range(4)]
        self.descs = [dict() for _ in range(4)]
        self.regs = [dict(start=0, frequency=0, gain=16384, offset=0, mix=0) for _ in range(4)]
        self.globals = dict(ecc_flip_data=0, ecc_flip_check=0, trace=0, enable=0xF)
        self.armed = []
        self.triggers = []
        self.end = None
        self.checks = []
        self.tag_checks = []
        self.refused = []
        for number_, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if words:
                self.statement(words, number_)
        self.triggers.sort()

    def store(self, data):
        flip_data = self.globals["ecc_flip_data"] & (2**64 - 1)
        flip_check = self.globals["ecc_flip_check"] & 0xFF
        return (data ^ flip_data, check_bits(data) ^ flip_check)

    def write_wave(self, channel, word, samples):
        data = 0
        for lane, sample in enumerate(samples):
            data |= (sample & 0xFFFF) << (16 * lane)
        self.waves[channel][word] = self.store(data)

    def statement(self, words, line):
        op, args = words[0], words[1:]
        if op == "wave":
            self.write_wave(number(args[0]), number(args[1]), [number(a) for a in args[2:6]])
        elif op == "fill":
            channel, word, count, kind = number(args[0]), number(args[1]), number(args[2]), args[3]
            samples = []
            if kind == "ramp":
                first, step = number(args[4]), number(args[5])
                samples = [first + k * step for k in range(4 * count)]
            elif kind == "random":
                x = number(args[4])
                for _ in range(4 * count):
                    x ^= (x << 13) & 0xFFFFFFFF
                    x ^= x >> 17
                    x ^= (x << 5) & 0xFFFFFFFF
                    samples.append(x & 0xFFFF)
            elif kind == "sine":
                amplitude, period = number(args[4]), number(args[5])
                samples = [round(amplitude * math.sin(2 * math.pi * k / period)) for k in range(4 * count)]
            else:
                raise ValueError(f"line {line}: fill {kind}")
            for i in range(count):
                self.write_wave(channel, word + i, samples[4 * i:4 * i + 4])
        elif op == "desc":
            self.write_desc(number(args[0]), number(args[1]), args[2:], line)
        elif op == "reg":
            self.regs[number(args[0])][args[1]] = number(args[2])
        elif op == "global":
            self.globals[args[0]] = number(args[1])
        elif op == "arm":
            self.armed.append(number(args[0]))
        elif op == "trigger":
            self.triggers += [number(a) for a in args]
        elif op == "trigger_every":
            first, period, count = (number(a) for a in args)
            self.triggers += [first + period * k for k in range(count)]
        elif op == "end":
            self.end = number(args[0])
        elif op == "check":
            self.checks.append((number(args[0]), number(args[1]), number(args[2]), line))
        elif op == "check_tag":
            self.tag_checks.append((number(args[0]), number(args[1]), line))
        elif op in ("read_reg", "read_desc", "check_reg"):
            pass
        else:
            raise ValueError(f"line {line}: statement {op} not handled here")

    def write_desc(self, channel, index, items, line):
        fields = dict.fromkeys(KEYS, 0)
        fields["source"] = 1
        control = 0
        for item in items:
            if "=" in item:
                key, value = item.split("=")
                fields[key] = number(value)
            else:
                control |= 1 << FLAGS[item]
        control |= fields["xfade"] << 6
        bad = (fields["length"] == 0 or fields["length"] > WORDS or fields["start"] > WORDS - 1
               or fields["start"] + fields["length"] > WORDS or fields["jump"] > 511
               or fields["loop"] > 511 or fields["source"] & 0xF0
               or (fields["source"] & 4 and fields["jump"] & 3))
        if bad:
            self.refused.append(line)
            return
        # decision record and full record, as the engine keeps them
        start, length = fields["start"], fields["length"]
        decision = (control | (fields["source"] & 1) << 8 | (fields["repeat"] > 1) << 9
                    | (length == 1) << 10 | start << 11 | (start + length - 1) << 24
                    | fields["jump"] << 37 | fields["loop"] << 46 | 1 << 55)
        full = (fields["repeat"] & 0xFFFF) << 16 | (fields["freq"] & 0xFFFFFFFF) << 32
        self.descs[channel][index] = (self.store(decision), self.store(full))


def read_desc(case, channel, index):
    """Fields of a usable record as decoded, or None for a record that faults
    the channel. A miscorrected record that passes the record checks is played
    with its wrong fields."""
    decision, full = case.descs[channel].get(index, ((0, check_bits(0)), (0, check_bits(0))))
    decision, decision_outcome = decode(*decision)
    full, full_outcome = decode(*full)
    if "uncorrectable" in (decision_outcome, full_outcome) or not decision >> 55 & 1:
        return None
    start = decision >> 11 & 0x1FFF
    last = decision >> 24 & 0x1FFF
    one_word = bool(decision >> 10 & 1)
    if not start <= last < WORDS or one_word != (start == last):
        return None
    control = decision & 0xFF
    desc = {flag: bool(control >> bit & 1) for flag, bit in FLAGS.items()}
    desc.update(index=index, window=XFADE_WORDS[control >> 6], source=decision >> 8 & 1,
                repeat_above_one=bool(decision >> 9 & 1), repeat=full >> 16 & 0xFFFF,
                length=last - start + 1, start=start, jump=decision >> 37 & 0x1FF,
                loop=decision >> 46 & 0x1FF, freq=full >> 32)
    return desc


def read_word(case, channel, word):
    data, check = case.waves[channel].get(word, (0, check_bits(0)))
    data, _ = decode(data, check)
    return [signed16(data >> (16 * lane)) for lane in range(4)]


# Sequencer

def run_channel(case, channel):
    """Walk one armed channel. Returns raw samples by port cycle, tags by entry time,
    and the frequency changes."""
    triggers = case.triggers
    end = case.end
    samples = {}
    tags = {}
    hops = [(None, case.regs[channel]["frequency"])]
    stack = []
    current = read_desc(case, channel, case.regs[channel]["start"])
    threshold = -1
    anchor0 = None
    arrival = TAG_SEGMENT

    while current is not None:
        later = [t for t in triggers if t > threshold]
        if not later or later[0] + L >= end:
            break
        anchor = later[0]
        if anchor0 is None:
            anchor0 = anchor
        phase = anchor % 4
        j = 0
        offset = 0
        first_j = 0
        fade = None
        tag = arrival | TAG_RUN

        while True:
            desc = current
            if offset == 0 and desc["hop"]:
                hops.append((anchor + 4 * j, desc["freq"]))
            new = read_word(case, channel, desc["start"] + offset)
            if fade is not None and fade["i"] < fade["window"]:
                old = read_word(case, channel, fade["word"](fade["i"]))
                for lane in range(4):
                    s = 4 * fade["i"] + lane
                    new[lane] = crossfade(old[lane], new[lane], s, fade["window"])
                fade["i"] += 1
            for lane in range(4):
                samples[anchor + 4 * j + lane] = new[lane]
            tags[anchor - phase + 4 * j] = tag
            if anchor + 4 * j + L >= end:
                return samples, tags, hops, anchor0

            # decide the next word
            following = j + 1
            window_end = anchor + 4 * following
            in_window = any(window_end - 3 <= t <= window_end for t in triggers)
            last_word = offset == desc["length"] - 1
            selected = desc["source"] & 1
            chosen = None
            how = None
            if selected and desc["jump_trigger"] and in_window:
                chosen, how = desc["jump"], TAG_JUMP
            elif (selected and last_word and desc["jump_end"]
                  and any(anchor + 4 * first_j < t <= window_end for t in triggers)):
                chosen, how = desc["jump"], TAG_JUMP
            elif last_word and desc["loop_end"]:
                if stack and stack[-1][0] == desc["index"]:
                    if stack[-1][2] > 0:
                        stack[-1][2] -= 1
                        chosen, how = stack[-1][1], TAG_LOOP
                    else:
                        stack.pop()
                elif desc["repeat_above_one"]:
                    if len(stack) == STACK_DEPTH:
                        return samples, tags, hops, anchor0
                    stack.append([desc["index"], desc["loop"], (desc["repeat"] - 2) & 0xFFFF])
                    chosen, how = desc["loop"], TAG_LOOP
            if chosen is None and last_word:
                if desc["last"]:
                    return samples, tags, hops, anchor0
                chosen, how = (desc["index"] + 1) % DESCRIPTORS, 0

            j = following
            if chosen is None:
                offset += 1
                tag = 0
                continue

            if how == TAG_JUMP:
                while stack and not (stack[-1][1] <= chosen <= stack[-1][0]):
                    stack.pop()
            current = read_desc(case, channel, chosen)
            if current is None:
                return samples, tags, hops, anchor0
            arrival = TAG_SEGMENT | how
            if current["wait"]:
                threshold = window_end
                break
            old_start, old_length, old_offset = desc["start"], desc["length"], offset
            fade = None
            if current["window"]:
                fade = dict(i=0, window=current["window"],
                            word=lambda i, s=old_start, n=old_length, o=old_offset:
                            s + (o + 1 + i) % n)
            offset = 0
            first_j = j
            tag = arrival
    return samples, tags, hops, anchor0


def phase_at(x, hops, anchor0):
    """NCO phase at port cycle x, counted from the first anchor."""
    phase = 0
    position = anchor0
    frequency = hops[0][1]
    for start, value in hops[1:]:
        if start > x:
            break
        phase += frequency * (start - position)
        position, frequency = start, value
    return (phase + frequency * (x - position)) % 2**32


def expected(case):
    """Codes by (channel, port time) and trace tags by row time."""
    codes = {}
    tags = {}
    for channel in case.armed:
        samples, row_tags, hops, anchor0 = run_channel(case, channel)
        regs = case.regs[channel]
        for x, value in samples.items():
            if regs["mix"] & 1:
                value = mix(value, phase_at(x, hops, anchor0))
            codes[channel, x + L] = gain_offset(value, signed16(regs["gain"]), signed16(regs["offset"]))
        if case.globals["trace"] & 0x100 and channel == case.globals["trace"] & 3:
            tags = {t + L: tag for t, tag in row_tags.items()}
    return codes, tags


def verify(text):
    """Compare a case's own checks with the calculation. Returns a list of misses."""
    case = Case(text)
    codes, tags = expected(case)
    misses = []
    for channel, time, code, line in case.checks:
        want = codes.get((channel, time), 0)
        if want & 0xFFFF != code & 0xFFFF:
            misses.append(f"line {line}: check {channel} {time} {code}, calculated {want}")
    for time, tag, line in case.tag_checks:
        if tags.get(time, 0) != tag:
            misses.append(f"line {line}: check_tag {time} {tag}, calculated {tags.get(time, 0)}")
    return misses


if __name__ == "__main__":
    import sys
    failed = 0
    for path in sys.argv[1:]:
        with open(path) as handle:
            misses = verify(handle.read())
        failed += bool(misses)
        for miss in misses:
            print(f"{path}: {miss}")
    sys.exit(1 if failed else 0)
