#!/usr/bin/env python3
"""Replays the host protocol cases and the port's own checks as Ethernet frames through the RTL."""

import argparse
import os
import struct
import subprocess
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model", "host"))
sys.path.insert(0, os.path.join(ROOT, "tests", "host"))

import host_protocol as hp  # noqa: E402
import run_tests as reference  # noqa: E402

CaseError = reference.CaseError

STATION_MAC = bytes.fromhex("020057410001")
STATION_IP = bytes([192, 168, 74, 2])
HOST_MAC = bytes.fromhex("02000000000a")
HOST_IP = bytes([192, 168, 74, 10])
HOST_PORT = 50000
BROADCAST_MAC = b"\xff" * 6
BROADCAST_IP = b"\xff" * 4
HOST_CLOCK_NS = 8
BROADCAST_LIMIT_NS = 20_000


# Frames into the port

def ones_sum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ethernet(destination, ethertype, body, pad=True, bad_fcs=False, source=HOST_MAC):
    frame = destination + source + struct.pack(">H", ethertype) + body
    if pad and len(frame) < 60:
        frame += bytes(60 - len(frame))
    fcs = zlib.crc32(frame)
    if bad_fcs:
        fcs ^= 0x1
    return frame + struct.pack("<I", fcs)


def udp_frame(payload, destination_port=hp.COMMAND_PORT, destination_ip=STATION_IP,
              destination_mac=STATION_MAC, udp_checksum="good", bad_ip_checksum=False,
              options=False, fragment=False, udp_length_error=0, **ethernet_options):
    udp_length = 8 + len(payload)
    udp_field = udp_length + udp_length_error
    udp = struct.pack(">HHHH", HOST_PORT, destination_port, udp_field, 0) + payload
    if udp_checksum != "zero":
        pseudo = HOST_IP + destination_ip + struct.pack(">BBH", 0, 17, udp_field)
        value = (~ones_sum(pseudo + udp)) & 0xFFFF or 0xFFFF
        if udp_checksum == "bad":
            value ^= 0x0100
        udp = udp[:6] + struct.pack(">H", value) + udp[8:]
    option_bytes = b"\x01\x01\x01\x00" if options else b""
    header_words = 5 + len(option_bytes) // 4
    total = 4 * header_words + udp_length
    flags = 0x2000 if fragment else 0x4000
    header = struct.pack(">BBHHHBBH4s4s", 0x40 | header_words, 0, total, 0x1234, flags,
                         64, 17, 0, HOST_IP, destination_ip) + option_bytes
    value = (~ones_sum(header)) & 0xFFFF
    if bad_ip_checksum:
        value ^= 0x0001
    header = header[:10] + struct.pack(">H", value) + header[12:]
    return ethernet(destination_mac, 0x0800, header + udp, **ethernet_options)


def arp_frame(target_ip, operation=1, destination=BROADCAST_MAC):
    body = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, operation,
                       HOST_MAC, HOST_IP, bytes(6), target_ip)
    return ethernet(destination, 0x0806, body)


# Frames out of the port

def parse_frame(raw, gap):
    if raw[:8] != b"\x55" * 7 + b"\xd5":
        raise CaseError(f"bad preamble {raw[:8].hex()}")
    frame = raw[8:]
    if len(frame) < 64:
        raise CaseError(f"runt frame of {len(frame)} bytes sent")
    if struct.pack("<I", zlib.crc32(frame[:-4])) != frame[-4:]:
        raise CaseError("bad FCS on a sent frame")
    if gap < 12:
        raise CaseError(f"inter-frame gap of {gap} bytes")
    if frame[6:12] != STATION_MAC:
        raise CaseError("wrong source MAC")
    ethertype = struct.unpack(">H", frame[12:14])[0]

    if ethertype == 0x0806:
        fields = struct.unpack(">HHBBH6s4s6s4s", frame[14:42])
        wanted = (1, 0x0800, 6, 4, 2, STATION_MAC, STATION_IP, HOST_MAC, HOST_IP)
        if fields != wanted or frame[:6] != HOST_MAC:
            raise CaseError(f"bad ARP reply {frame[:42].hex()}")
        return {"kind": "arp"}

    if ethertype != 0x0800:
        raise CaseError(f"unexpected ethertype {ethertype:#06x}")
    header = frame[14:34]
    if header[0] != 0x45 or header[9] != 17 or ones_sum(header) != 0xFFFF:
        raise CaseError(f"bad IPv4 header {header.hex()}")
    total = struct.unpack(">H", header[2:4])[0]
    source_port, destination_port, udp_length, _ = struct.unpack(">HHHH", frame[34:42])
    if header[12:16] != STATION_IP or source_port != hp.COMMAND_PORT or udp_length != total - 20:
        raise CaseError("bad IPv4 source or UDP header")
    broadcast = destination_port == hp.BROADCAST_PORT
    wanted = (BROADCAST_MAC, BROADCAST_IP) if broadcast else (HOST_MAC, HOST_IP)
    if (frame[:6], header[16:20]) != wanted or (not broadcast and destination_port != HOST_PORT):
        raise CaseError("frame sent to the wrong destination")
    payload = frame[42:42 + udp_length - 8]
    if len(payload) < hp.HEADER_BYTES:
        raise CaseError("UDP payload shorter than the packet header")
    packet = hp.unpack(payload)
    if packet["magic"] != hp.MAGIC or packet["version"] != hp.VERSION \
            or packet["length"] != len(payload) - hp.HEADER_BYTES:
        raise CaseError(f"bad packet header {payload[:16].hex()}")
    if broadcast != (packet["command"] == hp.BROADCAST):
        raise CaseError("broadcast sent to the command port or the reverse")

    kind = {hp.TRACE_DATA: "trace", hp.BROADCAST: "broadcast"}.get(packet["command"], "response")
    if kind == "trace" and packet["length"] > 8:
        number = struct.unpack(">I", packet["payload"][:4])[0]
        data = packet["payload"][8:]
        if data != bytes((number + index) & 0xFF for index in range(hp.TRACE_PACKET_BYTES)):
            raise CaseError(f"trace packet {number} carries wrong data")
    return {"kind": kind, "payload": payload, "packet": packet}


def read_log(path):
    """Splits the log into steps: each is (tag, time, entries)."""
    steps = [("start", 0, [])]
    finished = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "step":
                steps.append((words[1], int(words[2]), []))
            elif words[0] == "frame":
                raw = bytes.fromhex(words[3])
                entry = parse_frame(raw, int(words[2]))
                entry["time"] = int(words[1])
                steps[-1][2].append(entry)
            elif words[0] in ("exec", "replay", "readback"):
                steps[-1][2].append({"kind": words[0]})
            elif words[0] == "underrun":
                raise CaseError("transmit underrun")
            elif words[0] == "timeout":
                raise CaseError("simulation hit its time limit")
            elif words[0] == "end":
                finished = True
    if not finished:
        raise CaseError("log ends before the script")
    return steps


def run_simulation(binary, work, name, script, seed):
    os.makedirs(work, exist_ok=True)
    script_path = os.path.join(work, f"{name}.script")
    log_path = os.path.join(work, f"{name}.log")
    with open(script_path, "w") as handle:
        for tag, command in script:
            handle.write(f"{tag} {command}\n")
    result = subprocess.run([binary, f"+script={script_path}", f"+log={log_path}",
                             f"+seed={seed}"], capture_output=True, text=True)
    if result.returncode != 0:
        message = (result.stdout + result.stderr).strip().splitlines()
        raise CaseError(f"simulation failed: {message[-1] if message else result.returncode}")
    return read_log(log_path)


# Case files as frames

class Flags:
    last_executed = False
    last_replayed = False


def case_script(lines):
    engine = {"running": 0, "reset": 0, "error": 0, "reset-after": -1}
    losses = 0
    lost = False
    script = []
    for line_number, event, arguments in lines:
        tag = str(line_number)
        if event == "reset":
            count = reference.number(arguments[0]) if arguments else 1
            script.append((tag, f"reset {count}"))
        elif event == "request":
            payload = reference.build_request(reference.split_fields(arguments))
            script.append((tag, f"frame {udp_frame(payload).hex()}"))
        elif event == "engine":
            fields = reference.split_fields(arguments)
            if "running" in fields:
                running = fields.pop("running")
                channels = [] if running == "none" else [int(c) for c in running.split(",")]
                engine["running"] = sum(1 << channel for channel in channels)
            for key in ("reset", "error"):
                if key in fields:
                    engine[key] = 1 if fields.pop(key) == "on" else 0
            if "reset-after" in fields:
                engine["reset-after"] = reference.number(fields.pop("reset-after"))
            if fields:
                raise CaseError(f"unused fields: {' '.join(sorted(fields))}")
            script.append((tag, "engine {running} {reset} {error} {reset-after} 0 8".format(**engine)))
        elif event == "reference":
            if arguments not in (["lost"], ["locked"]):
                raise CaseError("reference takes lost or locked")
            if arguments[0] == "lost" and not lost:
                losses = (losses + 1) & 0xFFFF
            lost = arguments[0] == "lost"
            script.append((tag, f"reference {int(lost)} {losses}"))
        elif event == "capture-progress":
            script.append((tag, f"progress {reference.number(arguments[0])}"))
        elif event == "transmit":
            script.append((tag, f"transmit {reference.number(arguments[0])}"))
        elif event == "broadcast":
            script.append((tag, "broadcast"))
        elif event not in ("expect", "expect-trace", "expect-executions"):
            raise CaseError(f"unknown event {event}")
    return script


def sort_step(entries):
    frames = [entry for entry in entries if entry["kind"] in ("response", "trace", "broadcast", "arp")]
    return {
        "responses": [entry["payload"] for entry in frames if entry["kind"] == "response"],
        "trace": [entry["payload"] for entry in frames if entry["kind"] == "trace"],
        "broadcasts": [entry for entry in frames if entry["kind"] == "broadcast"],
        "executions": sum(entry["kind"] == "exec" for entry in entries),
        "replays": sum(entry["kind"] == "replay" for entry in entries),
    }


def check_case(path, binary, work, seed, corrupt=False):
    lines = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].split()
            if text:
                lines.append((line_number, text[0], text[1:]))
    if corrupt:
        # turn the first expected ok into bad-length, which must then fail
        for index, (line_number, event, arguments) in enumerate(lines):
            if event == "expect" and "status=ok" in arguments:
                arguments = ["status=bad-length" if a == "status=ok" else a for a in arguments]
                lines[index] = (line_number, event, arguments)
                break

    name = os.path.splitext(os.path.basename(path))[0]
    steps = run_simulation(binary, work, name, case_script(lines), seed)
    by_tag = {}
    latest_broadcast = None
    executions = 0
    for tag, time, entries in steps:
        step = sort_step(entries)
        step["time"] = time
        by_tag[tag] = step
        executions += step["executions"]
    if steps[0][0] == "start" and not sort_step(steps[0][2])["broadcasts"]:
        raise CaseError("no broadcast at the start of the first session")

    response = None
    trace = []
    flags = Flags()
    checks = 0
    executions = sort_step(steps[0][2])["executions"]
    for broadcast in sort_step(steps[0][2])["broadcasts"]:
        latest_broadcast = broadcast
    for line_number, event, arguments in lines:
        where = f"{path}:{line_number}"
        try:
            step = by_tag.get(str(line_number))
            if step is not None:
                executions += step["executions"]
                if step["responses"] and event != "request":
                    raise CaseError("response without a request")
                for broadcast in step["broadcasts"]:
                    latest_broadcast = broadcast

            if event == "reset":
                response, trace = None, []
                if not step["broadcasts"]:
                    raise CaseError("no broadcast at the start of the session")
            elif event == "request":
                if len(step["responses"]) > 1:
                    raise CaseError(f"{len(step['responses'])} responses to one request")
                response = step["responses"][0] if step["responses"] else None
                trace = step["trace"]
                flags.last_executed = step["executions"] > 0
                flags.last_replayed = step["replays"] > 0
            elif event == "broadcast":
                if latest_broadcast is None:
                    raise CaseError("no broadcast seen")
                response = latest_broadcast["payload"]
            elif event == "transmit":
                trace = step["trace"]
            elif event == "reference":
                late = [b for b in step["broadcasts"] if b["time"] - step["time"] <= BROADCAST_LIMIT_NS]
                if not late:
                    raise CaseError("no broadcast within 20 us of the reference change")
            elif event == "expect":
                if arguments == ["none"]:
                    if response is not None:
                        raise CaseError("expected no response")
                else:
                    reference.check_response(flags, response, reference.split_fields(arguments))
                checks += 1
            elif event == "expect-trace":
                reference.check_trace(trace, reference.split_fields(arguments))
                checks += 1
            elif event == "expect-executions":
                if len(arguments) != 1:
                    raise CaseError("expect-executions takes one count")
                if executions != reference.number(arguments[0]):
                    raise CaseError(f"executions: expected {arguments[0]}, got {executions}")
                checks += 1
        except (CaseError, IndexError, KeyError, ValueError, struct.error) as error:
            raise CaseError(f"{where}: {error}")
    if checks == 0:
        raise CaseError(f"{path}: no expectations")


# The port's own checks

def request(command, session=1, sequence=0, **fields):
    text = [f"command={command}", f"session={session}", f"sequence={sequence}"]
    text += [f"{key.replace('_', '-')}={value}" for key, value in fields.items()]
    return reference.build_request(reference.split_fields(text))


def single(steps, tag):
    for step_tag, time, entries in steps:
        if step_tag == tag:
            step = sort_step(entries)
            step["time"] = time
            step["arp"] = sum(entry["kind"] == "arp" for entry in entries)
            return step
    raise CaseError(f"step {tag} missing from the log")


def expect_answer(step, **fields):
    if len(step["responses"]) != 1:
        raise CaseError(f"expected one response, got {len(step['responses'])}")
    flags = Flags()
    flags.last_executed = step["executions"] > 0
    flags.last_replayed = step["replays"] > 0
    reference.check_response(flags, step["responses"][0], {k.replace("_", "-"): str(v) for k, v in fields.items()})


def expect_silence(step):
    if step["responses"] or step["executions"]:
        raise CaseError("a dropped frame was answered or executed")


def status_frame(sequence=0):
    return udp_frame(request("status", session=0, sequence=sequence)).hex()


def test_arp(run):
    steps = run([("ours", f"frame {arp_frame(STATION_IP).hex()}"),
                 ("unicast", f"frame {arp_frame(STATION_IP, destination=STATION_MAC).hex()}"),
                 ("other", f"frame {arp_frame(bytes([192, 168, 74, 3])).hex()}"),
                 ("reply", f"frame {arp_frame(STATION_IP, operation=2).hex()}")])
    for tag, wanted in (("ours", 1), ("unicast", 1), ("other", 0), ("reply", 0)):
        if single(steps, tag)["arp"] != wanted:
            raise CaseError(f"{tag}: expected {wanted} ARP replies")


def test_bad_frames(run):
    write = request("write", address=0x20000, data="0x55")
    frames = {
        "bad-fcs": udp_frame(write, bad_fcs=True),
        "bad-ip-checksum": udp_frame(write, bad_ip_checksum=True),
        "bad-udp-checksum": udp_frame(write, udp_checksum="bad"),
        "ip-options": udp_frame(write, options=True),
        "fragment": udp_frame(write, fragment=True),
        "other-port": udp_frame(write, destination_port=7402),
        "other-ip": udp_frame(write, destination_ip=bytes([192, 168, 74, 9])),
        "other-mac": udp_frame(write, destination_mac=bytes.fromhex("020057410002")),
        "runt": udp_frame(request("ping"), pad=False),
        "short-ip": udp_frame(write)[:50] + bytes(10),
        "udp-shorter-than-ip": udp_frame(write, udp_checksum="zero", udp_length_error=-2),
    }
    script = [(tag, f"frame {frame.hex()}") for tag, frame in frames.items()]
    script += [("no-checksum", f"frame {udp_frame(write, udp_checksum='zero').hex()}"),
               ("padded-ping", f"frame {udp_frame(request('ping')).hex()}"),
               ("status", f"frame {status_frame()}")]
    steps = run(script)
    for tag in frames:
        expect_silence(single(steps, tag))
    expect_answer(single(steps, "no-checksum"), status="ok", executed="yes", done=1)
    expect_answer(single(steps, "padded-ping"), status="ok", next=1)
    expect_answer(single(steps, "status"), dropped=0)


def test_back_to_back(run):
    script = [("p0", f"send {udp_frame(request('ping', sequence=10)).hex()}"),
              ("w0", f"send {udp_frame(request('write', address=0x20000, words=128)).hex()}"),
              ("p1", f"send {udp_frame(request('ping', sequence=11)).hex()}"),
              ("r1", f"send {udp_frame(request('read', sequence=1, address=0x2007F, count=1)).hex()}"),
              ("p2", f"send {udp_frame(request('ping', sequence=12)).hex()}"),
              ("end", "quiet")]
    steps = run(script)
    responses = [r for tag, time, entries in steps for r in sort_step(entries)["responses"]]
    sequences = [hp.unpack(r)["sequence"] for r in responses]
    if sequences != [10, 0, 11, 1, 12]:
        raise CaseError(f"responses out of order or missing: {sequences}")
    if reference.result_fields(hp.unpack(responses[3]))["data"] != [0x1000 + 0x2007F]:
        raise CaseError("read after a back-to-back write returned wrong data")


def test_fifo_full(run):
    # a slow engine holds the loader on the first write while the rest arrive
    script = [("slow", "engine 0 0 0 -1 0 200")]
    for index in range(8):
        frame = udp_frame(request("write", sequence=index, address=0x20000, words=128))
        script.append((f"w{index}", f"send {frame.hex()}"))
    script += [("drain", "quiet"), ("fast", "engine 0 0 0 -1 0 8"), ("status", f"frame {status_frame()}")]
    steps = run(script)
    answered = sum(len(sort_step(entries)["responses"]) for tag, _, entries in steps if tag.startswith(("w", "drain")))
    status = single(steps, "status")["responses"][0]
    dropped = reference.state_fields(hp.unpack(status))["dropped"]
    if dropped == 0 or answered + dropped != 8:
        raise CaseError(f"{answered} answered and {dropped} counted as dropped out of 8")


def test_bus_timeout(run):
    steps = run([("silent", "engine 0 0 0 -1 1 8"),
                 ("write", f"frame {udp_frame(request('write', address=0x20000, data='1,2')).hex()}"),
                 ("answering", "engine 0 0 0 -1 0 8"),
                 ("again", f"frame {udp_frame(request('write', sequence=1, address=0x20000, data='3,4')).hex()}"),
                 ("read", f"frame {udp_frame(request('read', sequence=2, address=0x20000, count=2)).hex()}")])
    expect_answer(single(steps, "write"), status="engine-error", done=0, executed="yes")
    expect_answer(single(steps, "again"), status="ok", done=2)
    expect_answer(single(steps, "read"), status="ok", data="3,4")


def test_readback_refused(run):
    steps = run([("start", f"frame {udp_frame(request('capture', action='start', channel=1)).hex()}"),
                 ("progress", "progress 100"),
                 ("stop", f"frame {udp_frame(request('capture', sequence=1, action='stop')).hex()}"),
                 ("refuse", "refuse 2"),
                 ("read", f"frame {udp_frame(request('trace-read', sequence=2, first=0, count=5)).hex()}"),
                 ("transmit", "transmit 10"),
                 ("status", f"frame {status_frame()}")])
    expect_answer(single(steps, "read"), status="ok")
    reference.check_trace(single(steps, "transmit")["trace"],
                          {"packets": "0-1", "end": "refused-busy", "at": "2"})
    expect_answer(single(steps, "status"), burst="idle")


def test_broadcast_interval(run):
    steps = run([("first", "broadcast"), ("second", "broadcast"), ("third", "broadcast")])
    times = [single(steps, tag)["broadcasts"][-1]["time"] for tag in ("second", "third")]
    interval = times[1] - times[0]
    if abs(interval - 10_000_000) > 2_000:
        raise CaseError(f"broadcast interval {interval} ns")
    numbers = [hp.unpack(single(steps, tag)["broadcasts"][-1]["payload"])["sequence"] for tag in ("second", "third")]
    if numbers[1] != numbers[0] + 1:
        raise CaseError(f"broadcast numbers {numbers}")


def test_host_reset(run):
    write = udp_frame(request("write", address=0x20000, words=64)).hex()
    ping = udp_frame(request("ping", session=7, sequence=7)).hex()
    read = udp_frame(request("read", sequence=0, address=0x20000, count=128)).hex()
    steps = run([("cut", f"reset-at 300 {write}"),
                 ("first", f"frame {ping}"),
                 ("session", f"frame {udp_frame(request('write', session=2, sequence=0, address=0x20000, data='9')).hex()}"),
                 ("long", f"send {udp_frame(request('read', session=2, sequence=1, address=0x20000, count=128)).hex()}"),
                 ("wait", "wait 300"),
                 ("cut-reply", f"reset-at 20 {ping}"),
                 ("after", f"frame {ping}"),
                 ("old", f"frame {read}")])
    expect_silence(single(steps, "cut"))
    expect_answer(single(steps, "first"), status="ok", current_session=2, next=0)
    expect_answer(single(steps, "session"), status="ok", executed="yes", done=1)
    expect_answer(single(steps, "after"), status="ok", current_session=3, next=0)
    expect_answer(single(steps, "old"), status="bad-session", current_session=3)


def test_receive_clock_loss(run):
    write = udp_frame(request("write", address=0x20000, data="5")).hex()
    steps = run([("stall", f"stall-at 40 200 {write}"),
                 ("again", f"frame {write}"),
                 ("status", f"frame {status_frame()}")])
    expect_silence(single(steps, "stall"))
    expect_answer(single(steps, "again"), status="ok", executed="yes")
    expect_answer(single(steps, "status"), dropped=0)


DIRECTED = [
    ("arp", test_arp),
    ("bad_frames", test_bad_frames),
    ("back_to_back", test_back_to_back),
    ("fifo_full", test_fifo_full),
    ("bus_timeout", test_bus_timeout),
    ("readback_refused", test_readback_refused),
    ("broadcast_interval", test_broadcast_interval),
    ("host_reset", test_host_reset),
    ("receive_clock_loss", test_receive_clock_loss),
]


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="testbench binary")
    parser.add_argument("--work", required=True, help="folder for scripts and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="turn the first expected ok of each case into bad-length")
    parser.add_argument("--only", action="append", default=[], help="run the named tests only")
    parser.add_argument("cases", nargs="*", help="case files or folders")
    options = parser.parse_args(arguments)

    tests = []
    for argument in options.cases:
        if os.path.isdir(argument):
            names = sorted(n for n in os.listdir(argument) if n.endswith(".case"))
            tests += [(os.path.splitext(n)[0], os.path.join(argument, n)) for n in names]
        else:
            tests.append((os.path.splitext(os.path.basename(argument))[0], argument))
    if not options.corrupt:
        tests += DIRECTED
    if options.only:
        tests = [test for test in tests if test[0] in options.only]

    passed = failed = 0
    for name, test in tests:
        try:
            if callable(test):
                def run(script, name=name):
                    return run_simulation(options.sim, options.work, name, script, options.seed)
                test(run)
            else:
                check_case(test, options.sim, options.work, options.seed, options.corrupt)
        except CaseError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: crashed with {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"PASS {name}")
        sys.stdout.flush()

    if passed + failed == 0:
        print("no tests found")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
